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

This list holds for release 1.1.

- The die aspect stays 1.39:1 against about 2:1, listed in
  ``signoff/pending`` (runs/floorplan_study.rst).
- Release 1.0's ECO route cleared and rerouted every signal wire of the
  bank. Release 1.1 routes around the frozen wires, and 1,841 of the bank's
  9,243 nets still differ from the frozen bank's (runs/eco.rst).
- Every timing figure through the SRAM rests on its typical view and is an
  estimate.
