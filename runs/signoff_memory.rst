Memory of make signoff
======================

With its steps side by side (``493ebac``), ``make signoff`` routed the
released top and the derivative top at the same time, beside the bank ECO's
route. A run of it on a machine with 8 cores, 23 GB and no swap failed,
because the kernel ended the released top's detailed route at 11.7 GB
resident, and later the derivative's routed repair, for lack of memory.
Each top route needs about 16 GB (below), so two together need more than
30 GB.

We changed the step order in two rounds, each with a run. The layouts do
not depend on the order, and every sign-off figure below equals that of
release 2.0 (runs/release.rst).

How memory was measured
-----------------------

Each run was started in a memory control group of its own, so that every
process of the target counted. A sampler read the group's resident memory
(``total_rss`` in ``memory.stat``, page cache left out) and the three
largest processes every 10 s. A peak between two samples is not seen, so
the figures are at most 10 s apart in time. The router's own lines give the
peak of each detailed route.

First round: one top route at a time
------------------------------------

Commit ``7ce7529`` routes the tops one after the other: the derivative top's
routes wait for the released top, and the ECO'd top's late kill for the
derivative. The derivative's placement and trees (``make row-top-cts``)
still run beside the released top. We ran ``make signoff`` on a clean clone
of that commit beside the lock folder, with ``build/`` linked to an empty
cache folder and the default thread counts, on a machine with 15 cores and
47 GB. It exited 0 after 203 minutes (06:29 to 09:52 UTC)::

    SIGNOFF PASS vma_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vma_bank_row: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS vma_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vma: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vma_row: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS vma_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every step passed

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded
figure (slack, area, wire length and power among them) equals the one
recorded before. Our own checks gave 6 passed, 1 open (``floorplan_figures``, the die
aspect) and 1 not applicable on the released and the ECO'd pair, and 8 of 8
on the derivative, as in release 2.0.

The top routes no longer met, but each top's sign-off run now ran beside the
next top's route, and the group peaked at 24.3 GB:

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - running
     - group peak
   * - 06:45 to 08:05
     - released top to GDS, beside the bank ECO and the banks' sign-off runs
     - 18.9 GB at 07:26 (``detail_route_top.tcl`` 15.5 GB, the bank ECO's
       sign-off run 2.5 GB)
   * - 08:05 to 09:08
     - derivative top's routes, beside the released top's sign-off run
     - 21.9 GB at 08:27 (``detail_route_top.tcl`` 14.8 GB, sign-off run
       5.0 GB and its DRC)
   * - 09:08 to 09:25
     - ECO'd top's late kill, beside the derivative's sign-off run
     - 24.3 GB at 09:12 (``kill_top.tcl`` 14.5 GB, sign-off run 4.6 GB, its
       routing check 3.7 GB)
   * - 09:25 to 09:52
     - ECO'd top's sign-off run, our checks and the hand-off views
     - 20.9 GB at 09:26

Each top route stage peaked near 16 GB by its own report:

.. list-table::
   :header-rows: 1

   * - stage
     - router's peak
   * - ``vma`` detailed route, routed repair, final stage
     - 15,595 MB, 15,961 MB, 15,851 MB
   * - ``vma_row`` detailed route, routed repair
     - 16,173 MB, 16,712 MB
   * - ``vma_eco`` late kill
     - 15,755 MB
   * - ``vma_bank_eco`` ECO route
     - 5,949 MB

A top's sign-off run reached 8.1 GB in its own process, with up to 5.4 GB
more in the routing check's tile sessions. A top route beside a top
sign-off run therefore needs more than 23 GB.

Second round: sign-off runs after the routes
--------------------------------------------

Commit ``05261c4`` keeps the tops' sign-off runs away from the tops'
routes. The three sign-off runs start once the ECO'd top is laid out, one
at a time (``vma``, ``vma_row``, ``vma_eco``). Our checks on a pair run
beside the next sign-off run, and the hand-off views beside the first.

Before the next route-to-GDS run, the phases up to the last top route are
those of the first round without the sign-off runs beside them. The largest
group peak in those phases was 18.9 GB, during the released top's route,
and the later top routes now run alone. That figure rests on the first
round's samples. A clean ``make signoff`` at ``05261c4`` has not been run.

We checked the new order with ``make signoff`` at ``05261c4`` in the same
clone, where every layout stage was up to date, so that only the sign-off
runs, our checks and the hand-off views ran:

It exited 0 after 87 minutes (10:17 to 11:44 UTC), with SIGNOFF PASS at all
six levels and the same counts as above. The group peaked at 18.6 GB at 11:14:12 
UTC. The three tops' sign-off runs ran from 10:31 to 11:34, one at a time.
