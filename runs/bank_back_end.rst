Bank back end and sign-off
==========================

The placed bank was taken through scan stitching, the clock tree, global and
detailed routing, fill and streaming (``make bank-final``), and its hand-off
views were written one corner a session (``make bank-views``). Then
``signoff run signoff/vma_bank.toml --record`` ran every check on the routed
GDS in both modes.

What the tools said
-------------------

- Stitching: ``scan: 1625 of 1625 scan flops on the chain, inverting from
  scan_in to scan_out``.
- Clock tree: ``Found 257 endpoints with hold violations`` and ``Inserted 645
  hold buffers``. The SRAM's input pins need about 50 ps of hold, which most of
  those buffers serve.
- Detailed route: ``Number of violations = 0`` after the last iteration.
- Sign-off: ``SIGNOFF PASS vma_bank: 27 passed``, with frozen, antenna,
  rebuilt, levels, goals and faults not applicable to this run.

The first full run failed only ``record``, because runs/signoff.csv had no row
for the bank. The second run wrote the file, and it is committed with this
record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clocks)
     - routed, sign-off
   * - setup slack at SS
     - +109.6 ps
     - +53.4 ps
   * - hold slack, worst corner (FF)
     - -6.5 ps
     - +6.8 ps
   * - cells placed
     - 8,150
     - 8,404
   * - cell area
     - 1,146.8 um2
     - 1,240.6 um2
   * - utilization
     - 54.8%
     - 57.3%
   * - mean clock latency at SS
     -
     - 199.5 ps
   * - skew at the port registers
     -
     - 19.5 ps
   * - clock-pin slew at TT
     -
     - 17.2 ps
   * - power on the workload
     -
     - 9.01 mW, 6.00 mW of it in the SRAM
   * - static IR drop
     -
     - 0.143%
   * - DRC markers outside the stock classes
     -
     - 0

The hold slack of 6.8 ps keeps the 4 to 6 ps margin that flat timing across
the levels is known to take. The timing figures rest on the SRAM's typical view
with a 10% derate, so they are estimates. The bank's insertion delay is part of
the flat figure, which our own script measures across both levels.

.. image:: bank_routed.png
