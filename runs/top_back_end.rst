Top back end: chains, clock trees, routing and sign-off
=======================================================

The top was taken from placement to GDS on the final bank views (written
from the routed bank, with its internal insertion in the arcs). The stages
are in ``flow/top.mk`` and run one OpenROAD session each: chain stitching,
the clock trees and their balance, timing repair on the built tree, global
route with repair, detailed route to M7, the ECO stage, fill and the final
database, DEF, netlist and GDS. Each stage was run by hand with the same
commands as the targets, because ``make top-final`` would also have rebuilt
the bank, which was being worked on at the time.

.. image:: top_routed.png

Scan chains
-----------

Chain k runs from ``scan_in[k]`` through 359 to 362 top flops into bank k's
``scan_in``, and bank k's ``scan_out`` drives ``scan_out[k]``. The top's
2,881 flops are split into four columns of equal count from west to east,
each cut at its median height, so that column c feeds bank c in the north row
and bank c + 4 in the south row. Each group is ordered by a nearest-neighbour
walk from its port. The first stage of each reset synchronizer is always
followed by its own second stage, so its QN feeds nothing else.
``scan_chains_top.tcl`` traces every chain back from the bank on the final
database and writes ``build/vma/scan_chains.txt`` (chain, position, element,
inversion parity).

.. code-block:: text

   scan: chain 0, 362 top flops into u_bank0, non-inverting to its scan_in
   scan: chain 7, 359 top flops into u_bank7, inverting to its scan_in
   scan: vma, 8 chains, 2881 top scan flops, 0 failures

On ``tests/cases/scan_chains_bad.tcl``, which ends chain 0 on
``u_rst_core.stage[0]``, the trace failed as intended (exit 1):

.. code-block:: text

   scan: FAIL chain 0 ends on the synchronizer stage u_rst_core.stage\[0\]$_DFF_P_
   scan: FAIL 357 scan flops are on no chain ...
   scan: vma, 8 chains, 2881 top scan flops, 2 failures

Clock trees
-----------

A first trial with the banks left on ``clk`` showed the tree builder's
handling of hardened blocks. It put the eight bank pins and the five clock
gates on one macro tree and padded the register tree to meet them:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 13 sinks.
   [INFO CTS-0036]  inserted 262 delay buffers
   ... 654.73  2352.28 latency

The banks are therefore taken off ``clk`` before the tree is built, and get a
trunk of their own. It is a binary tree along the spine: a buffer midway
between the outer columns, one between each pair of columns, and a tap
beside each bank's clock pin, so every bank is reached through the same
buffers and lengths of wire. The tree builder hung the clock gates near the
root, so their registers came 200 to 270 ps early. Each gate is moved to the
register-tree net whose arrival, plus the gate's own branch, meets the mean
of the free registers. Buffers on the port's side then balance the register
tree against the banks (pin arrival plus the 168.4 ps of internal insertion
that the slow view gives), and ``clk_reg``'s tree against ``clk`` at the
registers that launch into the read data. Smaller clusters (8 sinks, 25 um)
cut the spread of the free registers from 96 to 80 ps at SS.

.. list-table:: Arrivals at SS with the late derate, after the tree (placement estimate)
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk`` registers without a gate
     - 2,119
     - 393.8
     - 448.6
     - 482.6
   * - ``clk`` registers behind the five gates
     - 640
     - 461.4
     - 463 to 472
     - 473.6
   * - bank clock pins
     - 8
     - 278.6
     - 279.5
     - 280.5
   * - ``clk_reg`` registers
     - 122
     - 436.9
     - 438.1
     - 439.5

After routing, the extracted trunk seemed to reach the banks 78 ps earlier
than the tree had been balanced for. The later diagnosis in the record on the
top's clock trunk in the extracted parasitics shows that this was a fault in
reading the SPEF, not in the trunk: the clock stage had named its nets after
their buffers, and the readers dropped those nets' wires. The ECO below
therefore made the trunk slow against a real arrival, which is what the
first sign-off run of the top then saw as hold and setup misses:

.. code-block:: text

   eco: routed setup 11.5 ps, hold -42.9 ps, banks at 323.9 ps, interface registers at 401.9 ps

The ECO stage closes that gap without new wires. The flavours of a cell share
one layout, so the 13 trunk buffers became RVT and the 459 buffers of both
register trees SLVT, which left the interface registers 10 ps before the
banks:

.. code-block:: text

   eco: 13 trunk buffers to RVT and 459 register-tree buffers to SLVT, interface registers now -10.0 ps after the banks, setup 18.7 ps, hold -16.1 ps

A first ECO that put delay buffers ahead of the trunk and routed them
incrementally was abandoned. Its detailed route reported 249,981 markers at
30% of the first pass, so it was rerouting the whole top.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - placement
     - +22.3
     - 0
     - -0.6 (ideal clocks)
     - 15,999
     - 1,822.4
   * - chains stitched
     - +9.1
     - 0
     - -10.8 (ideal clocks)
     - 16,009
     - 1,824.3
   * - tree and repair (1,838 hold buffers)
     - +9.3
     - 0
     - +9.8
     - 18,430
     - 2,065.4
   * - global route and repair (253 hold buffers)
     - +4.4
     - 0
     - +8.2
     - 18,683
     - 2,083.9
   * - detailed route, extracted
     - +11.5
     - 0
     - -42.9
     - 18,683
     - 2,083.9
   * - after the ECO swaps, extracted
     - +18.7
     - 0
     - -16.1
     - 18,683
     - 2,083.9

