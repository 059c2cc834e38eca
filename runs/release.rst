Release 2.0 run
===============

Release 2.0 is ``make signoff`` on commit ``493ebac``, the first release
with the register reset change (runs/register_reset.rst). The commits after
it change only documents and run records. We cloned that commit into a new
folder beside the lock folder, linked ``build/`` to an empty cache folder and
ran ``make signoff`` there with the default thread counts (eight for the
flow stages and the tops' sign-off runs, four for the bank ECO and the banks'
sign-off runs). It exited 0 after 182 minutes::

    SIGNOFF PASS vma_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vma_bank_row: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vma_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vma_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vma_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

The clone stood beside the lock folder, so ``lock`` was compared and passed
in each run. ``--record`` left ``runs/signoff.csv`` unchanged, since every
figure equals the one recorded before.

This was the first run of the target since its steps were set side by side.
Each step waits only for the results that it reads, so the derivative was
built beside the released levels, and the bank ECO beside the released top.
The step times below add up to 468 minutes, each with the machine shared.

.. list-table::
   :header-rows: 1

   * - step
     - start and end (UTC)
     - result
   * - ``make bank-final bank-views``
     - 18:28 to 18:52
     - GDS and views of ``vma_bank``
   * - ``make row-bank-final row-bank-views``
     - 18:28 to 18:53
     - GDS and views of ``vma_bank_row``
   * - ``signoff run signoff/vma_bank.toml``
     - 18:52 to 19:07
     - SIGNOFF PASS, setup +47.2 ps, hold +3.9 ps
   * - ``signoff run signoff/vma_bank_row.toml``
     - 18:53 to 19:09
     - SIGNOFF PASS, setup +19.9 ps, hold +1.8 ps
   * - ``make bank-eco bank-eco-views``
     - 18:52 to 19:25
     - the late kill on the bank's routed database, and its views
   * - ``signoff run signoff/vma_bank_eco.toml``
     - 19:25 to 19:44
     - SIGNOFF PASS, setup +44.3 ps, hold +3.9 ps
   * - ``make row-top-final check-row-bumps``
     - 18:53 to 20:35
     - GDS of ``vma_row``, bump list equal to the die's
   * - ``make top-final``
     - 18:52 to 20:36
     - GDS of ``vma``, with the routed repair and the routed ECO
   * - ``signoff run signoff/vma_row.toml``
     - 20:35 to 21:04
     - SIGNOFF PASS, setup +6.8 ps, hold +14.6 ps, port skew 42.6 ps
   * - ``signoff run signoff/vma.toml``
     - 20:36 to 21:05
     - SIGNOFF PASS, setup +15.2 ps, hold +4.9 ps, port skew 45.5 ps
   * - ``make top-eco``
     - 20:36 to 21:05
     - the top with the ECO'd banks and two delay cells for hold
   * - ``make handoff``
     - 21:05 to 21:10
     - ``build/handoff`` with the views of all six levels
   * - ``make signoff-checks``
     - 21:05 to 21:11
     - 6 passed, 1 open (``floorplan_figures``), 1 not applicable
   * - ``make signoff-checks-row``
     - 21:04 to 21:11
     - 8 of 8 passed
   * - ``signoff run signoff/vma_eco.toml``
     - 21:05 to 21:22
     - SIGNOFF PASS, setup +15.2 ps, hold +5.1 ps
   * - ``make signoff-checks-eco``
     - 21:22 to 21:30
     - 6 passed, 1 open (``floorplan_figures``), 1 not applicable

The released top's stages printed these lines, among others::

    route_eco: clkbuf_repeat_0_clk_regs at (117.4, 31.6) on clknet_5_4__leaf_clk_regs (9 loads)
    route_eco: 214 delay cells, 157 of 157 ingress endpoints now meet the margin
    route_eco: 0 violations after the detailed route
    eco: 277 port registers, latest 47.6 ps after their mean, limit 42.2 ps, 9 leaf buffers to SLVT
    [INFO DRT-0199]   Number of violations = 0.
    kill_top: 2 delay cells, hold 5.1 ps at FF

