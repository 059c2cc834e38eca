Late kill ECO: bank
===================

The late kill (requirements item 9) stores one kill bit per SRAM entry beside
the SRAM, written with the end beat from ``wr_rsvd_q``, and drives it on
``po_rsvd`` and ``pi_rsvd`` with the end beat that each port is granted. We
took it as an ECO on the signed-off bank's routed database. The outline, the
pins and their order, the SRAM and the place of every cell that stays are
unchanged. The stages are in ``eco/eco.mk``:

- ``make bank-eco-synth`` synthesizes the patched RTL with the flow's own
  synthesis script into ``build/vma_bank_eco/synth.v``.
- ``make bank-eco`` runs ``eco/eco_bank.tcl`` (netlist edit, placement,
  clock, scan, repair and incremental global route), ``eco/eco_route.tcl``
  (detailed route around the frozen wires), then the flow's final stage, chain trace and streaming
  with ``BUILD_DIR`` and ``FINAL_SOURCE`` set to the ECO build.
- ``make bank-eco-views`` writes the hand-off views one corner a session.

Every stage follows content stamps, as in the flow, and an ``.odb`` is kept
after each step (``eco_1_netlist``, ``eco_2_placed``, ``eco_3_repair``,
``eco_4_global_route``, ``eco_5_route``, ``final``). The figures up to the
global route are from the ECO run of 25 December 2026. Those of the detailed
route and of sign-off are from the run of 26 December 2026, which routed
around the frozen wires, unless they are marked as the 25 December run (every
signal wire routed again) or as the bank's recorded sign-off run. All read
the same ``build/vma_bank/final.odb``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - area (um2, SRAM included)
   * - frozen bank
     - 6,462
     - 1,625
     - 2,314.2
   * - patched bank
     - 7,224
     - 1,756
     - 2,421.3

The 131 new flops are ``kill[0]`` to ``kill[127]``, ``u_pins.wr_rsvd_q``
and the two output registers, which Yosys names ``po_rsvd$_SDFF_PN0_`` and
``pi_rsvd$_SDFF_PN0_``. No register of the frozen bank changes its next
state, so only these registers and the two ports have cones to copy.

What the ECO adds
-----------------

The script finds the netlist's registers that the database lacks, walks
their D cones and those of ``po_rsvd`` and ``pi_rsvd`` back to register
outputs and input ports, and creates the cells and nets with an ``eco_``
prefix. The new registers keep their names and become ``SDFHx1``, as the
flow's scan swap does. Gates that the new netlist shares with frozen logic
are copied rather than reused, since the two netlists name their gates
independently.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (um2)
   * - new scan flops
     - 131
     - 47.75
   * - gates of the cones
     - 693
     - 67.65
   * - buffers that split frozen nets from new loads
     - 29
     - 2.11
   * - scan enable root buffer
     - 1
     - 0.07
   * - repair buffers (slew and fanout)
     - 77
     - 10.66
   * - hold buffers
     - 3
     - 0.22
   * - removed tie cells (``_10343__1552``, ``_10344__1553``)
     - -2
     -

The two port buffers of ``po_rsvd`` and ``pi_rsvd`` stay, fed by the new
inverters instead of their tie cells. ``wr_rsvd`` now feeds
``u_pins.wr_rsvd_q`` through a hold buffer, its split buffer and a second
hold buffer.

.. list-table:: Layout figures from sign-off
   :header-rows: 1

   * - figure
     - bank's recorded run
     - ECO, 25 December
     - ECO, 26 December
   * - placed cells
     - 8,206
     - 9,138
     - 9,138
   * - cell area
     - 1,225.8 um2
     - 1,354.1 um2
     - 1,354.1 um2
   * - utilization
     - 56.95%
     - 59.71%
     - 59.71%
   * - wire length
     - 60,304 um
     - 65,983 um
     - 65,830 um
   * - cells added, removed, resized, moved
     -
     - 934, 2, 0, 0
     - 934, 2, 0, 0
   * - nets rerouted, of 9,243
     -
     - 5,920
     - 1,841
   * - power on the workload
     - 8.98 mW
     - 9.25 mW
     - 9.25 mW

