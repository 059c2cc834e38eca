Top fifth build: bank views corrected for hold, returns across the rows
=======================================================================

The fourth top build passed every sign-off check that was run on it but two
slew pins, and our flat timing missed hold by 2.7 ps at a bank output. This
pass took each open class to its cause, rebuilt ``build/vma`` from placement
with ``make top-final`` and ran ``signoff run signoff/vma.toml --record`` on
it with nothing left out. The bank is the signed-off one of the RTL freeze,
unchanged.

Hold at the bank outputs
------------------------

The fourth build's flat session and the top's own session on the bank's
views read the same path 7.8 ps apart::

   flat:  u_bank5/po_data[104]$_SDFF_PP0_/QN  258.1, po_data[104] at 274.8 ps
   views: u_bank5/clk 142.9, po_data[104] (vma_bank) 139.9 -> 282.8 ps
   flat: func/FF setup 227.9 ps hold -2.7 ps

The fast view's table gives 147.2 ps at the pin's load, which the top's 0.95
early derate turns into the 139.9 ps above. ``write_timing_model`` moves the
SDC's derates aside, so the view is the bank's nominal delay, but it keeps
only the late (max) arrival, which the timer computes with the cells' largest
pin capacitances. On the bank alone at FF, with no derate, the same output
reads::

   max: clkbuf_0_u_stage_outer.out_clk  46.1 fF  po_data[104] 157.6 ps
   min: clkbuf_0_u_stage_outer.out_clk  38.5 fF  po_data[104] 149.2 ps

``flow/study/view_spread.tcl`` measures the early to late ratio of every
output and edge of the bank, 526 arcs a corner:

.. list-table::
   :header-rows: 1

   * - corner
     - smallest ratio
     - largest ratio
     - worst output
   * - SS
     - 0.9233
     - 0.9573
     - ``po_data[22]``, 255.7 against 276.9 ps
   * - FF
     - 0.9376
     - 0.9626
     - ``po_data[15]``, 147.7 against 157.6 ps

The top's SDC now gives the banks' own arcs an early derate of 0.87, which
is 0.95 of the smaller ratio, on leaf bank instances only, so the flat session
keeps the design's derate inside the banks. The sign-off tool keeps an
instance's derate. At FF this is about 3 ps more pessimistic than flat timing
on the slowest output. Hold repair at global route and the ECO stage then saw
the bank outputs as flat timing does.

Flat timing in shift
--------------------

With ``scan_en`` held at 1 on its port, the value reaches every clock gate's
SE pin and the timer passes no clock through the gate. The flat shift session
now holds the scan flops' SE pins at 1 instead and leaves the gates free, and
counts the flops and SRAMs with a timed data pin. On the fourth build:

.. list-table::
   :header-rows: 1

   * - session
     - flops and SRAMs timed
     - setup
     - hold
   * - shift/SS, case on the port (before)
     - 8,098 of 15,908
     - 5,466.7 ps
     - 25.2 ps
   * - shift/SS, case on the flops' SE (after)
     - 15,908 of 15,908
     - 4,722.1 ps
     - 25.2 ps
   * - func/SS
     - 15,908 of 15,908
     - 22.3 ps
     - 25.2 ps

The check fails when any flop or SRAM is left untimed in either mode.

Slew on the returns across a row
--------------------------------

The two pins over the limit on the fourth build were the first gates of the
right eye's return tree, fed by BUFx2 placement buffers from the inner ports
of north-row banks::

   _09703_/B   0.320000  0.343663  -0.023663 (VIOLATED)
   _08953_/A   0.320000  0.340889  -0.020889 (VIOLATED)
   net1925  place1925 BUFx2 at (100.1, 107.5) -> _08953_/A at (121.9, 10.0)

They belong to a class. Every inner port's return runs from its bank across
the spine and the other row, about 115 um on M6 and M7, with no room for a
buffer over the bank. On the fourth build 118 nets over 60 um read more than
250 ps at SS, all but one driven by BUFx2. Global route's repair now swaps the
driver of every net that spans 90% of a bank's height to BUFx4f: 522 drivers
on this build. The same measurement on the fifth build finds 28 nets over
250 ps, the worst 308.8 ps on a flop-driven net of 68 um, and no BUFx2
driver among the returns.

The router's count after the ECO route
--------------------------------------

The final stage routes the delay cells for hold on the routed top. On the
fourth build the router ended with 95 violations in its own count, and on
this build its first pass counted 89 with a single delay cell, while the
routed database before the stage had none. ``flow/study/route_drc_classes.py``
sorts them::

   route_drc:   29 Metal Spacing on M1: non-default rule spacing, kit spacing met
   route_drc:   60 Metal Spacing on M2: non-default rule spacing, kit spacing met
   route_drc: 89 violations, 0 of them not explained by a non-default rule