Our own checks printed::

    signoff-checks: 8 checks: 6 passed, 0 failed, 1 open, 1 not applicable (clock_slew: ...)
    signoff-checks: 8 checks: 6 passed, 0 failed, 1 open, 1 not applicable (clock_slew: ...)
    signoff-checks: 8 checks: 8 passed, 0 failed, 0 open, 0 not applicable
    floorplan_figures: FAIL aspect 1.39:1 (285.7 x 206.3 um), 31% from 2:1, limit 10%
    insertion_delay: PASS clk latest 491.1 ps of 595 at u_ingress.skid_data[9]$_DFF_P_/CLK, 0 of 15784 sinks over
    insertion_delay: PASS clk_reg latest 449.8 ps of 714 at u_regs.w_strb[1]$_DFFE_PP_/CLK, 0 of 124 sinks over
    flat_timing: PASS worst setup 15.2 ps (func/SS), worst hold 4.9 ps (func/FF)
    flat_timing: PASS worst setup 15.2 ps (func/SS), worst hold 4.6 ps (func/FF)
    flat_timing: PASS worst setup 6.8 ps (func/SS), worst hold 7.6 ps (func/FF)

Release bars of 2.0
-------------------

``make release`` runs ``signoff run --release`` at each level, one after the
other. We started it in the same clone after ``make signoff``. Once it had
passed ``vma_bank`` and while it ran ``vma``, we stopped its loop and ran
the other four levels' commands by hand side by side, each with its own
``--out`` and ``-j 4``, so that they fitted the session::

    SIGNOFF PASS vma_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vma: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS vma_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS vma_bank_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS vma_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS vma_row: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in each, and ``record`` compared the figures with
``runs/signoff.csv`` and passed (20 of 20 items at the tops, 19 of 19 at the
banks).

Against the earlier builds
--------------------------

In the rebuild after the register reset change (runs/register_reset.rst),
the released top's routed repair stage had run in a scratch folder, and its
database had been moved into the build by hand before the final stage and
the ECO'd top's late kill ran on it. Its log says six threads. We compared
this run's results with that build's:

- The final DEF of every level (``vma_bank``, ``vma``, ``vma_bank_eco``,
  ``vma_eco``, ``vma_bank_row`` and ``vma_row``) is byte for byte the one that
  the earlier sign-off runs read (``vma`` and ``vma_eco`` at ``44a4b15``,
  ``vma_row`` at ``e4d1163``, the banks at ``bf5b9b8``).
- Every stage log of the six levels reads the same, with lines of time,
  memory and thread count left out, except for these. The synthesis
  logs differ in the name of Yosys's cached Liberty file. The derivative
  top's detailed placement wrote a database of the same size but other
  content than the cached one (half-perimeter wire length 250,073.9 um
  against 250,074.1 um, and 94,064 against 94,181 vias in its route
  estimate), and the stitch log differs in the wire length that it reads at
  its start. The stitch stage then wrote the same database as before, so
  every later database and log is the same. Both runs used eight threads.
  We did not look for the cause.
- The routed repair stage at eight threads printed the same lines as the
  scratch run at six, and so did every stage after it.

So every figure that the README and the documents gave for these layouts is
also this run's.

Release 1.1 run
===============

