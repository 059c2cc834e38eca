Nantes-VMA verification
=======================

The top-level testbench (``vma_tb``) was written from the interface note by
engineers who did not write the RTL. It is self-checking against the reference
model in ``model/vma_ref_pkg.sv``, which holds the expected stream per eye, the
barrier release rule, the outcome of every token and the expected register
values. The bank partition is tested where it stands, through the same bench.
The sign-off tool builds it with Verilator and runs it once for each run below.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
     - review rows
   * - ``workload``
     - sustained traffic at full ingress rate with each raster buffer at exactly
       the round trip of 10 beats, measured over 4,096 cycles from each eye's
       first beat; prints the throughput figures and gives the activity for power
     - R6, R10
   * - ``idle``
     - isolated packets on an idle block; prints the latency figure
     - case C of the protocol models
   * - ``random +seed=1``, ``random +seed=2``
     - random traffic with credit stalls, one eye lagging far behind, pauses
       between header and end beat, a backlog drained at full rate, and the
       lagging eye stepping through every entry with the banks full
     - R1
   * - ``barrier``
     - up to four outstanding barriers, the stall at a packet boundary, spurious
       and early tokens and their error bits, ``STATUS`` read at the edges where
       a barrier starts and stops counting, a fifth barrier's end beat waiting
       in the skid buffer, ``RETIRED`` read at the edges around a retirement
     - R5
   * - ``core_reset``
     - a core reset alone in mid-traffic at its minimum length from a random
       start, both orders of reset release, credits sent early, and a beat
       offered in the first cycle after it
     - R2, S1
   * - ``reg_reset``
     - a register reset alone in mid-traffic at its minimum length, traffic and
       counters running on, an AXI access in the first cycle after it
     - R3
   * - ``both_reset``
     - both resets in each phase of ``clk_reg`` and in three release orders
     - R2, R3
   * - ``reg_reset_pending``
     - a register reset that falls with a read and a write response both
       waiting on low readies, once in each ``clk`` cycle of the ``clk_reg``
       period; both valids low just after the fall and after each ``clk_reg``
       edge that samples the reset, then an access on the first ready
     - none (AMBA AXI and ACE Protocol Specification, section A3.1.2)
   * - ``registers``
     - every register on all 32 bits, counters against the bench's own count
       after traffic at full rate, byte strobes, ``SLVERR``, a read and a write
       of one register in one cycle, address and data in separate cycles
     - R4
   * - ``token_timing``
     - a token in the cycle in which a barrier retires, and case A of the
       protocol models: spurious tokens in the first cycle in which they count
       must not raise the barrier-order error
     - R5
   * - ``credits``
     - both eyes holding 255 credits
     -

Ingress stall check
-------------------

Every run also checks that ``ing_ready`` stays low only for a cause that the
interface note gives (section Ingress): four barriers outstanding, or a header
whose bank has no free entry because an eye has not yet taken the packet that
held it. The waiting header is one of the last two accepted, since the skid
buffer takes up to two beats behind it. A free pulse or a retirement takes a
few cycles to reach the skid buffer, so the check fails only after 8 cycles low
without a cause. The longest such stretch in the 11 runs on the RTL is 3 cycles.
A free pulse that comes late shows here as a stall with a free entry, which the
eye links alone never show.

STATUS and RETIRED checks
-------------------------

Every read of ``STATUS`` and ``RETIRED`` in every run is compared with the
reference model. The barrier count of ``STATUS`` must match exactly, at the
edges that the interface note gives (section Barriers and tokens). The model
looks at ``ing_ready`` after every edge, so it knows when a barrier's end beat
leaves the skid buffer. It counts the barrier three edges later and drops it
two edges after the edge that samples its last token. The credit fields are
held to the read rule for events (section Registers). A credit pulse counts at
the edge that samples it, and a credit is spent at its beat's grant, six edges
before the launch, so each field may differ from the exact count by the events
of the last two edges.

``RETIRED`` must also match exactly. The model adds a retirement three edges
after the edge ``t`` that samples the barrier's last token, so a read shows it
from ``t + 4``, and a read at ``t + 3`` finds the barrier in neither register.

A read is judged in a process of its own once the bench has seen the beats
launched up to seven edges after it, so the test keeps its timing. A read that
close to a core reset is a bench error.