Placement, clock and scan
-------------------------

Fill is removed everywhere and put back by the final stage, which names each
filler by row and site. Every frozen cell is locked while the global and
detailed placers place the new cells, and gets its own status back after.
The placer put most of the new cells between the write pins, the arbiter
and the inner staging: from the 5th to the 95th percentile they span x 9.5
to 22.2 um and y 9.7 to 40.2 um.
``po_rsvd$_SDFF_PN0_`` stands at (20.5, 42.7) um, so its output runs some
45 um up to the port buffer on the top edge, and ``pi_rsvd$_SDFF_PN0_`` at
(14.1, 4.9) um, 13 um from its port.

For the clock we chose new loads on the existing leaves over new leaf
buffers. Each new flop goes on the nearest leaf of the free register tree, at
most three new sinks a leaf. The leaves carry 4 to 11 sinks, so three more
change their slew and delay by a few picoseconds and need no new balance,
whereas a new leaf buffer would bring an insertion delay of its own. The 131
flops went on 48 leaves, the farthest 18.4 um from its leaf buffer.

.. list-table:: Clock figures from sign-off
   :header-rows: 1

   * - figure
     - bank's recorded run
     - ECO, 25 December
     - ECO, 26 December
   * - mean latency at SS
     - 196.6 ps
     - 204.1 ps
     - 204.2 ps
   * - skew
     - 25.0 ps
     - 28.0 ps
     - 28.7 ps
   * - port skew at SS (limit 47.15 ps)
     - 13.3 ps
     - 14.0 ps
     - 14.1 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 14.9 ps
     - 19.8 ps, at ``kill[88]``
     - 21.9 ps, at ``kill[88]``

The new flops get a scan enable net of their own, from ``eco_scan_enable`` on
the root of the bank's scan enable tree. Repair split it into 17 nets of
3 to 11 flops, under the fanout limit of 24. They go into the chain as one run, ahead of
``u_scoreboard.inner_pending[109]``, in a nearest-neighbour walk. The chain
trace on the final database reads:

.. code-block:: text

   scan: 1756 of 1756 scan flops on the chain, non-inverting from scan_in to scan_out
   scan: vma_bank, 0 failures

Repair and routing
------------------

Repair runs with every frozen cell and every net that no new cell touches
marked dont_touch. Each frozen net that feeds new logic does so through a
buffer of its own, so its frozen loads see one new pin. ``repair_design``
takes a 25% slew margin on the new nets, then ``repair_timing`` repairs setup
and hold with the flow's margins (0 and 8 ps). The left-over hold step, which
puts delay cells in front of a new endpoint under the margin, found none.

.. code-block:: text

   [INFO RSZ-0038] Inserted 77 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 264 new endpoints, setup 99.8 ps, hold 11.6 ps at global route

The global route is incremental, and every net whose pins changed loses its
wires (1,013 nets). The detailed route keeps every other frozen wire but
those of two kinds, which it clears first (the reasons are under "What
failed on the way"):

- 747 nets with a wire or a via on M1 or M2 over a new cell;
- 2 nets whose M2 wire ends on an M2 flop pin exactly at a global route cell
  boundary (``_00751_`` at ``pi_data[76]$_SDFF_PP0_/SI`` and ``net1567`` at
  ``ep_release_q[1]$_DFF_P_/D``).

That leaves 1,763 nets without wires and 7,480 with them. With wires in the
design the router routes only the nets without wires in its first three
passes. From the fourth pass on it may move a kept wire next to a violation,
and it moved those of 91 nets. The route ended with ``Number of violations =
0`` after the seventh pass, in 13.8 minutes on four threads:

.. code-block:: text

   route: 934 new cells, wires of 747 nets under them and 2 at a cell boundary cleared
   route: 1763 nets to route, 7480 keep their wires
   route: 91 kept nets moved by the router, 1854 nets routed in all

Sign-off's ``frozen`` check counts 1,841 nets whose wires differ from the
frozen bank's, against 5,920 on 25 December, when every signal wire (8,229
nets) was cleared and the whole bank routed again from the guides.

