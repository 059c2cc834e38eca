One-row derivative: full flow
=============================

After the decision point both derivative levels went through scan
stitching, clock trees, routing, fill, extraction, GDS and views from the
committed scripts (``make row-bank-final row-bank-views``, ``make
row-top-final``), each stage to its own database in ``build/vma_bank_row``
and ``build/vma_row``.

Bank
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
     - note
   * - detailed placement
     - +115.9
     - ideal clocks
     - 9,635
     - 
   * - clock tree
     - +18.0
     - +7.1
     - 10,306
     - insertion 97.6 to 249.1 ps from ``clk``
   * - global route
     - +9.2 (estimate)
     - +7.6
     - 10,322
     - no overflow
   * - final, extracted
     - +10.9
     - +3.5
     - 
     - worst clock pin slew 27.3 ps
   * - sign-off
     - +19.9
     - +1.8
     - 
     - SIGNOFF PASS, 27 passed

The first sign-off run of the routed bank failed one item: five pins on one
net read 333.6 ps of slew at SS against the cells' 320 ps::

   fail slew/func/SS: 5 pins over; worst _07574_/A 0.3336 ns (at most 0.32)

The net is the bypass of a write data register (``sram_write_data[23]``,
y = 28.6 um) into both stagings, up to 100 um north. The global-route
estimate read it under 320 ps. The bank's global route stage now runs a
second repair with a 20% slew margin (``route_repair_row.tcl``), which
buffered four such nets, and the second run passed ``electrical`` with a
worst of 258.7 ps. That run failed ``drc`` and ``lvs`` only because its GDS
was still the previous build's. The third run, with ``--record``, gave
SIGNOFF PASS.

The worst paths of the signed-off bank at SS::

   setup  wr_valid (in) to u_pins.u_data_gate.u_cell/ENA        +19.9 ps
   hold   wr_data[107] (in) to sram_write_data[107]$_DFF_P_/D   +2.2 ps

The setup path is the released bank's worst path too (+47.2 ps there). The
write data's clock gate sits near the root of the bank's tree, 200 ps ahead
of the registers from which the port budget counts. The hold figure of the
table (+1.8 ps) is the same input path at FF.

Top
---

The top's back end ran five times. Each run was stopped on the first
report that showed a cause, and the next run carried the fix.

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - what the report showed
     - fix
   * - 1
     - global route
     - ``[ERROR DRT-0073] No access point for u_bank4/clk``
     - mirrored banks raised by half an M4 pitch (decision record)
   * - 2
     - global route, in hold repair
     - setup -97.8 ps on ``scan_in[7]`` to ``u_bank7/scan_in``, a 430 um net
       from the south end of the west edge to the bank's north edge
     - ``scan_in[4]`` to ``scan_in[7]`` at the north end of the west edge
   * - 3
     - clock tree repair
     - ``[ERROR DPL-0033]``: repair sized up a fixed beat counter flop onto
       its fixed neighbour
     - each counter flop has a slot as wide as SDFHx4
   * - 4
     - global route, in hold repair
     - hold -277 ps on scan paths from ``clk_reg`` registers into ``clk``
       registers; at FF clk_reg came 74 ps ahead of clk, since the tree
       stage balances the two clocks at SS, where clk_reg's string of 24
       delay buffers is slower
     - ``trunk_row.tcl`` balances clk_reg against the worst hold of the
       crossings in both directions
   * - 5
     - global route, after its hold repair
     - setup repaired to +0.1 ps, hold left at -138.8 ps on 2,451 endpoints
       (TNS -7,245 ps after repair), mostly scan inputs
     - not made in this pass, see below

The fifth run is the last one. After the trunk stage, the crossings between
the clocks came to -75.9 ps (into ``clk``) and -80.4 ps (into ``clk_reg``)
at FF on placement estimates, after one delay buffer on clk_reg, and repair
on the built tree left -38.2 ps. Global route's estimate then read the
register tree much later. The scan input of ``packets[13]``, at -47.5 ps on
placement estimates after the fourth run's tree repair, read -138.8 ps
after the fifth run's global route, and repair could not recover it::

   [INFO RSZ-0046] Found 2451 endpoints with hold violations.
       final |  2 |  4 |  0 |  +1.1% | -138.803 | -7244.541 | packets[13]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst endpoints are scan links from a ``clk_reg`` flop into a ``clk``