Before these checks, the model counted a barrier in ``STATUS`` from the
acceptance of its end beat at the port, and the bench compared ``STATUS`` only
once traffic had settled. The two counts differ while a barrier's end beat
waits in the skid buffer, and the kill run was written to read ``STATUS`` only
where they agree. ``RETIRED`` was held to the read rule for events, so a
read at ``t + 2`` or ``t + 3`` had to show the retirement, and only the
``registers`` run read it in mid-traffic. A copy of the ``barrier`` run that
read ``RETIRED`` at ``t + 2`` and ``t + 3`` failed against that rule, which
the interface note now states as an exception.

The runs that move traffic and barriers read ``STATUS`` and ``RETIRED`` in
turn, back to back, between their own steps: ``workload``, ``random``,
``barrier``, ``core_reset``, ``reg_reset``, ``both_reset`` and ``credits``,
and ``kill`` on the ECO'd levels. These reads draw no random numbers and end
on the edge at which the step would have ended, so every run moves the same
traffic as before. Because the two registers share these reads, each run reads
``STATUS`` about half as often as the bench before (``workload`` 334 reads
against 666). Against the bench of commit ``1282fd7``, run from a copy of
that commit, the run logs at ``vma`` and ``vma_eco`` match line for line
apart from the summary lines, the new step at the end of ``barrier`` and the
cycle numbers after it. The ``barrier`` run also aims reads at given edges:

- one barrier at a time on an idle block, ``STATUS`` read 2 to 6 edges after
  its end beat is accepted and 0 to 4 edges after the edge that samples both
  tokens;
- a fifth barrier behind four outstanding ones, with its end beat in the skid
  buffer, where the block reads 4 and the former model gave 5. The oldest
  barrier then retires, and ``STATUS`` is read 2 and 3 edges after its tokens
  are sampled and 6 and 7 edges after, on either side of the waiting end beat
  reaching the matcher;
- one barrier at a time on an idle block, ``RETIRED`` read 0 to 5 edges after
  the edge that samples both tokens.

The kill run holds a killed fifth barrier in the skid buffer in the same way.
Each run prints its reads, and how many fell within two edges of a change of
the barrier count or of ``RETIRED``. The figures are from ``signoff run
signoff/vma.toml --only lock,design,bench`` and ``signoff run
signoff/vma_eco.toml --only bench``. The ``vma_bank`` and ``vma_bank_eco``
runs gave the same, and so did ``vma_bank_row`` and ``vma_row``, which run the
ECO's bench, with the ECO'd figures.

