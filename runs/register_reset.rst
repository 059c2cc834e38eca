Register reset: response valids and the rebuilt tops
====================================================

The AXI slave cleared ``axi_rvalid`` and ``axi_bvalid`` only from its
register behind the register reset's synchronizer, so a response that was
waiting when ``reg_rst_n`` fell stayed valid for three ``clk_reg`` edges that
sampled the reset low. AMBA AXI and ACE Protocol Specification, section
A3.1.2 (Reset), asks for both valids low during reset. The kit's scan flops
have no asynchronous reset, so the RTL now gates both valids with the
``reg_rst_n`` port (``rtl/vma_regs.sv``, section RESPONSE VALIDS). The bench
run ``reg_reset_pending`` failed on the old RTL with eight lines like::

   ERROR cycle 225: AXI response valid high (b 1, r 1) just after reg_rst_n fell
   ERROR cycle 227: AXI response valid high (b 1, r 1) after clk_reg edge 1, which samples reg_rst_n low

and passes on the new one. ``tests/cases/reg_valids_registered.patch`` takes
the gating off again.

The change is in the top's RTL, which ``vma``, ``vma_eco`` and ``vma_row``
carry, so each top was laid out again. The banks' netlists did not change.
We linked ``build/`` to an empty cache folder and ran the stages with make
on eight threads, the released chain and the derivative's side by side.

Banks
-----

Each bank's build gave the same figures as its recorded run, and each
passed sign-off again with the new bench.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
   * - ``vma_bank``
     - SIGNOFF PASS, 28 passed
     - +47.2
     - +3.9
   * - ``vma_bank_eco``
     - SIGNOFF PASS, 29 passed
     - +44.3
     - +3.9
   * - ``vma_bank_row``
     - SIGNOFF PASS, 27 passed
     - +19.9
     - +1.8

Released top
------------

The first build of ``vma`` failed two items in sign-off::

   fail hold/func/FF: -0.002596 ns (at least 0), ing_valid to u_ingress.skid_end$_DFFE_PP_/D; 1 of 6915 endpoints miss
   fail port_skew/func/SS/clk: 0.069329 ns (at most 0.04715), eyr_data[122]$_SDFF_PN0_/CLK at 0.4826, mean 0.4132; 22 of 539 port registers over

The late port registers all hang on one fifth-level register buffer,
``clkbuf_5_4__f_clk_regs``. The tree builder left it at its H-tree branch,
105 um from its nine leaf buffers in the south-east corner, and the global
router put its net on M2 and M3 (64 and 70 um, 2 um on M4) although the
clock layers are M4 to M7. Its leaves saw 72.7 ps of wire delay and 219 ps
of slew at SS, where the other register-tree nets read 30 ps or less. The
hold miss is the one that the flow's own ECO read at +4.6 ps at FF.

A new stage, ``route_eco_top.tcl``, runs on the extracted routed top before
the flow's ECO. It puts a repeater halfway between the driver and its loads
on each register-tree net with over 60 ps of wire delay (one net here), and
gives every register pin that an ingress input reaches delay cells until it
has 20 ps of hold margin against the SDC's minimum input delay. Its first
version used ``repair_timing -hold`` for the margin, which put its buffers
on the valid's input net. Sign-off then passed the port skew and hold but
failed setup::

   fail setup/func/SS: -0.012192 ns (at least 0), ing_valid to u_ingress.u_icg_head.u_cell/ENA; 1 of 6917 endpoints miss

The second version places the delay cells at the register pins (214 cells
at 157 pins), which leaves the clock gate's enable alone.

.. list-table::
   :header-rows: 1

   * - build
     - setup (ps)
     - hold (ps)
     - port skew (ps)
     - result
   * - first
     - +15.2
     - -2.6
     - 69.3
     - SIGNOFF FAIL: slack, clocks
   * - repeater, ``repair_timing`` margin
     - -12.2
     - +5.7
     - under 47.2
     - SIGNOFF FAIL: slack
   * - repeater, delay cells at the pins, nine leaf buffers to SLVT
     - +15.2
     - +4.9
     - 45.5
     - SIGNOFF FAIL: routing, lvs
   * - the same, ECO changes routed with all passes
     - +15.2
     - +4.9
     - 45.5
     - SIGNOFF PASS

The second version reached sign-off with the two right-link registers
47.19 ps after the mean (``2 of 539 port registers over``), so the flow's
ECO (``eco_top.tcl``) now gives the leaf buffers of the latest core-clock
port registers the SLVT flavour until each lies within 5% of the period
less 5 ps of their mean. It swapped nine leaf buffers, and port skew passed
at 45.5 ps. The final stage applied the swaps and one delay cell for hold on
the routed database and routed them with the router's first pass only, a
limit kept from before the routed repair took the clock nets' non-default
rules off. That pass ended with one violation, which sign-off found as a
short::

   fail shorts: 1 shorts: clknet_leaf_236_clk_regs to net1985 on M3 at 135.693 2.933 um