Release 1.1 is commit ``ae1377f``. It differs from release 1.0 in the ECO's
detailed route, which now keeps the frozen wires and clears only those under
a new cell or ending on a pin at a global route cell boundary
(runs/eco.rst). We cloned commit ``92df991``, which carries that change, into
a new folder, linked ``build/`` to an empty cache folder and ran ``make
signoff THREADS=8`` there. It exited 0 after 118 minutes. All four levels
gave SIGNOFF PASS, with the same figures as the cached builds. The commits
from ``92df991`` to ``ae1377f`` change only documents and run records, among
them the ECO'd bank's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - step
     - minutes from the start
     - result
   * - ``make bank-final bank-views``
     - 12
     - GDS and views of ``vma_bank``
   * - ``signoff run signoff/vma_bank.toml``
     - 16
     - ``SIGNOFF PASS vma_bank: 28 passed``, setup +47.2 ps, hold +3.9 ps
   * - ``make top-final``
     - 54
     - GDS of ``vma``
   * - ``signoff run signoff/vma.toml``
     - 69
     - ``SIGNOFF PASS vma: 29 passed``, setup +25.8 ps, hold +8.1 ps
   * - ``make signoff-checks``
     - 73
     - every check passes but ``floorplan_figures`` (aspect 1.39:1, pending)
   * - ``make bank-eco bank-eco-views``
     - 90
     - the late kill on the bank's routed database, routed around the frozen
       wires (1,763 nets without wires, 91 kept nets moved), and its views
   * - ``signoff run signoff/vma_bank_eco.toml``
     - 94
     - ``SIGNOFF PASS vma_bank_eco: 29 passed``, setup +44.3 ps, hold +3.9 ps
   * - ``make top-eco``
     - 95
     - the top with the ECO'd banks, no delay cell added
   * - ``signoff run signoff/vma_eco.toml``
     - 110
     - ``SIGNOFF PASS vma_eco: 30 passed``, setup +25.8 ps, hold +8.1 ps
   * - ``make signoff-checks-eco``
     - 116
     - every check passes but ``floorplan_figures``
   * - ``make handoff``
     - 118
     - ``build/handoff`` with the views of all four levels

The minutes are the modification times of each step's last output. As for
release 1.0, the clone had no lock folder beside it, so ``lock`` was not
applicable in these runs. Our own checks on the ECO'd levels printed::

    flat_timing: PASS worst setup 25.8 ps (func/SS), worst hold 4.6 ps (func/FF)
    insertion_delay: PASS clk latest 473.1 ps of 595 at u_bank5/kill[88]$_DFFE_PP_/CLK, 0 of 16832 sinks over
    four_state: PASS RTL (designs/vma_bank_eco.json, designs/vma_eco.json) and final netlists of both levels
    ir_drop_total: PASS VSS 1.51% (bank 0.14%, top 1.37%), limit 3%

Those on the frozen levels printed the same lines as in release 1.0 below.

Release bars
------------

We ran ``signoff run --release`` at each level from a second checkout beside
the lock folder, with ``build/`` linked to the clean cache, each with its own
``--out`` and ``-j 4``, the two banks first and then the two tops. That
checkout was of commit ``ae1377f``, whose build inputs equal ``92df991``'s
and whose ``runs/signoff.csv`` holds the ECO'd bank's new row.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``vma_bank``
     - ``SIGNOFF PASS vma_bank: 29 passed``
   * - ``vma``
     - ``SIGNOFF PASS vma: 30 passed``
   * - ``vma_bank_eco``
     - ``SIGNOFF PASS vma_bank_eco: 30 passed``
   * - ``vma_eco``
     - ``SIGNOFF PASS vma_eco: 31 passed``

``lock`` passed in each, and ``record`` compared the figures with
``runs/signoff.csv`` and passed (20 of 20 items at both tops, 19 of 19 at
both banks).

Release 1.0 run
---------------

We cloned commit ``72affee`` into a new folder, linked ``build/`` to an empty
cache folder and ran ``make signoff THREADS=8`` there. It exited 0 after
124 minutes, with every step run in the order of the Makefile. All four
levels gave SIGNOFF PASS, and every figure equals the one in the README, which
came from the cached builds. The flow repeats exactly at a fixed thread
count, so the placement, clock tree and global route logs of both frozen
levels also read the same as the cached ones.