.. list-table::
   :header-rows: 1

   * - run
     - reads of ``STATUS``
     - next to a barrier reaching the matcher
     - next to a retirement
     - reads of ``RETIRED``
     - next to a change of ``RETIRED``
   * - ``workload``
     - 334
     - 0
     - 0
     - 333
     - 0
   * - ``idle``
     - 1
     - 0
     - 0
     - 1
     - 0
   * - ``random +seed=1``
     - 539
     - 6
     - 4 (ECO'd: 5)
     - 538 (ECO'd: 539)
     - 5 (3)
   * - ``random +seed=2``
     - 709 (ECO'd: 694)
     - 8 (7)
     - 14 (1)
     - 709 (ECO'd: 693)
     - 8 (10)
   * - ``barrier``
     - 60
     - 6
     - 6
     - 51
     - 4
   * - ``core_reset``
     - 154
     - 15
     - 10
     - 153
     - 13
   * - ``reg_reset``
     - 41
     - 3
     - 1
     - 41
     - 2
   * - ``both_reset``
     - 35
     - 3
     - 4
     - 34
     - 1
   * - ``registers``
     - 3
     - 0
     - 0
     - 7
     - 0
   * - ``token_timing``
     - 12
     - 0
     - 0
     - 11
     - 0
   * - ``credits``
     - 62
     - 0
     - 0
     - 61
     - 0
   * - ``kill`` (ECO'd only)
     - 295
     - 9
     - 7
     - 295
     - 5

The block agrees with the interface note on every read. No run fails, so
the bench lists no miss for ``STATUS`` or ``RETIRED``.

Monitor bench
-------------

Some faults change only the traffic on a bank's SRAM port or the phase of a
clock gate, and never a port of the block. Two monitors are bound into the
design to see them:

- ``vma_sram_monitor`` on every ``fakeram_256x128``. In every cycle it checks
  that packet ``n`` is written to bank ``n mod NUM_BANKS``, slot
  ``(n / NUM_BANKS) mod 128``, with the data accepted at the ingress, that a
  header only replaces a packet both eyes have taken, and that a read fetches a
  written word that at least one eye still needs. It also logs every read for
  the test.
- ``vma_gate_monitor`` on every ``ICGx1_ASAP7_75t_R``. A gated clock that rises
  while ``clk`` is low fails the run.

Both find their cells by module name, so they attach in the RTL and in the
flattened mutant netlists, and by the same rule in gate-level netlists. The bank
index is taken from the ``g_bank[N]`` part of the instance path.

Sign-off's design check does not allow a bench that binds into the design ("the
bench reaches inside the design"), so the monitors are not in the bench above.
They build as a second bench of the same top, with ``VMA_SRAM_MONITOR`` defined,
and one run:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``sram_port``
     - eyes stopped 32 packets apart with no SRAM read since the reset, then
       released in the same cycle: the first four refill reads of every bank
       are the outer port's header, the inner port's header, the outer port's
       end beat and the inner port's end beat. Eyes stopped at the same beat and
       released together: no refill word is read twice. All monitor checks run
       throughout.

Banks 0 to 3 serve the left eye on the outer port and banks 4 to 7 the right
eye. The interface note leaves the order of two contested reads free (section
Where requests meet); the run expects the round robin to start at the outer
port after a reset, as the pipeline model does.

Sign-off takes such a bench as an ``[[extra_bench]]`` entry, which counts for
the mutant and coverage checks but not at a release. Every sign-off
configuration lists it. The monitor-bench figures below were measured before
the entry was added, from configurations written only in the build folder
that add the same entry.

Results
-------

The figures are from ``signoff run signoff/vma.toml`` with ``--only
lock,design,bench``, ``--only mutants`` and ``--only coverage``, and
``signoff run signoff/vma_bank.toml`` with ``--only lock,design,bench`` and
``--only mutants``, on the RTL and the bench of this commit. The mutant check
runs the monitor bench as its extra bench and gives the bench alone in its
notes. Only the monitor bench's simulation time is from the bench before the
``STATUS`` check. At both levels the mutant draw is the same 51
mutants as before, with the same verdicts and the same three caught only by
``sram_port``.

.. list-table::
   :header-rows: 1

   * - item
     - bench
     - with the monitor bench
     - bar
   * - design check, both levels
     - pass
     - pass
     -
   * - runs passing
     - 12 of 12
     - 12 of 12, and ``sram_port`` in the mutant check's run without a mutant
     - all
   * - RTL simulation time, all runs
     - 0.54 s at ``vma`` and 0.51 s at ``vma_bank`` in ``--only
       lock,design,bench`` (0.48 s at ``vma`` for the bench of commit
       ``1282fd7``, in ``--only bench`` on the same machine)
     - 0.69 s, before the ``STATUS`` check
     - 40 s
   * - mutants caught, ``vma``
     - 29 of 30, and 18 of 20 in control logic
     - 30 of 30, and 20 of 20 in control logic
     - 26 and 14
   * - mutants caught, ``vma_bank``
     - 29 of 30, and 18 of 20 in control logic
     - 30 of 30, and 20 of 20 in control logic
     - 26 and 14
   * - coverage, ``vma``
     - 99.60% of lines, 99.44% of branches
     - 99.60% of lines, 99.44% of branches
     - 90%

Before the stall check, the same mutant draw left ``vma_bank`` at 28 of 30.

Every new check but one (see the weaknesses) was also seen to fail on a bad
input. Each patch in ``tests/cases`` was applied to a copy of the sources (the
RTL, or the model for ``status_count_at_port.patch``), and the bench was built
from it as sign-off builds it, with ``VMA_SRAM_MONITOR`` defined for the
monitor bench. The ``status_`` and ``retired_`` patches were run on the bench
of this commit, with ``signoff run signoff/vma.toml --only bench`` in a patched
copy of the project. The first error of each run is given.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - run and first error
   * - ``bank_free_late.patch``
     - entry 22's pending bits set by the header of entry 20
     - ``random +seed=1`` and ``+seed=2``: ``ing_ready`` low for 8 cycles with a
       free entry (``workload`` still passes)
   * - ``bank_same_word.patch``
     - same-word detection removed
     - ``sram_port``: a header read again with both eyes in step
   * - ``bank_turn_reset.patch``
     - round robin starting at the inner port
     - ``sram_port``: bank 0's first read after the release for the inner port
   * - ``slot_gate_phase.patch``
     - slot 1 gates clocked on the falling edge
     - ``sram_port``: gated clock rose while ``clk`` was low
   * - ``sram_address_bit.patch``
     - SRAM address bit 1 inverted
     - ``sram_port``: beat 0 written to word 2
   * - ``sram_write_data.patch``
     - SRAM write data bit 0 inverted
     - ``sram_port``: beat 0 written with other data than accepted
   * - ``ingress_extra_entry.patch``
     - 129 free entries per bank after reset
     - ``random +seed=1`` on the monitor bench: header of packet 1025 written
       over packet 1, which the left eye has not taken
   * - ``fetch_past_writer.patch``
     - refill requested even when caught up
     - ``sram_port``: SRAM word 0 read before it was written
   * - ``read_stale_word.patch``
     - shared reads fetch the word four below the fetch pointer
     - ``sram_port``: a word read for a beat both eyes have taken
   * - ``status_count_late.patch``
     - ``STATUS[18:16]`` registered once more, one edge late
     - ``barrier``: "STATUS read 00001313 at edge 1689: 0 barriers outstanding,
       expected 1"; both ``random`` runs and the three reset runs fail too, the
       other five pass
   * - ``status_credits_late.patch``
     - the left credit field of ``STATUS`` registered once more, one edge late
     - ``workload``: "STATUS read 00000201 at edge 23: 1 left credits held,
       expected 2 to 4"; 7 of 11 runs fail, ``idle``, ``registers``,
       ``token_timing`` and ``credits`` pass
   * - ``status_count_at_port.patch``
     - the former model: a barrier counted from the acceptance of its end beat
       at the port until the edge that samples its last token
     - ``barrier``: "STATUS read 00001414 at edge 495: 0 barriers outstanding,
       expected 1", and later "4 barriers outstanding, expected 5" with the
       fifth end beat in the skid buffer; both ``random`` runs and the three
       reset runs fail too, the other five pass
   * - ``retired_count_late.patch``
     - ``RETIRED`` registered once more, so a retirement shows from ``t + 5``
     - ``barrier``: "RETIRED read 38 at edge 3417, expected 39", the read
       aimed at ``t + 4``; both ``random`` runs and ``core_reset`` fail too,
       the other seven pass
   * - ``reg_valids_registered.patch``
     - ``axi_bvalid`` and ``axi_rvalid`` straight from their registers, without
       the gating by ``reg_rst_n``
     - ``reg_reset_pending``: "AXI response valid high (b 1, r 1) just after
       reg_rst_n fell", and again after each of the next three ``clk_reg``
       edges; every other run passes
   * - ``retired_count_early.patch``
     - the counter takes the retirement from the matcher's combinational
       retire term, so it shows from ``t + 3``
     - ``barrier``: "RETIRED read 38 at edge 3311, expected 37", the read
       aimed at ``t + 3``; ``random +seed=2``, ``core_reset`` and
       ``reg_reset`` fail too, the other seven pass

Late kill
---------

The ECO's bench is the patch ``eco/tb.patch``, which ``make eco-src`` applies
to a copy of the bench with the RTL patch. The geometry model kills end beats
at random (30% in ``workload`` and both ``random`` runs) and drives a 1 on
some headers and between beats, which the block must ignore. The reference
model stores the kill with each accepted end beat, and the scoreboard checks
``eyl_rsvd`` and ``eyr_rsvd`` on every beat and every idle cycle of both eyes,
and during a core reset from its 7th edge to the 4th edge after it ends.

The sign-off tool takes at most twelve runs, so the ECO's list replaces
``idle`` with ``kill``, which runs the idle test first and keeps its latency
figure. ``kill`` then runs, in order:

- 24 packets killed after the header has reached both links, with the exact
  latency checked on every beat;
- each eye in turn stopped until all 1,024 entries are taken, with half the
  packets killed;
- long pauses inside packets, credit stalls and a register reset;
- kills before and after barriers, on barriers' end beats with the tokens
  returned, both eyes held at a killed barrier, and four killed barriers
  outstanding with a fifth waiting at ingress, its killed end beat in the skid
  buffer while ``STATUS`` is read;
- core resets with a killed end beat held back (the header on both links, and
  on the left link only), resets 0 to 12 cycles after a killed end beat was
  accepted, and a reset with the banks full of kills, each followed by
  traffic.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - run
   * - ECO bench, ``vma_eco`` and ``vma_bank_eco``
     - 12 of 12 runs pass at both levels, and ``sram_port`` in the mutant
       check's run without a mutant; 1,809 kills reached both eyes in
       ``kill``; ``workload`` 1000 beats per kcycle on each eye and latency
       10 cycles
     - ``signoff run signoff/vma_eco.toml --only bench`` and the same for
       ``signoff/vma_bank_eco.toml``, after ``make eco-src``, and the runs
       below
   * - ECO bench on the frozen RTL
     - ``workload``, ``kill`` and both ``random`` runs fail, the first at
       "cycle 34: left eye: beat 1 reserved bit 0 on the end beat of a killed
       packet"; the other 7 runs pass
     - the ECO's bench with the frozen ``rtl/``, ``signoff run
       tests/cases/vma_frozen_kill.toml --only bench``
   * - coverage, ``vma_eco``
     - 99.6% of lines (498 of 500), 99.44% of branches (179 of 180); the
       misses are the barrier-order error's lines
     - ``signoff run signoff/vma_eco.toml --only coverage``
   * - mutants, ``vma_bank_eco``
     - 30 of 30 and 20 of 20 in control logic with the monitor bench, 29 of 30
       and 18 of 20 by the bench alone, the same mutants and verdicts as the
       recorded sign-off run
     - ``signoff run signoff/vma_bank_eco.toml --only mutants``
   * - mutants, ``vma_bank_eco``, other seeds
     - 28 of 30 (18 of 20 in control logic), 30 of 30 (16 of 20) and 29 of 30
       (16 of 20) at three seeds; every mutant drawn in the kill logic was
       caught
     - ``--only mutants``, on an earlier revision of the patch

Gate-level simulation
---------------------

Sign-off's gate-level check runs the design's bench on the synthesized netlist
and on the final netlist of the level under test, which it writes from that
level's routed database. Each run starts three times from random states and
once from all ones. The cells take their Liberty functions with no delay, the
SRAM is the bench's model of ``fakeram_256x128``, and ``scan_en`` is held at 0.
Only the level under test is a netlist. At a bank level the top around the
eight bank netlists is RTL, and at a top level the eight banks are RTL under
the top's netlist.

.. list-table::
   :header-rows: 1

   * - bench and runs
     - RTL
     - synthesized netlist
     - final netlist
     - runs
   * - the bench, 12 runs, at ``vma_bank``
     - pass
     - the bank's netlist, 12 of 12
     - the routed bank, 12 of 12
     - ``signoff run signoff/vma_bank.toml``
   * - the bench at ``vma``
     - pass
     - the top's netlist with RTL banks, 12 of 12
     - the routed top with RTL banks, 12 of 12
     - the same for ``signoff/vma.toml``
   * - the ECO's bench, 12 runs with ``kill`` for ``idle``, at
       ``vma_bank_eco``
     - pass
     - the patched bank's own synthesis, from which the ECO takes its cells,
       12 of 12
     - the ECO'd routed bank, 12 of 12
     - ``signoff run signoff/vma_bank_eco.toml``
   * - the ECO's bench at ``vma_eco``
     - pass
     - the frozen top's netlist, which the ECO leaves as it is, with RTL of
       the patched bank, 12 of 12
     - the ECO'd routed top with RTL of the patched bank, 12 of 12
     - the same for ``signoff/vma_eco.toml``
   * - the monitor bench, ``sram_port``
     - pass
     - not run
     - not run
     - the mutant check at ``vma``, ``vma_bank`` and ``vma_bank_eco``, in its
       run without a mutant

All of these ran in the sign-off runs of the register reset change
(runs/register_reset.rst), with 24 of 24 gate-level items at each level.

Not run at gate level:

- any run with delays, so timing rests on static timing analysis alone;
- the top's netlist with the banks' netlists inside it, since each level ran
  with the other as RTL;
- scan shift, since every run holds ``scan_en`` at 0;
- the monitor bench.

Survivors and known weaknesses
------------------------------

One former survivor is now caught by the bench itself:

- ``vma_bank_scoreboard.sv``, entry 22's pending bits set by the header of entry
  20 (``vma_bank`` draw). When the inner port lags with the bank full, the
  header of entry 20 sets the bits while entry 22 still holds its old packet,
  the inner port's end beat then frees nothing, and the free comes only when the
  outer port drives the new entry 22. The ingress stall check catches it in
  ``random +seed=1`` and ``random +seed=2``.

The mutants below survive the bench. The monitor bench catches each of them,
and none changes a port of the block, as shown after the list, so for the bench
alone they stay listed as equivalent at the ports.

- ``vma_bank_arbiter.sv``, the same-word detection stuck at 0 (``vma`` draw in
  bank 7, ``vma_bank`` draw). One shared read becomes a read for each port.
  ``sram_port`` sees a word read twice with the eyes in step.
- ``vma_bank_arbiter.sv``, the round-robin turn held at the inner port: its
  reset value 1 (``vma`` draw in bank 5), and in the ``vma_bank`` draw its set
  term stuck at 1 and its clear term never taken. ``sram_port`` sees the inner
  port win a contest that belongs to the outer port.
- ``vma_icg.sv``, the clock pin of a staging slot's gate inverted (``vma`` draw,
  bank 5, inner port, slot 1). The slot loads on the falling edge of the cycle
  in which it is enabled, half a cycle early. The clock-gate monitor fails
  ``sram_port``.

Arbiter mutants at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's outputs depend on the arbiter only through the word that a grant finds
in the staging. ``po_valid``, ``po_end`` and ``fr_valid`` follow the grants and
the end-beat drives, and ``po_data`` is the staged word. A mutant that only
reorders or repeats refill reads therefore changes no output as long as every
grant still finds its beat staged.

We checked this with a copy of the pipeline model (Protocol models, section
Pipeline model) in which the arbiter's choice is free. The clock rule takes one
more choice of 0 to 2: with two requests for different words, 0 and 1 name the
port served and 2 keeps the round robin, and with two requests for the same word
only 2 gives the shared read, while 0 and 1 serve that port alone. This covers
every arbiter mutant above, whatever turn it keeps. Rumur explored 671,016
states with no error and every cover hit, so no grant finds its beat missing or
wrong and no slot is overwritten before it is driven. The model's NUM_BANKS of 4
also covers 6 to 8.

Slot gate mutant at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot's inputs (``slot_next`` and ``slot_load``) come from registers on the
rising edge of ``clk`` and from the SRAM output, which also changes only on
that edge. Loading at the falling edge therefore stores the word that the
rising edge would have stored, half a cycle sooner. The slot is read only into
``out_data``, at a rising edge of ``clk`` with a grant. A slot loads word ``w``
only if the port had room when it reserved ``w``, so the slot held no undriven
word, and the grant at that edge drives this slot only if it is for ``w``
itself, before ``w`` is staged. The interface note forbids that (section Bank
partition: a grant is held by the top until the granted beat is staged), the
assertion ``a_granted_beat_staged`` checks it in every run, and the pipeline
model shows that the block's grant rule keeps it. So no rising edge reads the
slot in the half cycle in which it differs. Scan shift is outside this proof,
since the bench holds ``scan_en`` at 0.

Other weaknesses:

- The credit fields of ``STATUS`` are judged within the read rule's two
  edges, not at an exact edge. One edge of delay in a field is caught only
  where a pulse or a grant falls at the edge in question.
- ``RETIRED`` is aimed at the edges around a retirement only on an idle
  block. In traffic, the reads next to a retirement are those that the
  back-to-back reads happen to place there, 0 to 13 in a run (table above).
- In the derivative's draw (``vma_row``), the bench leaves a survivor in the
  late kill's store: ``wr_end_q`` stuck at 1 in ``wr_valid_q && wr_end_q``
  (``vma_bank.sv``, line 141 of the patched copy), which also writes the kill
  bit of a header. We read it as an equivalent mutant. The bit is read only
  while the slot's end beat is driven, the end beat's own write always comes
  before its grant, and a slot is written again only after both ports have
  driven its end beat. A header's bit is therefore always overwritten before
  it can be read, and no test can tell the two apart. This is reasoning on the
  RTL, and no proof was run.
- The kill run checks the flag at the ports. A refill read landing in the
  cycle of a killed end beat's write, and a bypass of a killed end beat, occur
  in the random traffic but are not aimed at.

- The monitor bench counts in sign-off's mutant and coverage checks but not
  at a release, where the arbiter and clock-gate mutants count as survivors.
- The monitor bench was not run at gate level, and no run was made with
  delays or with both levels' netlists together (section Gate-level
  simulation).
- The stall check accepts a stall whenever either of the last two headers
  waits for a free entry, which is looser than the skid buffer's real state.
- The read order that ``sram_port`` expects holds only for the eye positions it
  sets up. The run checks those positions first and fails with a "bench:" error
  if they drift.
- The monitor's check that a written beat lies between the beats both eyes have
  taken and the beats accepted was not seen to fail on a bad input.
- Case B of the protocol models needs NUM_BANKS = 6, and the bench can't
  override parameters, so it was not run. The pipeline model passes at 6 and 8
  banks.
- The barrier-order error is never set in a passing run, since a correct block
  can't set it. Its two lines are the only ones not covered.