flop (``packets[13]``, ``retired[26]``), but of the 2,892 scan links
between the top's flops only 10 cross between the clocks. Most of the 2,451
are within ``clk``, such as ``u_ingress.wr_data[68]/SI`` at -105.6 ps on a
trial global route of the repaired tree (``4_3_cts.odb``), between leaves of
a register tree whose skew after the tree stage is 349.9 ps at SS against
270.7 ps in the released top:

.. list-table::
   :header-rows: 1

   * - clock, after the tree stage
     - released top (ps)
     - derivative (ps)
   * - ``clk``, earliest and latest register
     - 221.6 to 492.4
     - 257.2 to 607.1
   * - ``clk``, skew
     - 270.7
     - 349.9
   * - ``clk_reg``, skew
     - 
     - 308.0

The register flops of the derivative stand in the west column and in two
bands 300 um long at opposite edges, and one register tree spans them all.
Its earliest leaf is in the north band (``u_egress_l.column_data[1][33]``)
and its latest at the west end of the same band (``barrier_pos[13]``,
whose leaf buffer stands at x = 38.4 um). Walking both back
through the tree on the repaired tree's database shows where the spread
comes from::

   barrier_pos[13]/CLK                      605.0 ps
     clkbuf_leaf_33    ( 38.4, 156.9)       605.0
     clkbuf_5_15__f    ( 58.8, 101.0)       529.9
     clkbuf_4_7_0      ( 98.4,  55.1)       461.3
     clkbuf_3_3_0      ( 98.4,  87.2)       409.8
     clkbuf_2_1_0      ( 98.6,  52.9)       355.8
     clkbuf_1_0_0      ( 99.7,  84.5)       316.6
     clkbuf_0          (139.3,  84.5)       279.2
   column_data[1][33]/CLK                   482.2 ps, from clkbuf_0 through
                                            six levels, the last three in the
                                            north band

The tree's root stands at the middle of the die (x = 139 um), 137 um east of
the port. Both leaves are six levels below it, but the path back west to
the band's west end zigzags over the banks between the channels and the
bands, about 40 ps a level, while the path to the band's middle runs
nearly straight. A trial of the tree stage with the tree builder's
``-obstruction_aware`` gave the same tree (``CTS-0128``: the option is
obsolete, its behaviour is always on). The location-stitched chains then
join flops on leaves far apart in arrival. The hold repair of the flow's
global route stage fixes such links in the released top (584 endpoints),
but not 2,451 of them at this depth. The same tree also sets the
insertion: its latest register is at 607.1 ps (rise) and 658.2 ps (fall) at
SS with the 5% late derate in the report after the tree's repair
(``4_3_latency.rpt``), against the cap of 595 ps and against 492.4 ps in the
released top. The register trees of the derivative's top must therefore be
built again, for skew and insertion both, before its routing can close.

Two trials of the tree builder alone, on the stitched top and without the
tree stage's later steps, give the starting point. Their scripts are not
committed.

.. list-table::
   :header-rows: 1

   * - trial
     - earliest register (ps)
     - latest register (ps)
     - skew (ps)
   * - the tree stage's own call of the tree builder
     - 185.2 (``u_ingress.wr_data[34]``)
     - 512.0 (``barrier_pos[13]``)
     - 326.9
   * - the registers split first into three nets by region, each with a
       buffer at its sinks' centre: west column 97, north band 1,130, south
       band 914
     - 280.5
     - 666.6 (``po_grant[4]``)
     - 386.2

Almost all of the top's registers stand in the bands, so a split by region
alone does not help: it only lengthens the feed to each band. Two more
trials ran the whole tree stage and its repair with the registers of the
west end moved from the tree builder's tree onto a branch of their own,
fed from the tree's root through a repeater, with leaf buffers of 12
registers and delay buffers to the rest's mean arrival:

