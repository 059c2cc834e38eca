Top clock trunk in the extracted parasitics
===========================================

The top was routed a second time from the stitched placement on the final
bank views, with the clock stage's new nets renamed, to find out whether the
routed trunk really reaches the banks early. It does not. The 78 ps that the
ECO stage measured in ``build/vma`` came from the SPEF, which lost the wires of every net that
shares its name with a cell.

Cause
-----

The clock stage named each net after the buffer that drives it
(``clk_trunk_root``, ``clk_tap_u_bank0``, ``clk_port_buffer``,
``clk_delay_registers_0`` and so on, 37 nets in all). In a SPEF written by
OpenROAD the inner nodes of a net are ``NET:N``, and when a cell of that
name exists the reader takes them for pins of the cell and drops them:

.. code-block:: text

   [WARNING STA-1652] build/topdev/b/5_3_eco.spef line 801668, pin clk_trunk_middle:45 not found.
   [WARNING STA-1652] message limit (1000) reached. This message will no longer print.

Of the first 1,000 warnings, 392 are on ``clk_trunk_root``, 254 on
``clk_port_buffer``, 82 on ``clk_trunk_middle`` and 81 on ``clk_trunk_west``.
The trunk then has no wire delay in any extracted timing, and every bank
pin gets the same arrival. We read the routed database of the first trial
(``build/topdev/b/5_2_route.odb``) three ways in one session, with the
arrivals at SS and hold over SS and FF:

.. list-table::
   :header-rows: 1

   * - parasitics
     - bank clock pins (ps)
     - worst hold (ps)
   * - global-route estimate
     - 275.0 to 278.4
     - -36.6
   * - SPEF, nets named as built
     - 134.6 on all eight
     - -75.5
   * - SPEF, the 37 nets renamed
     - 265.1 to 270.3
     - -30.5

That trial had been balanced to the views from before the bank's tree, so
its hold misses in the last row are its own. The script and log are in
``build/topdev/names``.

Fix
---

``cts_top.tcl`` now gives each net that it creates the suffix ``_net``. The
ECO stage's renaming at its end (added for Yosys, which refuses such a
netlist) comes too late for its own timing, since it measures before it
renames.

Rebuild
-------

``make -f Makefile -f flow/top.mk TOP=build/topdev/c -o
build/topdev/c/3_4_placed.odb -o build/vma_bank/final.gds top-route`` with
``BUILD_DIR=build/topdev/c`` ran the stages from chain stitching to detailed
route on a copy of ``build/vma/3_4_placed.odb`` (already placed on the final views). The
tree stage balanced as before:

.. code-block:: text

   cts: banks 447.8 ps (pins plus 168.4 ps inside), interface registers 453.7 ps from 1210, after 5 delay buffers

After routing, the ECO stage read the extraction without a single STA-1652
and found the banks where the tree had put them, so it swapped nothing:

.. code-block:: text

   eco: routed setup 11.5 ps, hold -12.9 ps, banks at 448.6 ps, interface registers at 456.5 ps
   eco: no swap, interface registers now 7.9 ps after the banks, setup 11.5 ps, hold -12.9 ps

The swaps in ``build/vma`` (13 trunk buffers to RVT and 459 register-tree
buffers to SLVT) therefore made up for a fault of the parasitics. Once the
nets were renamed in that database, sign-off saw the banks late by those
swaps, which matches its hold misses into ``u_bank0/scan_in`` and the
output setup miss from ``u_bank7/scan_out``.

The -12.9 ps left are in ``u_egress_r`` at FF (the report's 20 worst
endpoints all miss, by 6.8 to 12.9 ps). On the worst path the capture clock
comes through ``clkbuf_leaf_181_clk_regs``, 98.5 ps behind its parent on a
44 fF net, while the launch leaf takes 34.7 ps. The hold margin
of the global-route stage was raised from 10 to 30 ps
(``route_hold_margin_ps``) and the top routed again from the tree in
``build/topdev/hold``.

That run's ECO stage first found the banks 9.1 ps early, just over the
8 ps threshold, and swapped the 13 trunk buffers to RVT, which left the
banks 57.8 ps late. A swap moves the whole trunk or tree at once, so the
stage now undoes a swap that leaves the gap wider than before. Run again on
the same routed database, it kept the tree as built:

