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
       and early tokens and their error bits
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

Results
-------

These figures are from ``signoff run`` with ``--only design,bench``,
``--only bench,mutants`` and ``--only coverage`` on the RTL of this commit.

.. list-table::
   :header-rows: 1

   * - item
     - result
     - bar
   * - runs passing
     - 11 of 11
     - all
   * - RTL simulation time, all runs
     - 0.63 s
     - 40 s
   * - mutants caught, ``vma``
     - 29 of 30, and 18 of 20 in control logic
     - 26 and 14
   * - mutants caught, ``vma_bank``
     - 28 of 30, and 18 of 20 in control logic
     - 26 and 14
   * - coverage, ``vma``
     - 99.59% of lines, 99.42% of branches
     - 90%

Survivors and known weaknesses
------------------------------

The mutants that survived are listed here with what we know of them. None was
proved to change no output, so each stays a survivor.

- ``vma_icg.sv``, the clock pin of one staging slot's gate inverted. The slot
  then loads half a cycle early. A slot is never loaded and driven on one edge,
  so we expect no effect at the ports.
- ``vma_bank_arbiter.sv``, the same-word detection stuck at 0. One shared read
  becomes two reads, one for each port. Reads have at least 14 of every 16
  cycles and a port needs at most two words in 16, so the delay does not show
  at the ports at 8 banks.
- ``vma_bank_arbiter.sv``, the round-robin turn stuck. The arbiter then gives
  one port fixed priority. The order is free at the ports, and neither port
  starves at 8 banks.
- ``vma_bank_scoreboard.sv``, one entry's pending bit set by the header of a
  neighbouring entry. A similar mutant was caught, but no test reached this
  entry with the port roles needed.

Other weaknesses:

- Case B of the protocol models needs NUM_BANKS = 6, and the bench can't
  override parameters, so it was not run. The pipeline model passes at 6 and 8
  banks.
- The barrier-order error is never set in a passing run, since a correct block
  can't set it. Its two lines are the only ones not covered.
- ``RETIRED`` and ``STATUS`` are read in mid-traffic but never at a retirement.
- Gate-level simulation has not been run yet.