.. list-table::
   :header-rows: 1

   * - registers on the branch
     - earliest (ps)
     - latest (ps)
     - skew (ps)
     - hold after repair (ps)
   * - none (the fifth run)
     - 257.2
     - 607.1
     - 349.9
     - -38.2
   * - the west column's 95
     - 260.0
     - 627.3 (``barrier_pos[13]``, in the north band)
     - 367.3
     - +5.2
   * - 540 west of the second bank pitch, column and bands
     - 217.2
     - 587.7 (``spine_data[37]``)
     - 370.5
     - -107.6

Neither narrows the spread, so the latest leaves are not a matter of the
west end alone.

Sixth run: register trees by group
----------------------------------

The tree stage is now ``cts_row.tcl``, and ``trunk_row.tcl`` keeps only the
balance between the clocks. The registers are cut into 29 groups, each in
one region (west column, channel half or band, about one bank pitch), and
each clock gate's registers into parts by the same rule. The tree builder
builds each group's tree alone. A feed of our own brings the clock to the
groups, and delay buffers balance the bank taps, each gate's parts and the
groups. On placement estimates this gives, against the fifth run:

.. list-table::
   :header-rows: 1

   * - after the tree stage, SS
     - fifth run (ps)
     - sixth run (ps)
   * - ``clk``, earliest and latest register
     - 257.2 to 607.1
     - 232.4 to 493.3 (first feed), 473.1 to 508.0 (last feed)
   * - ``clk``, skew
     - 349.9
     - 260.9 (first feed), 34.9 (last feed)
   * - hold after the tree's repair
     - -38.2
     - +9.7 (first feed), +4.3 (last feed)

The first figure pair comes from the report of the first feed
(``4_3_latency.rpt``), which gives the fast corner's earliest leaf against
the slow corner's latest. The last feed's figures are from a session of
our own on the tree stage's database (``4_2_tree.odb``), at SS only, where
the bank pins stand at 281.6 to 284.0 ps and the worst clock slew is
64.6 ps.

Global route then showed the next cause. The router takes some clock wires
that cross the first bank, or run along the crowded middle of a band, off
the straight line and round through a band. M6 over the first bank carried
one to four wires in each grid row at x = 40 um in the first trial, so the
layers over the banks are not full. Each stop below was read from the
worst hold path of a trial global route on the repaired tree, and the next
feed avoided that wire:

.. list-table::
   :header-rows: 1

   * - feed
     - global route setup / hold (ps)
     - wire that went round
     - change that followed
   * - a tree of four-way nodes over all groups
     - hold -200.0
     - a leaf net of the ``u_icg_wr`` tree, from x = 20.5 um to its
       registers in the first channel, 160 um on M2 and M3 through the south
       band (48.2 fF, 530 ps of slew)
     - gates split into parts by region, each behind a buffer
   * - the same, with parts
     - -53.6 / -117.1
     - feed wires between the west column and the first channel, via the
       band on M4 (70 ps a wire)
     - a spine on the centre line
   * - a spine on the centre line
     - -126.8 / -79.5
     - the spine's first segment from the west column, up the column, along
       the north band and down over the bank on M7 (43.8 fF, 99 ps)
     - spines along the bands
   * - spines along the bands
     - -155.2 / -96.7
     - the tap net from beside ``u_bank0``'s pin to ``u_bank4``'s (45.1 fF,
       420 ps of slew)
     - a tap beside every bank pin
   * - the same, a tap for each bank
     - -130.3 / -79.0
     - a north band spine segment between x = 179 and 218 um, routed via
       y = 101 um and the die's top edge (46.2 fF, 107 ps)
     - the feed hangs on the trunk
   * - the feed on the trunk
     - -141.6 / -58.3, then -145.0 / -60.1
     - the trunk root's wire across the first bank (40.6 fF with three
       loads, then 37.0 fF with one beside a buffer of its own for the west
       end, 86 ps), which had routed straight at 13 to 14 fF in the runs
       before
     - none yet

A trial global route of the last database with the clock layers limited to
M6 and M7, to keep the clock wires over the banks, did not finish within its
30-minute limit. The last feed was taken on through the flow:

.. code-block:: text

   global route, after repair   setup -94.3 ps, hold -36.3 ps, no overflow
   detailed route               0 violations, 21 min on 8 threads
   eco: routed setup -13.5 ps, hold -23.3 ps, banks at 504.4 ps, interface registers at 519.1 ps
   eco: 29 trunk buffers to RVT, interface registers now -0.3 ps after the banks, setup -62.0 ps, hold -43.1 ps
   eco_hold: 11 delay cells, 6 of 7 endpoints now meet 5 ps, worst hold -9.1 ps

