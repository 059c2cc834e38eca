Top placement at the slow corner
================================

The top holds eight copies of the placed bank in two rows of four, with the
south row mirrored (MX), channels of 11.976 um between columns and a spine of
11.88 um between the rows. The west column (19.92 um) takes ingress, matcher,
registers and reset synchronizers, and a strip of 8.64 um on the north and
south edges takes each eye's sequencer and return tree. The die is
285.7 x 206.3 um, which is 1.39:1 and a miss against 2:1 (see the floorplan
study). The grid runs from M1 to M9, signals route to M7.

.. image:: top_placed.png

Each bank is timed by the Liberty view of the placed bank at its corner
(``build/vma_bank/views``), written in a session of its own from the bank's
SDC without a driving cell. ``make top-place`` ran synthesis, the scan swap,
the floorplan, the grid, timing-driven global placement, design repair, setup
repair and detailed placement, each to its own checkpoint in ``build/vma``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold, ideal clocks (ps)
     - cells
     - cell area (um2)
   * - global placement
     - +30.9
     - 0
     - -8.1
     - 15,519
     - 1,785.0
   * - design repair
     - +30.9
     - 0
     - +1.0
     - 16,032
     - 1,822.3
   * - setup repair
     - +30.9
     - 0
     - +1.0
     - 16,032
     - 1,822.3
   * - detailed placement
     - +30.9
     - 0
     - +1.9
     - 16,032
     - 1,822.3

The target is a WNS no worse than -47 ps, which the top meets. A trial global
route reported no overflow (M4 at 17% is the busiest layer). Of the 16,032
cells, 5,967 are taps and endcaps at the row ends that the banks cut, and no
cell is SLVT.

Paths
-----

The worst paths are the 32-bit event counters, which ABC built as a ripple
carry:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - stages
     - slack (ps)
   * - ``packets[3]``
     - ``packets[31]``
     - 18
     - +30.9
   * - ``u_egress_r.centre_valid``
     - ``right_beats[31]``
     - 19
     - +33.5
   * - ``retired[3]``
     - ``retired[31]``
     - 18
     - +36.6
   * - ``u_egress_l.centre_valid``
     - ``left_beats[31]``
     - 19
     - +42.0
   * - ``u_ingress.free_count[0][17]``
     - ``u_ingress.next_pos[15]``
     - 18
     - +58.3

They meet the target now, but the clock tree's skew and the wires to come
take most of 31 ps. If they fail after the tree, splitting each counter into
two 16-bit halves with a registered carry would halve the depth. The crossing
from ``u_matcher.slot_valid[0]`` to ``axi_rdata[18]`` (clk to clk_reg) has
+490 ps.

Estimates
---------

The bank views come from the bank before its clock tree. Their clock pin
carries the unbuffered clock net (376 fF) and a clock tree path of 390 ps,
which OpenSTA does not add while the top's clocks are ideal. The paths into
and out of the banks therefore read far too well here (the spine into
``u_bank3`` shows +538 ps, the return from ``u_bank3`` +1,011 ps), and only
views written after the bank's clock tree can time them. The SRAM inside the
views has a typical model only.

Not covered
-----------

The clock trees of either level, hold repair, chain stitching, routing and
flat timing across the levels were not run.
