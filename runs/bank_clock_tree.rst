Bank chain, clock tree and routing runs
=======================================

The placed bank was taken through scan stitching, the clock tree with setup
and hold repair, global and detailed routing, fill and extraction, and the
hand-off views (``make bank-final bank-views``). Every stage leaves its
checkpoint in ``build/vma_bank``. This record covers the runs that set the
chain, the tree and the routing. The sign-off run is recorded in "Bank back end
and sign-off". Slack below is at SS for setup and FF for hold, with 5% OCV,
10% on the SRAM and the SDC's 28 ps and 8 ps of uncertainty.

Scan chain
----------

The bank has one chain from ``scan_in`` to ``scan_out`` through all 1,625
scan flops. The flops are grouped by the clock net that they sit on, the
free clock or one of the seven clock gates, and each group is stitched by
location in bands of 2.1 um, up the west half of the group and back down the
east half. The groups follow each other from west to east, so the chain
crosses between branches of the tree seven times. ``scan_in`` had no load in
the netlist and got its own port buffer, and the port buffer of ``scan_out``
moved from the tie cell to the last flop.

SDFHx1 has only QN, so every flop inverts. With 1,625 flops the chain inverts
from ``scan_in`` to ``scan_out``. ``build/vma_bank/scan_chain.txt`` lists each
flop in shift order with a flag that is 1 where the flop holds the inverse of
the bit shifted in, and it is traced from ``final.odb`` through the hold
buffers, not taken from the stitching order. The trace fails on a chain that
forks, stops short of ``scan_out`` or leaves out a flop.

``tests/cases/scan_broken.tcl`` writes a copy of the stitched bank in which the
middle flop takes its own QN again. The trace then gave::

   scan: FAIL after 479 flops the chain reaches 0 scan inputs
   scan: FAIL 1146 scan flops are not on the chain
   scan: 479 of 1625 scan flops on the chain, not reaching scan_out
   scan: vma_bank, 2 failures

and exited with 1. ``make check-floorplan`` now reads the stitched bank with
``scan_chains_stitched`` set, and its bad input (``tests/cases/floorplan_bad.tcl``)
still fails, with ``scan/chains: 1612 scan flops still take their own QN`` as a
sixth failure.

Clock tree
----------

The tree is built from BUFx4, BUFx8 and BUFx12f (LVT) with clock wires
estimated on M5. The SRAM clock pin is taken off the net for the build, since
the tree builder would give it a tree of its own, and is then driven by a
BUFx12f of its own fed from the branch one level above the nearest leaf of the
free register tree. After the tree the SDC is read again, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired at
SS and FF with a hold margin of 8 ps.

Three runs decided the tree:

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock
     - chain order
     - hold margin
     - hold buffers
     - latest arrival at SS
   * - 1
     - copy of the nearest leaf, which was behind ``u_pins.u_data_gate``
     - by location only
     - 10 ps
     - 992
     - 245 ps (SRAM)
   * - 2
     - copy of the nearest free leaf (BUFx8)
     - by clock group
     - 8 ps
     - 821
     - 254 ps (SRAM)
   * - 3
     - BUFx12f one level above the nearest free leaf
     - by clock group
     - 8 ps
     - 645
     - 239 ps (``rst_n_q``)

Run 1 put the SRAM behind the write-data clock gate, which would stop the SRAM
whenever the gate is closed, so the leaf is now searched only on the free
tree. Its hold repair also showed chain links between the gated groups
(``u_stage_inner.g_slot[1]`` into ``g_slot[0]``), which the grouping removed.
In run 2 the SRAM was the latest sink, because a BUFx8 drove its 25 fF clock
pin (45 ps), which put it 207 ps from the pin against the plan's 200. Run 3
clocks the SRAM a little ahead of the registers, which also eases the 50 ps
hold of its inputs and its read path. The three runs changed more than one
setting each, so the buffer counts do not split between the causes.

Arrivals include the SDC's BUFx2 driver at ``clk`` (37.5 ps at SS on the
routed bank), which the plan counts at the top. On the routed bank the latest
register is clocked at 224.0 ps at SS, about 186.5 ps after the pin, within the
plan's 200 ps. The free registers pass three delay buffers that the tree
builder added to meet the gated branches, and the clock gates' enables lose
the tree below the gate (the worst setup path ends at the gate of
``u_pins``, +52.8 ps).

Routing
-------

Global routing on M2 to M5 with 0.25 adjustment had no overflow before or
after its incremental repairs, which added three hold buffers.

.. list-table::
   :header-rows: 1

   * - layer
     - usage at global route
     - detailed wire (um)
   * - M2
     - 29.9%
     - 11,893
   * - M3
     - 46.3%
     - 30,993
   * - M4
     - 14.6%
     - 10,044
   * - M5
     - 19.2%
     - 8,738

Detailed routing took 6 min 43 s on 8 threads, with 2,683 violations after
the first pass, then 362, 296, 9, 1 and none, and 96,160 vias. The kit has no
antenna rules. Fill cells of each flavour fill every row.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cells
     - cell area (um2)
     - utilization
   * - detailed placement
     - placement, ideal clocks
     - +109.6
     - 0
     - -6.5
     - 8,150
     - 1,146.8
     - 54.8%
   * - chain stitched
     - placement, ideal clocks
     - +110.3
     - 0
     - -5.8
     - 8,151
     - 1,146.8
     - 54.8%
   * - clock tree and repair
     - placement
     - +56.2
     - 0
     - +6.0
     - 9,182
     - 1,263.2
     - 57.3%
   * - global route
     - global route
     - +48.2
     - 0
     - +8.2
     - 9,185
     - 1,263.4
     - 57.3%
   * - final
     - extracted
     - +52.8
     - 0
     - +6.8
     - 9,185 and fill
     - 1,263.4
     - 57.3%

Cell counts include taps. The routed bank has 1,625 scan flops, 7 clock gates,
386 clock tree cells (buffers, delay buffers and dummy loads), 648 hold
buffers, 401 port buffers and 781 taps and endcaps. The worst clock pin slew
is 29.3 ps at SS, at the SRAM. Timing repair made 50 cells SLVT (0.5% of the
cells, fill aside).

Views
-----

``make bank-views`` writes ``build/vma_bank/views``: the abstract LEF, Liberty
for slow, typical and fast, the netlist without fill and taps, a SPEF per
corner and the SDC. Each corner is written in a session of its own, from the
SDC without the driving cell, with propagated clocks and the extracted SPEF.
The kit has one set of extraction rules, so the three SPEF files are the same.
Clock to ``po_valid`` reads 307 ps slow, 221 ps typical and 173 ps fast at the
smallest load. The views were written at 07:44 UTC and have not changed since.

Not covered
-----------

The shift simulation that reads the chain file and flat timing with the top
were not run here. The SRAM has a typical view only, so every path that
touches it is an estimate.