The released ECO's clock balance slows the trunk to meet the interface
registers' mean arrival, which in this top costs 48.5 ps of setup. The
derivative's ECO stage is now ``eco_row.tcl``. It leaves the trunk as
routed, and the only failing setup endpoint on the extraction, the enable
of ``u_icg_head`` at -13.5 ps, whose net from the enable logic to the gate
at the centre of its registers read 141 ps of slew, gets a buffer beside
its driver. The released hold ECO then added 8 delay cells, and the final
stage placed and routed both::

   eco: routed setup -13.5 ps, hold -23.3 ps
   eco_hold: 8 delay cells, 6 of 6 endpoints now meet 5 ps, worst hold 7.7 ps
   final, extracted: worst slack max 5.96, worst slack min 8.67

The first sign-off run of the routed top (``signoff run signoff/vma_row.toml
--record``) passed timing at every corner and mode (``slack`` 30 of 30),
``clocks``, ``bench``, ``gatesim``, ``equiv``, ``power``, ``coverage``,
``mutants``, ``drc`` and ``levels``, and failed four checks. Its ``record``
step wrote the run's figures to ``runs/signoff.csv`` although the run
failed, and they were taken out again, since that table holds signed-off
runs only::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 22 pins over; worst _09174_/B 0.6396 ns (at most 0.32)
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: hold_eco_6_net8859 to net4306
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.4314 % (at most 2), 17 mV at u_bank7 (317.634, 84.264)
   FAIL  routing      3 of 7 items passed
   SIGNOFF FAIL vma_row (not signed off): 25 passed; failed: routing, ir, lvs, electrical

``runs/row_routed.png`` shows this routed top (``make
row-top-picture-routed``): bank outlines, SRAMs, the top's cells in the
west column, channels and bands, its wires on M6 and M7, and the pins.

The slew misses are long signal nets whose drivers are too weak for their
routed wires. The short and the other routing misses are at the ECO's new
cells, which the final stage routes with the router's first pass only, as
the released top does. One more ECO round buffered every routed net over
280 ps of slew at SS beside its driver (24 buffers), but the final stage's
router, with those cells and the 8 delay cells to place, ended its first
pass with 749 violations and still had 429 at 70% of its second, so that
run was stopped and the ECO stage went back to the single enable buffer
that the sign-off run above judged. Slew on the routed nets needs repair
before detailed routing, with the margin that the bank's global route
already keeps. The drop on VSS lies over the east end bank, halfway
between two rows of the bump array, and its fix is a change of the grid or
of the bumps, made before placement.

Seventh run: grid and routed repair
-----------------------------------

The seventh run keeps the sixth run's floorplan, placement and trees and
changes the four things that its sign-off failed on.

**Grid.** The drop on VSS lies over ``u_bank7``, the east end bank. With 15
bump columns both end columns carry VDD, so that bank has a VSS column on
its west side only. The sixth run's routed database was given its grid
again with other strap pitches in a scratch session, and sign-off's ``ir``
check (``signoff run signoff/vma_row.toml -D top_build=... --only ir``)
read each:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VSS (%)
   * - as built, M7 and M8 at 10.8 um
     - 1.97
     - 2.43
   * - M9 straps 6 um wide
     - 1.96
     - 2.38
   * - M8 at 5.4 um
     - 1.74
     - 2.05
   * - M8 at 5.4 um, M9 straps 6 um wide
     - 1.74
     - 2.05
   * - M8 and M6 at 5.4 and 2.7 um
     - 1.63
     - 1.88
   * - M8 and M7 at 5.4 um
     - 1.28
     - 1.55
   * - M8 and M7 at 5.4 um, M6 at 2.7 um
     - 1.24
     - 1.44