The ECO'd top (``make top-eco`` on this database) added two delay cells on
the reserved-bit returns, also routed with one pass, and sign-off found the
same short and a second one::

   fail shorts: 2 shorts: clknet_leaf_236_clk_regs to net1985 on M3 at 135.693 2.933 um, kill_hold_0_net6290 to net2643 on M3 at 147.609 2.817 um

``final_top.tcl`` and ``eco/kill_top.tcl`` now route with all of the
router's passes (commit ``dcc0be8``). ``make top-final`` reran only the
final stage, from the same routed repair and the same ECO script, and
``make top-eco`` reran the late kill on it:

.. list-table::
   :header-rows: 1

   * - route
     - violations after each pass
   * - final stage, nine swaps and one delay cell
     - 23, 1, 0
   * - late kill, two delay cells
     - 4, 1, 0

Timing is as before the change. The first sign-off of ``vma`` on the new
database failed only because nothing failed under its pending rows for
``routing`` and ``lvs``::

   fail pending/*: nothing fails under the pending row vma:routing: remove the row

With the four rows for the shorts removed, both tops pass:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup, hold (ps)
     - port skew (ps)
     - drop, VSS
   * - ``vma``
     - SIGNOFF PASS, 29 passed
     - +15.2, +4.9
     - 45.5
     - 1.33%
   * - ``vma_eco``
     - SIGNOFF PASS, 30 passed
     - +15.2, +5.1
     - 45.5
     - 1.37%

The final stage of the derivative top reads the same script. Its flow ECO
adds no delay cell, so that stage routes nothing. ``make row-top-final`` ran
twice more, after this change and after a comment change in the routed
repair's settings (commit ``e4d1163``), which redid the routed repair. Both
times it wrote a DEF identical to the one that was signed off at commit
``bf5b9b8``, and ``signoff run signoff/vma_row.toml --record`` at
``e4d1163`` gave SIGNOFF PASS, 29 passed, with the same figures.

Derivative top
--------------

``make row-top-final`` ran from the tree database to GDS on the empty cache,
with no stage run by hand. The detailed route ended with 0 violations at
extracted setup +6.8 ps and hold +2.9 ps, and the routed repair split seven
nets over 272 ps of slew. ``signoff run signoff/vma_row.toml --record`` gave
SIGNOFF PASS, 29 passed.

.. list-table::
   :header-rows: 1

   * - figure
     - tenth run
     - this build
   * - setup, hold (ps)
     - +8.8, +8.2
     - +6.8, +14.6
   * - static drop, VSS and VDD
     - 1.55%, 1.28%
     - 1.55%, 1.30%
   * - worst slew (ps)
     - 262.5
     - 270.5
   * - flat setup, hold (ps)
     - +1.0, +1.9
     - +6.8, +7.6
   * - insertion delay, ``clk`` and ``clk_reg`` (ps)
     - 497.0, 496.6
     - 465.5, 466.6
   * - clock path slew (ps)
     - 79.6
     - 63.7
   * - IR drop of both levels, VDD and VSS
     - 1.48%, 1.72%
     - 1.49%, 1.72%

``make signoff-checks-row`` passed 8 of 8 on this build.

The reset port's bound, ``set_max_delay -ignore_clock_latency`` of one
``clk_reg`` period from ``reg_rst_n`` with no hold check, now also covers
the paths through the gates to ``axi_rvalid`` and ``axi_bvalid``, so the
recorded count of endpoints under exceptions went from 8 to 16 at each top.
Those paths read 1,037 ps of slack at SS in our own timing of the routed
repair's database. The SDC's comment on the
resets names only the synchronizers, and was left as it is, since any
change to the SDC redoes every stage of the tops.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - pair
     - result
     - flat setup, hold (ps)
     - insertion, ``clk`` and ``clk_reg`` (ps)
     - IR drop together, VDD and VSS
   * - released (``make signoff-checks``)
     - 6 passed, 1 open (die aspect), ``clock_slew`` not applicable
     - +15.2, +4.9
     - 491.1, 449.8
     - 1.38%, 1.44%
   * - ECO'd (``make signoff-checks-eco``)
     - 6 passed, 1 open (die aspect), ``clock_slew`` not applicable
     - +15.2, +4.6
     - 491.1, 449.8
     - 1.42%, 1.51%
   * - derivative (``make signoff-checks-row``)
     - 8 of 8 passed
     - +6.8, +7.6
     - 465.5, 466.6
     - 1.49%, 1.72%

All three pairs were checked again on the final databases, after the
full-pass ECO routes, and read the same figures as before that change.

The ECO'd pair's flat timing and insertion delay now read the ECO'd top's
patched SDC, in which the banks' kill returns are free, and every run of
the flat check also fails on a bank pin that a case value holds constant.
No bank pin was held in any of the three pairs (0 of 3,264).

Hand-off views
--------------

``make handoff`` wrote every level's views from the final databases, with
the SDC of each sign-off mode and the Liberty in the functional mode.