.. code-block:: text

   eco: routed setup 13.5 ps, hold 3.2 ps, banks at 448.7 ps, interface registers at 457.8 ps
   eco: no swap, interface registers now 9.0 ps after the banks, setup 13.5 ps, hold 3.2 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - ``build/topdev/c``, hold margin 10
     - global route (estimate)
     - +4.4
     - +8.2
     - 18,683
     - 2,083.9
   * - ``build/topdev/c``, hold margin 10
     - detailed route, extracted
     - +11.5
     - -12.9
     - 18,683
     - 2,083.9
   * - ``build/topdev/hold``, hold margin 30
     - global route (estimate)
     - +5.1
     - +14.1
     - 23,856
     - 2,461.0
   * - ``build/topdev/hold``, hold margin 30
     - detailed route, extracted
     - +13.5
     - +3.2
     - 23,856
     - 2,461.0

Global route had no overflow in either run. Detailed route ended with 0
violations in both, after 18 minutes on 8 threads in ``build/topdev/c``
(305,074 um of wire, 148,483 vias) and 19 minutes in ``build/topdev/hold``
(314,937 um, 180,643 vias). ``make TOP=build/topdev/hold -o build/topdev/hold/4_3_cts.odb -o
build/vma_bank/final.gds top-final`` then
wrote the final database, GDS and chain file (8 chains, 2,881 top scan
flops, 0 failures). The hold figures are the flow's own, with both corners
in one session.

The hold repair at a margin of 30 ps found 4,416 endpoints and took 17
minutes. With it the stage added 5,173 cells (18% more cell area), and it
still stopped at +14.1 ps (RSZ-0064). That is a blunt cure for the long
branches of the register tree.

Sign-off of the rebuilt top
---------------------------

We ran ``signoff run signoff/vma.toml -D top_build=build/topdev/hold -j 8
--out build/topdev/hold/signoff`` in full on that build. The ``top_build``
variable of the configuration points [files] at a trial folder, and the bank
run that the levels check needs was found under ``build/signoff``.

.. code-block:: text

   SIGNOFF FAIL vma (not signed off): 21 passed; failed: slack, levels; open: gatesim, equiv, rtl, ir, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - every path passes: setup +13.5 ps (func, SS), hold +3.2 / +12.8 /
       +16.0 ps at FF / TT / SS. The check fails only on the pending row for
       slack, which nothing matches now
   * - levels
     - the bank's own run is found. The check fails only on the pending row
       for levels, which nothing matches now
   * - clocks
     - open: 102.8 ps of clock slew at TT on
       ``u_egress_r.column_data[0][6]`` (limit 60), and a port skew of
       48.8 ps at SS on ``clk`` (limit 47.15), ``eyr_data[126]`` at 470.9 ps
       against a mean of 422.1 ps
   * - electrical
     - open: 39 pins over the 320 ps slew limit at SS, worst ``_07799_/Y``
       at 390 ps
   * - ir
     - open: VSS 10.57% (74 mV at ``place1329``, 116.07 / 97.74 um), VDD
       2.60% (18.2 mV at ``place1304``)
   * - gatesim, equiv, rtl
     - open, with the same messages as on ``build/vma``
   * - record
     - open: ``runs/signoff.csv`` has no row for ``vma``
   * - drc, lvs, routing, and the rest
     - pass (drc: 0 markers outside the stock rules, on 122 of 609
       windows, 1,097 s)

The clock figures of the top's own registers are 422 ps of latency and
115 ps of skew, and the power is 85.9 mW with the banks at 72.1 mW.

The ECO break on scan_in[2]
---------------------------

The ECO of the first trial stopped with ``checkConnectivity break, net
scan_in[2]``. In the routed database that net is plain: the port on M4 at
the west edge (0 to 0.084 um, 60.53 um) and one load, the input buffer
``wire366/A`` at (2.43, 61.56) um. The fault was not in the net. That ECO
had added 2,248 hold buffers against a hold of -67.3 ps (the figure of the
faulty SPEF), legalized the routed top and destroyed the wires of 4,136
nets. Its detailed route then started from 574,797 markers after the first
pass and reported "pin not visited" on hundreds of nets, among them
``scan_in[2]``, whose guides no longer reached the moved pins. We did not run
that ECO again. With the names fixed it has no cause to run.

Not covered
-----------

- ``build/vma`` was not rebuilt, since another run held it. It still has
  the swapped trunk and register tree, and the commands above are what it
  needs from the tree on.
- The port skew miss on ``eyr_data[126]`` was not traced.
- The long branches of the register tree were not mended. The flop with
  97.3 ps of clock slew at TT in ``build/topdev/c`` (``u_egress_r.column_data[0][6]``, limit 60)
  hangs straight on ``clknet_5_0__leaf_clk_regs``, whose BUFx12 stands at
  (80, 63) um against the flop at (44, 9) um. The net into
  ``clkbuf_leaf_181_clk_regs`` spans 30 by 93 um.
- The drop and the data slew were not worked on. Both builds miss them
  alike (VSS 10.15% and 10.57%, 35 and 39 slew pins), since the grid is the
  same.