``pdn_row.tcl`` now lays M7 and M8 at 5.4 um. The top's signals use about 3%
of the M7 tracks (5.75% of M7's resource at global route), and M8 carries
none. The bumps and the sign-off configuration's feed points are unchanged.

**Slew and routing.** The 22 slow pins were on nets whose routed wires
outgrew the estimate: delay cells that the global route's hold repair put
37 um from their drivers, flops' QN pins and repair buffers driving 40 to
100 um along the north band on thin layers. The four routing faults lay at
the ECO's nine cells, which the released final stage routes with the
router's first pass only. Three changes:

- The global route stage repairs slew once more after its hold repair,
  with a 30% margin (``route_repair_row.tcl``, the bank's own, with
  ``vma_row_back_end_settings.tcl``).
- A new stage after the detailed route (``extract_row.tcl``, then
  ``route_eco_row.tcl``) repairs on the extracted wires: each net with a pin
  over 272 ps gets a buffer halfway between its driver and its loads, or
  beside its driver where that point lies over a bank; then
  ``repair_design``, the slow-edge buffer of the sixth run's ECO, and hold
  repair with a 15 ps margin. The new cells are placed with every other
  cell held, and the router runs all its passes. Extraction runs in a
  session of its own: in the same session it dropped the router's patches,
  and the next route read about 400,000 violations a third of the way
  through its first pass.
- The flow's ECO (``eco_row.tcl``, ``eco_hold_top.tcl``) and final stage
  then run as before, and find little or nothing to add.

A trial of the new stage on the sixth run's routed database, in a scratch
folder, with the released ECO, final stage and stream after it, then
``signoff run signoff/vma_row.toml -D top_build=... --only
electrical,lvs,routing,slack``:

.. code-block:: text

   route_eco: extracted setup -13.5 ps, hold -23.3 ps
   route_eco: 28 nets over 272 ps of slew, 28 buffers
   route_eco: 1 buffers for slow edges
   route_eco: 0 violations after the detailed route      (three passes, 4 threads)
   eco: routed setup 6.8 ps, hold 4.1 ps
   eco_hold: 2 delay cells, 2 of 2 endpoints now meet 5 ps, worst hold 10.2 ps
   electrical  slew/func/SS: 0 pins over; worst _08518_/D 0.2649 ns (at most 0.32)
   routing     0 violations, 0 shorts, 0 of 18372 signal nets open
   lvs         0 shorts, 0 of 18374 nets open
   slack       30 of 30: setup +6.8 ps, hold +7.8 ps

That trial's hold repair ran with a 10 ps margin, which left 4.1 ps at FF
alone, so the released hold ECO added two delay cells; the margin is now
15 ps. Its grid was the sixth run's, so its drop was not judged.

**The seventh run's global route.** ``make row-top-final`` started the
seventh run at the grid stage at 17:54. Placement, trees and repair gave the
same stage figures as the sixth run (``4_3_cts``: setup -3.4 ps, hold
+4.3 ps on placement estimates), and the first global route had no
overflow, with M7 at 5.75% of its resource. The released global route
stage then repaired setup (-151.5 ps to -110.2 ps on the route's estimate)
and hold (to -25.9 ps), legalized, and began its
incremental route: 7,815 nets to reroute. That route could not clear its
overflow and kept adding the nets of the congested areas to it, about 15
minutes a round. The stage was stopped after 4 hours 15 minutes, in the
13th round, with the router in ``grt::GlobalRouter::updateDirtyRoutes``,
so the seventh run has no routed database and no sign-off. The row's global route
stage is now ``global_route_row.tcl``: the released stage's steps, with a
whole route after timing repair in place of the incremental one. A trial of
it on the seventh run's tree database, in a scratch folder on 6 threads,
gave the same repair figures; its first route took about 5 minutes with no
overflow, but the whole route after repair (432,470 um against 380,091 um,
with the repair's 455 slew buffers and its delay cells) ended its 50
iterations at 15 overflows, 5 on M4, 7 on M5 and 3 on M6, and stopped on
GRT-0116 after about an hour in all. The hold repair's closing line
(RSZ-0032) reports 10 hold buffers, which is the count of its last pass
only. The eighth run's database holds 4,405 more cells named ``hold``
after this stage than after the tree stage (6,416 against 2,011).

Eighth run: whole route after repair
------------------------------------

The eighth run (``make row-top-final FLOW_THREADS=8``) started from the
seventh run's tree database, with the whole route after repair at a 15%
adjustment in place of the released 25% and up to 100 iterations. The
first route and the repair gave the seventh run's figures. The whole route
after repair cleared its overflow in 19 extra iterations (3 minutes)::

   M6              598113        103078           17.23%             0 /  0 /  0
   M7              939524         35815            3.81%             0 /  0 /  0
   Total          3490942        592820           16.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 377121 um

Its wire length is 377,121 um, against 432,470 um for the trial's route at
25%. The trunk's guides in this route run straight along the centre line
on M6 (``clk_trunk_root_net`` from x = 18.8 um to 60.4 um at y = 85 um),
while those of the first route still run the trunk root's wire round
through the north band, as in the sixth run. So the hold repair, which
reads the first route's estimate, sees the west half of the trunk about
80 ps late at FF (``clk_trunk_west`` 110.2 ps on the first route against
34.1 ps on placement estimates) and repairs against it.

A probe in a scratch session then ran the first route alone on the same
tree database at 15% (``global_route``, then ``estimate_parasitics
-global_routing``, 4 threads). It took 1 minute 18 seconds and 11 extra
iterations, against 11 minutes and 29 at 25%, and its trunk guides run
straight as well. On that route's estimate setup reads -30.4 ps against
-151.9 ps, hold +4.1 ps against -93.5 ps, and no endpoint misses hold at
FF, where the 25% route had 1,630. The 4,405 delay cells of the hold repair
answer the first route's round trunk, not the design.

The eighth run went on through detailed route (0 violations), extraction and
the routed repair (7 split nets, 212 delay cells, 0 violations after its
route), and the ECO stage read its extracted setup as -68.6 ps at SS. The
worst path carries seven delay cells of the hold repairs::

        1    1.1   27.5   62.7  530.6 ^ limit_pos[13]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.1   14.6   32.9  563.5 ^ hold10675/Y (BUFx2_ASAP7_75t_R)
        1    0.6   11.1   26.5  590.0 ^ hold7857/Y (BUFx2_ASAP7_75t_R)
        1    1.0   13.2   26.2  616.2 ^ hold10676/Y (BUFx2_ASAP7_75t_R)
        4    3.2   29.4   35.7  651.9 ^ hold6676/Y (BUFx2_ASAP7_75t_R)
   ...
                   15.0    0.0 1365.3 ^ left_grant_pos[15]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                -68.6   slack (VIOLATED)

The eighth run was stopped in its final stage, and the first route now
takes 15% as well.

Ninth run: both routes at 15%
-----------------------------

The ninth run ran the stages of ``make row-top-final`` from the tree
database on, by hand in a scratch folder on 8 threads, with the committed
scripts and the first route at 15%. The global route stage then took 7.5
minutes:

.. list-table::
   :header-rows: 1

   * - global route stage
     - eighth run (first route at 25%)
     - ninth run (both at 15%)
   * - first route: setup, hold (estimate)
     - -151.9 ps, -93.5 ps
     - -30.4 ps, +4.1 ps
   * - setup repair, final worst
     - -110.2 ps
     - +2.1 ps
   * - cells added by hold repair
     - 4,405
     - 1,114
   * - whole route after repair
     - 377,121 um, 0 overflow
     - 346,738 um, 0 overflow
   * - stage summary: cells, cell area
     - 27,271, 2,808.6 um2
     - 23,632, 2,492.4 um2
   * - extracted setup, hold after detailed route
     - -68.6 ps (after the routed repair)
     - +8.4 ps, -6.2 ps

The log of the ninth run's global route stage was overwritten by a
mistaken restart of the scratch script, which was stopped before it wrote
a database; the figures above were read from it before that, and from the
stage's summary.

The routed repair split no net and added delay cells for 242 hold
endpoints, and its router reached 0 violations. The ECO stage read setup
+8.3 ps and hold +10.8 ps and added no cell. The databases were then moved
into ``build/vma_row``, where ``make row-top-final`` found every stage up to
date but the stream and the chain file, and wrote those. ``signoff run
signoff/vma_row.toml --record`` on that build::

   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        30 of 30 items passed, 61 s
   PASS  routing      5 of 5 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 289 s
   PASS  ir           2 of 2 items passed, 332 s
   PASS  drc          3 of 3 items passed, 651 s
   SIGNOFF PASS vma_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier run on the same build had failed only on the four pending rows
of the sixth run, whose checks now passed, so the rows were removed. The
worst paths at SS and FF::

   setup/func/SS: 0.008264 ns (at least 0), u_ingress.free_count[50]$_SDFFE_PN0P_/QN to u_ingress.u_icg_steer.u_cell/ENA
   hold/func/FF: 0.006283 ns (at least 0), ing_data[18] to u_ingress.skid_data[18]$_DFF_P_/D
   slew/func/SS: 0 pins over; worst _08518_/D 0.2697 ns (at most 0.32)
   drop/VDD: 1.2821 % (at most 2), 8.97 mV at clk_trunk_east (218.808, 83.97)
   drop/VSS: 1.5486 % (at most 2), 10.8 mV at u_bank7 (317.634, 84.264)

``make signoff-checks-row`` on this build passed 7 of 8 checks::

   flat_timing: FAIL func/SS setup 1.9 ps, hold -2.1 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   flat_timing: FAIL func/FF setup 211.8 ps, hold -0.2 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   insertion_delay: PASS clk latest 496.3 ps of 595 at u_ingress.steer_data[122]$_DFF_P_/CLK, 0 of 16832 sinks over
   insertion_delay: PASS clk_reg latest 495.2 ps of 714 at u_regs.w_data[13]$_DFFE_PP_/CLK, 0 of 124 sinks over
   ir_drop_total: PASS VSS 1.72% (bank 0.17%, top 1.55%), limit 3%
   clock_slew: PASS vma/func/SS 25110 pins, worst 79.6 ps, limits {clk 80 clk_reg 80}, 0 over
   signoff-checks: 8 checks: 7 passed, 1 failed, 0 open, 0 not applicable

``scan_shift``, ``four_state``, ``slvt_share`` (0.5% SLVT at the top) and
``floorplan_figures`` (2.00:1, channels 3.528 um, bank 52.5%) passed too.
The straight trunk cleared both clock pins that were over 80 ps in the sixth
run, and the flat setup miss of the sixth run is gone. Flat hold misses on
the ingress data alone. The flat run takes the port budgets from the
register nearest the mean arrival over both levels' registers, and that
reference comes 15.7 ps earlier at SS than the top's own (380.3 ps against
396.0 ps on the same path), so a port path at +13.6 ps in sign-off reads
-2.1 ps flat::

    380.3  380.3   clock network delay (propagated)
      0.0  380.3 v input external delay
      5.5  385.8 v ing_data[18] (in)
   ...
           491.9   data arrival time
   ...
           494.1   data required time
   ...
            -2.1   slack (VIOLATED)

Tenth run: ingress hold margin
------------------------------

The routed repair now repairs the ingress inputs (``ing_valid``,
``ing_data``, ``ing_rsvd``) against a minimum input delay 20 ps early,
since their setup has about 300 ps to spare (+299.9 ps on ``ing_data[18]``
in the ninth run's sign-off). The tenth run is ``make row-top-final
FLOW_THREADS=8`` from the ninth run's detailed route: extraction, the
routed repair (451 hold endpoints against 242, 307 more delay cells, 0
violations after the route), the ECO (setup +8.8 ps, hold +10.5 ps, no cell)
and the final stage, stream and chain file. ``signoff run
signoff/vma_row.toml --record``::

   setup/func/SS: 0.00882 ns (at least 0), u_ingress.free_count[50]$_SDFFE_PN0P_/QN to u_ingress.u_icg_steer.u_cell/ENA
   hold/func/SS: 0.029643 ns (at least 0), eyl_bar to u_matcher.left_token_q$_SDFF_PN0_/D
   hold/func/FF: 0.008181 ns (at least 0), eyl_bar to u_matcher.left_token_q$_SDFF_PN0_/D
   slew/func/SS: 0 pins over; worst _08518_/D 0.2625 ns (at most 0.32)
   drop/VSS: 1.5486 % (at most 2), 10.8 mV at u_bank7 (317.634, 84.264)
   SIGNOFF PASS vma_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff-checks-row`` then passed all eight checks::

   flat_timing: PASS func/SS setup 1.0 ps, hold 14.9 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   flat_timing: PASS func/FF setup 212.0 ps, hold 1.9 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   insertion_delay: PASS clk latest 497.0 ps of 595 at u_ingress.steer_data[122]$_DFF_P_/CLK, 0 of 16832 sinks over
   insertion_delay: PASS clk_reg latest 496.6 ps of 714 at u_regs.w_data[13]$_DFFE_PP_/CLK, 0 of 124 sinks over
   ir_drop_total: PASS VSS 1.72% (bank 0.17%, top 1.55%), limit 3%
   clock_slew: PASS vma/func/SS 25110 pins, worst 79.6 ps, limits {clk 80 clk_reg 80}, 0 over
   signoff-checks: 8 checks: 8 passed, 0 failed, 0 open, 0 not applicable

.. list-table::
   :header-rows: 1

   * - figure
     - ninth run
     - tenth run
   * - sign-off setup, hold
     - +8.3 ps, +6.3 ps
     - +8.8 ps, +8.2 ps
   * - flat setup, hold
     - +1.9 ps, -2.1 ps
     - +1.0 ps, +1.9 ps
   * - cell area (sign-off)
     - 2,264.9 um2
     - 2,287.2 um2
   * - own checks
     - 7 of 8
     - 8 of 8

Flat setup (+1.0 ps, on a scan output at func/SS) and flat hold at FF
(+1.9 ps) are thin. ``make handoff`` wrote the tenth run's views to
``build/handoff/vma_row``, and ``runs/row_routed.png`` shows its routed
top (``make row-top-picture-routed``), with the trunk drawn from the DEF.
The tenth run started from the ninth run's detailed route, whose global
route and detailed route ran by hand; a run of ``make row-top-final`` from
the tree database on, with nothing moved in, has not been made.

Release bars
------------

``signoff run signoff/vma_bank_row.toml --release`` ran on the signed-off
bank's build, from the working tree at commit ``b1fcf26`` while only the
top's tree scripts were being changed::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vma_bank_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/vma_row.toml --release --out
build/signoff/release_vma_row`` ran on the tenth run's build, from the
working tree at commit ``7ce130a``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vma_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These are release bars on the derivative's current builds, not release 2.0,
which needs ``make signoff`` from a clean checkout.

Own checks on the sixth run
---------------------------

``make signoff-checks-row`` ran on the routed top of the sixth run (the
database that the sign-off run above judged) and the signed-off bank::

   flat_timing: FAIL func/SS setup -11.8 ps, hold 18.4 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   flat_timing: PASS func/FF setup 136.9 ps, hold 6.4 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
   insertion_delay: PASS clk latest 543.1 ps of 595 at u_matcher.right_token_q$_SDFF_PN0_/CLK, 0 of 16832 sinks over
   insertion_delay: PASS clk_reg latest 497.1 ps of 714 at u_regs.w_data[13]$_DFFE_PP_/CLK, 0 of 124 sinks over
   scan_shift: PASS every chain of both levels
   ir_drop_total: PASS VSS 2.60% (bank 0.17%, top 2.43%), limit 3%
   slvt_share: PASS vma 0.9% SLVT of 16144 cells (140 SLVT, 10460 LVT, 5544 RVT), limit 28%
   clock_slew: FAIL vma/func/SS 25110 pins, worst 143.8 ps, limits {clk 80 clk_reg 80}, 2 over
   signoff-checks: 8 checks: 6 passed, 2 failed, 0 open, 0 not applicable

``four_state`` and ``floorplan_figures`` passed as well. Flat timing, with
both levels' netlists and parasitics, reads the setup that sign-off's
views give as +6.0 ps at -11.8 ps. The two clock pins over 80 ps are the
first trunk repeater, at the end of the trunk root's wire that the router
took round the first bank (143.8 ps), and the north part of the
``u_icg_steer`` registers in the first channel (92.5 ps). Both misses are
listed here and in the README, not in ``signoff/pending``, because the
derivative's checks read no pending list.

``make check-row-bumps`` passes on the top's grid database, and fails when
one feed point of ``signoff/vma_row_power.toml`` moves by 0.01 um.
