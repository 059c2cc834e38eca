First synthesis: cell counts
============================

Both levels were synthesized with Yosys (read_slang built in) to the slow
corner's LVT and RVT cells, LVT first, so every flop is an LVT DFFHQNx1 until
the scan swap. The bank is flat with its SRAM as a black box from Liberty.
The top keeps ``vma_bank`` as a black box and names its copies ``u_bank0``
to ``u_bank7``. ABC maps for delay at the 943 ps period. The counts are from
``build/vma_bank/synth_stat.rpt`` and ``build/vma/synth_stat.rpt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - specification's estimate
   * - ``vma_bank``
     - 6,449 and the SRAM
     - 1,625
     - 7
     - 936.5
     - 22,000
   * - ``vma`` (own logic)
     - 8,436 and 8 banks
     - 2,881
     - 5
     - 1,314.2
     - 14,000

The cell area of the bank leaves out the SRAM (1,376 um2 in its Liberty,
1,404.5 um2 by its LEF outline).

Placement adds taps, endcaps, port buffers and repair buffers. The placed
bank has 8,150 cells, 781 of them taps and endcaps. The clock tree and the
hold buffers for the SRAM inputs and the scan paths are still to come, and
on this kit they can add about a thousand cells to a bank, which brings it
near the plan's 9,000.

Size against the specification
------------------------------

.. list-table::
   :header-rows: 1

   * - banks
     - synthesized standard cells
     - placed standard cells (taps included)
   * - 8
     - 60,028
     - 81,235
   * - 7
     - 53,579 (estimate)
     - 73,085 (estimate)
   * - 6
     - 47,130 (estimate)
     - 64,935 (estimate)

The placed top has 16,035 cells, of which 5,967 are taps and endcaps at the
ends of the rows that the banks cut. The rows for six and seven banks scale
the bank's count and keep the top's, which changes a little with the bank
count. Eight banks come nearest to the
specification's 190,000, although every choice is far below it: the design
as specified has about a third of the estimated cells. Nothing was added to
make up the difference.