.. list-table::
   :header-rows: 1

   * - step
     - minutes from the start
     - result
   * - ``make bank-final bank-views``
     - 12
     - GDS and views of ``vma_bank``
   * - ``signoff run signoff/vma_bank.toml``
     - 15
     - ``SIGNOFF PASS vma_bank: 28 passed``, setup +47.2 ps, hold +3.9 ps
   * - ``make top-final``
     - 53
     - GDS of ``vma``
   * - ``signoff run signoff/vma.toml``
     - 66
     - ``SIGNOFF PASS vma: 29 passed``, setup +25.8 ps, hold +8.1 ps
   * - ``make signoff-checks``
     - 72
     - every check passes but ``floorplan_figures`` (aspect 1.39:1, pending)
   * - ``make bank-eco bank-eco-views``
     - 95
     - the late kill on the bank's routed database, and its views
   * - ``signoff run signoff/vma_bank_eco.toml``
     - 99
     - ``SIGNOFF PASS vma_bank_eco: 29 passed``, setup +46.6 ps, hold +4.8 ps
   * - ``make top-eco``
     - 100
     - the top with the ECO'd banks, no delay cell added
   * - ``signoff run signoff/vma_eco.toml``
     - 115
     - ``SIGNOFF PASS vma_eco: 30 passed``, setup +25.8 ps, hold +8.1 ps
   * - ``make signoff-checks-eco``
     - 122
     - every check passes but ``floorplan_figures``, with the four-state
       check on the patched RTL
   * - ``make handoff``
     - 124
     - ``build/handoff`` with GDS, LEF, netlist, SDC, and Liberty and SPEF per
       corner of all four levels

The minutes are the modification times of each step's last output. The
clone had no lock folder beside it, so the ``lock`` check was not applicable
in these runs. CI compares the lock at every landing, and the release runs
below compared it too.

Our own checks printed these lines::

    flat_timing: PASS worst setup 25.8 ps (func/SS), worst hold 6.1 ps (func/FF)
    insertion_delay: PASS clk latest 466.3 ps of 595 at u_egress_r.column_data[3][104]$_DFF_P_/CLK, 0 of 15784 sinks over
    ir_drop_total: PASS VSS 1.44% (bank 0.10%, top 1.33%), limit 3%
    floorplan_figures: FAIL aspect 1.39 : 1 (285.7 x 206.3 um), 31% from 2 : 1, limit 10%
    flat_timing: PASS func/SS setup 25.8 ps, hold 16.7 ps, 16956 of 16956 flops and SRAMs timed, 0 drivers unannotated, 0 partly
    insertion_delay: PASS clk latest 471.6 ps of 595 at u_bank5/kill[88]$_DFFE_PP_/CLK, 0 of 16832 sinks over
    four_state: PASS RTL (designs/vma_bank_eco.json, designs/vma_eco.json) and final netlists of both levels
    ir_drop_total: PASS VSS 1.51% (bank 0.14%, top 1.37%), limit 3%

Release bars of 1.0
~~~~~~~~~~~~~~~~~~~

``make release`` runs ``signoff run --release`` at each level. We ran the
same commands by hand from a second checkout of ``72affee`` beside the lock
folder, with ``build/`` linked to the same cache, each with its own ``--out``
and ``-j 4``, two levels at a time.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``vma_bank``
     - ``SIGNOFF PASS vma_bank: 29 passed``
   * - ``vma``
     - ``SIGNOFF PASS vma: 30 passed``
   * - ``vma_bank_eco``
     - ``SIGNOFF PASS vma_bank_eco: 30 passed``
   * - ``vma_eco``
     - ``SIGNOFF PASS vma_eco: 31 passed``

The ``record`` check of each release run compared its figures with
``runs/signoff.csv`` and passed (20 of 20 items at both tops, 19 of 19 at
both banks).

Not covered
-----------

This list holds for release 2.0.

- The die aspect stays 1.39:1 against about 2:1, listed in
  ``signoff/pending`` (runs/floorplan_study.rst).
- Release 1.0's ECO route cleared and rerouted every signal wire of the
  bank. Release 1.1 routes around the frozen wires, and 1,841 of the bank's
  9,243 nets still differ from the frozen bank's (runs/eco.rst).
- Every timing figure through the SRAM rests on its typical view and is an
  estimate.