Global route had no overflow (``Total ... 13.93% 0 / 0 / 0``), and detailed
route ended with 0 violations after 22 minutes on 8 threads (305,074 um of
wire, 148,483 vias, 15.2 GB at peak). The worst setup path at global route
was the packet counter (``packets[3]`` to ``packets[31]``, +4.4 ps), and
after routing it is the right grant position (+18.7 ps). The hold figures
above are the flow's own, with both corners in one session.

Power grid
----------

The M9 pairs were moved to an offset of 10.1 um, which centres them on the
die, so that each column of the bump array in the integration notes stands
over one pair. The array has 13 columns 21.6 um apart and 5 rows 43.2 um
apart, with the rails alternating by column (35 VDD and 30 VSS bumps), and
each bump feeds its strap at three points. These are the ``power.sources``
of the sign-off configuration.

Sign-off
--------

We ran ``signoff run signoff/vma.toml -j 8 --out build/signoff/vma`` three
times on the final top. The first run found two faults of the flow, both
fixed before the next:

- The clock stage named each new net after its buffer, and Yosys refused
  the netlist (``Cannot add cell `\clk_delay_registers_0' because a signal
  with the same name was already created``), so gatesim, power and ir could
  not run. New nets now take the suffix ``_net``, and the final stage renames
  any net that still shares a cell's name.
- routing reported 10,808 Min_Area and 963 Corner_Spacing markers on M2 and
  M3, where the router had reported none. The ECO stage had extracted the
  routed database and then written it, which drops the router's patches.
  It now writes its swaps to a script that the final stage applies to the
  routed database as the router left it, and routing then passed (5 of 5).

The second run had two equivalence entries of ours refused (``[[inserted]]
ports: u_bank*/scan_in matches no port of the final netlist``), which were
taken out again. The first run also showed that the banks' power was not counted (``the
power of vma_bank is only what Liberty and power.macro_mw state``), so
``power.macro_mw.vma_bank`` is now set to the bank's measured 9.01 mW, and
power and ir were run again alone into ``build/topdev/so_ir``. Figures of the last runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, crossings, parasitics,
       corners, bench, grid, constrained, exceptions, sdc, macros, coverage,
       routing, power, lvs, mutants
     - pass
   * - slack
     - fail: ``scan_out[7]`` output setup -22.5 ps in func at SS (from
       ``u_bank7/scan_out`` across the die), hold -9.4 / -28.8 / -35.7 ps at
       SS / TT / FF on ``rst_reg_sync`` to ``u_bank0/scan_in``, 14 endpoints
       at FF, 112 ps in all
   * - electrical
     - fail: 35 pins over the 320 ps slew limit at SS, worst ``_07872_/Y``
       414 ps
   * - clocks
     - fail: one clock pin at 96.8 ps of slew at TT (limit 60),
       ``u_egress_r.column_data[0][6]``
   * - equiv
     - fail: the 8 bank ``scan_in`` pins differ from the synthesized netlist,
       since the chains now reach them through the top's flops
   * - rtl and gatesim
     - fail: 1,002 of 2,814 registers and ``eyr_link_ready`` differ from the
       RTL, and the synthesized netlist already fails the bench
       (``a_granted_beat_staged`` in bank 1). The layout matches the
       synthesized netlist apart from the chains, so this lies in the top's
       synthesis, not in the back end.
   * - ir, the top's 13.9 mW only
     - fail: VSS 10.15% (71.1 mV at ``place1329``, 116.07 / 97.74 um), VDD
       1.76%
   * - ir, with each bank at 9.01 mW (86.0 mW in all)
     - fail: VSS 10.89% (76.2 mV at ``place1329``), VDD 2.63% (18.4 mV at
       ``place1304``, 113.27 / 98.01 um)
   * - drc
     - pass, 0 markers outside the stock rules, on 122 of the die's 609
       windows (922 s)
   * - levels
     - fail: no run of the bank's own has judged its GDS (the bank's sign-off
       folder was being run again at the time)
   * - record
     - error: ``runs/signoff.csv`` has no row for ``vma``

The clock figures of the top's own registers are 363 ps of latency, 99 ps of
skew and 41.8 ps of port skew. Setup slack is -22.5 ps at SS (the
``scan_out[7]`` path alone), +142.0 ps at TT and +240.4 ps at FF in func.

Both worst drops lie on the row just above a south bank's halo, where a
cell's rails are fed from far away. We take the cause to be missing M2 to M5
vias over that row, since the core's M5 straps stop at the bank's keep-out,
but this was not checked. With the banks counted, the mean drop is 8.0 mV on VDD and 8.1 mV on VSS
(1.2% of 0.7 V), so the array itself is not what fails.

Not covered
-----------

- The flow's own drop analysis was not run, so M8 and M9 got no
  ``set_layer_rc``. The drop was judged by sign-off only.
- The flat insertion from the ports through the banks was not measured by a
  flat timing run. The tree stage's estimate gives 482.6 ps at the latest top
  register and 280.5 + 178.4 ps at the banks' registers, against the
  specification's 595 ps.
- The ECO that inserts buffers on the routed top does not work, so hold
  misses left after routing can't be repaired yet.