Timing before and after
-----------------------

.. list-table:: Worst slack from sign-off (ps)
   :header-rows: 1

   * - check
     - bank's recorded run
     - ECO, 25 December
     - ECO, 26 December
   * - setup, func, SS
     - +47.2
     - +46.6
     - +44.3
   * - hold, func, SS
     - +29.6
     - +28.0
     - +28.7
   * - setup, func, FF
     - +176.9
     - +176.3
     - +175.3
   * - hold, func, FF
     - +3.9
     - +4.8
     - +3.9
   * - setup, shift, SS
     - +5,704.2
     - +5,706.3
     - +5,701.3
   * - hold, shift, FF
     - +3.9
     - +4.8
     - +3.9

The worst setup path at SS is the same in the bank's recorded run and on 26
December: from the ``wr_valid`` port to the enable of the write data's clock
gate (``u_pins.u_data_gate``), through ``hold1835`` and ``input1289``. Its
input delay counts from the clock of a port register in the inner staging's
gated tree (``pi_data[91]`` in the recorded run, ``pi_data[55]`` on 26
December), and its end is a clock gate next to the root. With the 131 new
flops on the tree, that register's clock comes 7.9 ps later and the gate's
5.9 ps later, so the slack falls from +47.2 to +44.3 ps. The 25 December
record named ``u_arbiter.wptr[6]`` to the outer staging's slot gate as the
worst path in both runs. The reports of that run were overwritten. The
frozen bank's sign-off report in the cached build, with the recorded +47.2
ps, shows the ``wr_valid`` path, so that line was wrong at least for the
frozen bank. The worst hold path is the frozen one
into the SRAM's write data, ``wd_in[110]``, with the same +3.9 ps as in the
recorded run, since its wires were kept (``wd_in[78]`` with +4.8 ps on 25
December).

On the 25 December route we read the new endpoints (the 131 D pins and both
ports) in an STA session on the final database and SPEF, one corner a
session:

.. code-block:: text

   new: ss 133 endpoints setup 124.0 hold 74.8
   new: ff 133 endpoints setup 213.7 hold 22.1

The tightest new setup path is ``po_rsvd$_SDFF_PN0_`` to ``po_rsvd``, under
the 600 ps port budget. That session was a one-off script, not a stage of
the flow, and it was not run on the 26 December route, whose new endpoints
sign-off judges with all the others. The worst slew is 227.7 ps
(``_10345_/A``) on 26 December and was 224.3 ps (``eco_10851/A1``) on
25 December, against 320 ps.

Sign-off
--------

On 25 December ``signoff run signoff/vma_bank_eco.toml -j 4 --out
build/signoff/vma_bank_eco`` passed every check but ``record``, since
``runs/signoff.csv`` had no row for the ECO'd bank, and the same run with
``--record`` wrote its 17 figures. On 26 December ``signoff run
signoff/vma_bank_eco.toml --record -j 6`` judged the database routed around
the frozen wires and wrote the figures again:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  routing      5 of 5 items passed, 148 s
   PASS  gatesim      22 of 22 items passed, 282 s
   PASS  drc          3 of 3 items passed, 341 s
   SIGNOFF PASS vma_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration keeps the locked limits and the bank's modes and port
budgets. The two allowances that the kill removes (``wr_rsvd`` unread and
the constant ``po_rsvd`` and ``pi_rsvd``) are gone. ``[frozen]`` keeps
pins, pin order, outline and placement against ``build/vma_bank/final.odb``,
with the two tie cells excepted, and reads 0 changes on each.

What failed on the way
----------------------

- Routing with the untouched wires kept stopped on DRT-1231 (pin without
  access point) about eight minutes in, on ``ep_release_q[1]$_DFF_P_/D``,
  which has no new cell beside it. Clearing that net and routing again
  stopped the same way on ``pi_data[76]$_SDFF_PP0_/SI``, and the first pass
  grew from 2,929 to 4,513 violations. We then cleared every signal wire,
  which routed clean at the first attempt. The price is that 5,920 frozen
  nets have new wires.