Every one is a gap beside a clock net whose non-default rule asks for 36 nm
on M1 to M3, twice the kit's 18 nm, and every gap meets the kit's spacing,
which is what the sign-off deck checks. Sign-off's routing check says so
too: "nets with a non-default rule were held to the LEF's spacing, not to
that rule's". On the fourth build 90 of the 95 were of this kind, and the
other 5 (three M2 shorts and two spacings, all at one ingress clock net and
one delay cell) were not found by the deck or by LVS. We did not trace them.
The router's later passes, chasing these gaps, ripped up ingress pins that
then had no access point (DRT-1231) and ended with 178 after three attempts,
so the final route now stops after its first passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth build
     - fifth build
   * - global route setup, hold, overflow
     - +0.2 ps, +14.7 ps, 0
     - +0.2 ps, +15.0 ps, 0
   * - routed and extracted, setup and hold (flow, FF alone)
     - +22.2 ps, +3.8 ps
     - +25.8 ps, +2.3 ps
   * - delay cells for hold at the ECO stage
     - 7
     - 1
   * - router's count after the final route
     - 95
     - 89, all non-default rule spacing
   * - sign-off of ``vma``
     - 22 passed, drc, mutants and coverage left out; 2 slew pins
     - SIGNOFF PASS, 29 passed, nothing left out
   * - setup and hold in sign-off
     - +22.3 ps, +5.1 ps
     - +25.8 ps, +8.1 ps
   * - port skew, clk and clk_reg
     - 38.4 ps
     - 27.4 ps and 1.1 ps (at most 47.15 and 94.3 ps)
   * - slew, worst pin at SS
     - 343.7 ps (2 pins over 320)
     - 308.8 ps (none over)
   * - flat timing, setup and hold
     - +22.3 ps, -2.7 ps
     - +25.8 ps (func/SS), +6.1 ps (func/FF)
   * - static drop, VDD and VSS at the top
     - 1.25%, 1.33%
     - 1.25%, 1.33%

The worst paths of the sign-off run, at SS for setup and at FF for hold::

   vma       setup +25.8 ps  packets[3]$_SDFF_PN0_ -> packets[31]$_SDFF_PN0_ (the packet counter)
   vma       hold   +8.1 ps  u_egress_l.column_data[0][73] -> u_egress_l.column_data[0][85] (scan shift path)
   vma_bank  setup +47.2 ps  wr_valid (input port) -> u_pins.u_data_gate.u_cell (clock gate enable)
   vma_bank  hold   +3.9 ps  sram_write_data[110]$_DFF_P_ -> u_sram.u_ram (SRAM data input)

The first full run of this build found the level check failing, because make
had streamed the bank's GDS again from the same DEF and the stream wrote a new
timestamp, so no bank run had judged that file. The stream now writes no
timestamps and runs when the DEF's or the script's content changes. The bank
was signed off again on the new file (SIGNOFF PASS, 28 passed, figures
unchanged), and a second full top run started while the bank's was still
writing its folder failed the same check; the third, after it, passed.

``signoff run --release`` was run later on this build and on the clean rebuild
of release 1.0, and passed both times (runs/eco.rst, runs/release.rst).

Scan order and mutants
----------------------

The shift check now compares the top's eight chains with the top's chain
file as it does the bank's chain, and fails on a file with two flops swapped
(case ``scan_shift.top_order``); on this build all eight chains agree with
``build/vma/scan_chains.txt``. Of the four mutant survivors, the scoreboard
one is now killed by an ingress stall check in every run of the bench, and
the arbiter and clock-gate ones by a monitor bench of its own, which the
sign-off configurations list under ``[[extra_bench]]``. Both frozen levels'
mutant checks in the full runs above caught 30 of 30 and 20 of 20 in control
logic, 96.7% and 90.0% by the design's own bench alone. The arbiter mutants'
effect at the ports was also checked on a copy of the bank pipeline model
with the arbiter's choice left free (671,016 states, no error), as the
verification note describes.

Release bars
------------

``signoff run --release`` on the same databases, each with its own
``--out``: ``SIGNOFF PASS vma_bank: 29 passed`` and ``SIGNOFF PASS vma: 30
passed``. At a release only the design's own bench counts for mutants, and
the arbiter's same-word and turn mutants are listed as survivors there
(96.7% and 90.0% against bars of 85% and 70%).