- After release 1.0 we tried the route with the frozen wires kept once more,
  with ``flow/study/eco_incremental_route.tcl`` on the release build's
  ``eco_4_global_route.odb`` (8 threads). On each DRT-1231 it clears every
  net on the cells within 2 um of the named pin and routes again in the same
  session. The router stopped on ``ep_release_q[1]$_DFF_P_/D`` after 296 s
  (311 nets cleared) and on ``pi_data[76]$_SDFF_PP0_/SI`` after 605 s (136
  nets cleared), and the third route ran to its end after 1,077 s in all.
  It did not converge. Its first pass had 6,471 violations, and it ended after
  64 iterations with 3,057, against none with every wire cleared. Its
  report lists 1,240 shorts, 1,152 end-of-line keep-outs, 358 metal
  spacings, 283 end-of-line spacings, 36 cut violations and 2 rechecks.
- On 26 December we traced both failures on that study's results.

  - Of its 3,057 violations, 2,320 name a ``kill`` flop or a cell or net
    with the ``eco_`` prefix, and all
    but a few dozen lie between x 5 and 30 um and y 0 and 50 um, where the
    new cells stand. From the sixth pass on each pass took no time and left
    3,057. The new flops' M2 pins and obstructions lay under frozen M2
    wires, and the router does not move a kept wire in its first three
    passes. Clearing the 747 nets with a wire or via on M1 or M2 over a new
    cell brought the count after the second pass from 4,429 down to about
    400 (396 to 408 in the trials below).
  - Both pins that DRT-1231 named are M2 pins of SDFHx1 flops, and the kept
    wire of each ends on the pin exactly at a global route cell boundary
    (cells of 0.57 um): at x = 17.100 um on ``ep_release_q[1]$_DFF_P_/D``,
    whose preferred access point in the database is at x = 17.109 um, and at
    x = 9.120 um on ``pi_data[76]$_SDFF_PP0_/SI``. As we read the router's
    source, a worker whose box ends at the boundary takes the pin in by the
    wire's end, finds none of its access points inside the box, and stops
    with DRT-1231. We did not confirm this in a debug run of the router. A
    scan of every net with wires finds these two and no other, and no route
    that cleared them stopped again.

  We then ran four routes on the release build's ``eco_4_global_route.odb``
  with a copy of the route script whose clearing rule took a halo and a
  list of layers from the environment, two at a time on seven threads each.
  The copy is not committed. ``eco/eco_route.tcl`` holds the rule of trial
  D. A fifth run, C, was to clear the nets around each pin that the router
  named and route again, as the study script does. After the first stop its
  script did not find the instance by its escaped name and ended, and it
  was not run again once the boundary rule had been found.

  .. list-table::
     :header-rows: 1

     * - trial
       - cleared: over a new cell
       - cleared: at a cell boundary
       - violations after each pass
       - kept nets moved
     * - A: M1 and M2, no halo
       - 747
       - none
       - 3,181, 403, then DRT-1231 on ``ep_release_q[1]``
       -
     * - B: M1 to M3, 36 nm halo
       - 1,188
       - none
       - 3,099, 408, then DRT-1231 on ``ep_release_q[1]``
       -
     * - D: M1 and M2, no halo
       - 747
       - 2
       - 3,179, 396, 227, 12, 1, 1, 0 (545 s)
       - 91
     * - E: M1 to M3, 36 nm halo
       - 1,188
       - 2
       - 3,099, 407, 211, 17, 3, 3, 0 (628 s)
       - 62

  D leaves the most frozen wires in place (840 frozen nets cleared or moved,
  against 1,252 for E), so we took its rule. The route in ``make bank-eco``
  on four threads gave the same count after every pass as trial D.
- Without the split buffers, the kill decoder loaded a write pointer bit
  directly, and the frozen path from ``u_arbiter.wptr[6]`` to a slot gate
  fell from 46.6 to 3.8 ps of setup in the final stage's extracted report.
- With a 10% slew margin, sign-off found 16 pins over 320 ps at SS, all on
  one write decoder net of 16 loads (worst ``eco_08458/B`` at 325.1 ps). That
  net read 265 ps on the placement estimate and 306 ps at global route. The
  25% margin fixed it.
- A trial legalization ran ``optimize_mirroring`` after the frozen cells had
  their status back and mirrored 4,183 of them. It was taken out before any
  database was routed.
- The first full sign-off run read an earlier state of the ECO design file,
  whose bench still listed the SRAM and clock-gate monitors, and failed
  design (bench reaching inside), bench, coverage, mutants and gatesim on
  the test ``sram_port``. The monitors now run as a bench of their own,
  listed under ``[[extra_bench]]`` as for the frozen bank.

Open points
-----------

- The clearing rule at the cell boundary is written for M2 wires that end
  in x, the direction of M2. A pin met by a wire that ends in y at a
  boundary would not be found by it. None was in this bank, where the
  router stopped on no other pin.
- The left-over hold step with delay cells inserted none on this ECO, so
  that code path has not run here.
- The tie cell ``_10345__1554``, without a load since the chain was stitched
  in the frozen bank, stays in place.
- We did not count how many of the 693 copied gates duplicate logic that the
  bank already has.
- The configuration of the recorded run listed the monitor bench twice, a
  copy that has since been removed, so that bench ran twice in it.
- Sign-off's DRC reads 15,946 markers in the stock classes that it does not
  judge (16,014 on 25 December), against 15,205 for the frozen bank.

Late kill ECO: top
==================

The top takes eight copies of the ECO'd bank. Its own netlist is unchanged,
and its SDC loses the case analysis that held ``po_rsvd`` and ``pi_rsvd`` of
every bank at 0 (``eco/sdc.patch``). ``make top-eco`` runs
``eco/kill_top.tcl`` on the signed-off top's routed database: it reads the
ECO'd bank's views and the patched SDC, judges hold at the fast corner alone,
and would put delay cells in front of every register input, and every bank's
``wr_rsvd`` pin, under 5 ps, then place and route them. On this build it
found none:

.. code-block:: text

   kill_top: before, setup 229.6 ps, hold 8.1 ps at FF
   kill_top: 0 endpoints under 5 ps
   kill_top: 0 delay cells, hold 8.1 ps at FF

The reserved-bit returns, timed for the first time, have at least 29.4 ps of
hold at FF (``u_bank1`` to ``u_egress_l.column_rsvd[1]``). The top's routed
database is therefore the frozen top's, and only its GDS differs, since it
holds the ECO'd bank's layout. The placement, routing and fill steps of the
script did not run on this build.

``signoff run signoff/vma_eco.toml --record`` judges it with the ECO'd
bank's views and the patched SDC, with each bank counted at the ECO'd
bank's 9.25 mW:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  levels       build/signoff/vma_bank_eco/report.json says PASS
   SIGNOFF PASS vma_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Top sign-off before and after the ECO
   :header-rows: 1

   * - figure
     - ``vma``
     - ``vma_eco``
   * - setup, hold
     - +25.8 ps, +8.1 ps
     - +25.8 ps, +8.1 ps
   * - port skew, ``clk``
     - 27.4 ps
     - 27.4 ps
   * - static drop, VDD and VSS at the top
     - 1.25%, 1.33%
     - 1.29%, 1.37%
   * - power on the workload
     - 85.2 mW
     - 87.2 mW

The first ECO top run failed ``frozen`` with "frozen.start is the final
layout itself", since the database is unchanged. The configuration now
compares it with the frozen top's DEF, which passes with 0 changes to pins,
pin order and outline.

Release bars
------------

``signoff run --release`` on the ECO'd levels, each with its own ``--out``:
``SIGNOFF PASS vma_bank_eco: 30 passed`` and ``SIGNOFF PASS vma_eco: 31
passed``.
