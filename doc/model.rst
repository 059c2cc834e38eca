Protocol models
===============

We check the ordering and replay rules of Nantes-VMA with two Murphi models,
run by Rumur. The message model (``model/vma_messages.m``) has every unit of
the block exchanging messages, and a message that its receiver does not expect
stops the run with an error. The pipeline model (``model/vma_bank_pipeline.m``)
follows one bank cycle by cycle with its tables, its stalls and its bypasses.
``make model`` builds and runs both outside CI. It needs the Debian package
``rumur``, generates each verifier for 4 threads, compiles it with
``cc -O2 -mcx16``, and fails on any error, deadlock, cover that is never hit,
crash or a run past 300 s per model. Logs are written to ``build/model/``.

Message model
-------------

The model contains ingress, the write bus, the banks, both egress sequencers,
the barrier matcher and both raster cores. Ingress picks the type of every
packet at random, so the stream mixes primitives and barriers. Raster cores hand
over their buffer, consume beats and return credits and tokens at any time. Each
raster core can also send one spurious token at any point of a run, which covers
both cases of finding R5 of the design review: a token long before the barrier,
and a token sent on the barrier's header while its end beat waits.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - model
     - block
   * - banks
     - 2
     - ``NUM_BANKS``, 6 to 8
   * - entries per bank
     - 2
     - 128
   * - raster buffer (credits)
     - 2
     - up to 255
   * - outstanding barriers
     - 2
     - 4 (the specification's limit)
   * - epoch count
     - modulo 4
     - modulo 8
   * - packet number, beat position
     - modulo 8, modulo 16
     - modulo 2\ :sup:`16` (position)
   * - write bus depth
     - 2 beats
     - fixed pipeline

Two barriers are enough to exercise the rule that a token counts for the oldest
barrier still without it, and modulo 4 still tells every pair of epochs that
can meet apart. Packet numbers run modulo 8, twice the packets in flight, so an
entry's old packet can't be mistaken for its new one.

A beat carries its packet number, end flag, barrier flag and epoch instead of
its payload. The write bus, the grant queue of each eye and the released epoch
of each bank are queues. Every other message (accept notices, credits, tokens,
free pulses and returned beats) is delivered in the step that sends it. A delay
of one of those only postpones the rule that it enables, and interleaving
already covers that delay. Grants and returned beats have a fixed latency, so
one queue per eye holds them in grant order. The two eyes are a symmetric
scalarset.

The receiving rules raise these errors:

- the bank gets a header for an entry that still has a pending eye, or an end
  beat without its header (ownership);
- a grant finds its word not written, the entry not pending for that eye, or
  another word at the drive pointer (ownership, data);
- a driven entry's epoch differs from the bank's released epoch (barrier-order
  error);
- a raster core receives a beat out of stream order, with a full buffer, or with
  an epoch ahead of the retired barrier count (data, order, credits);
- a credit arrives at a full counter, or a grant is queued without a credit.

The invariants are that credits are conserved per eye, free entries are
conserved per bank, and a token error is only set on an eye that has sent its
spurious token. Rumur's deadlock detection is on. Six covers show that the
collisions are reached: ingress waiting for a free entry, both barriers
outstanding, an eye with credits waiting at the barrier limit, a grant waiting
for its write, a dropped token, and the limit held while the released epoch
travels.

Pipeline model
--------------

One rule is one rising edge of ``clk``. The top's inputs at that edge (a write,
a grant on each port) are chosen at random within the rules below, and the
bank's registers are updated from the values of the cycle before. The model
contains the write pointer, the scoreboard's two pending bits per entry, the
SRAM with its two-cycle read (address in cycle t, captured at t + 1, data in the
staging at t + 2), write priority on the single SRAM port, the read arbiter, two
stagings of two slots each (slot = word LSB), the bypass, drive on grant and the
free pulse. Every SRAM word holds its own word count, so a staged word can be
compared with the granted word.

- The arbiter never reads past the last written word. When both ports want the
  same word one read fills both stagings, otherwise a round-robin pointer
  alternates between them, and it moves after every read that serves one port.
- A port bypasses the write in the pin register when it has caught up
  (``fptr == wptr``) and has room (``fptr - dptr < 2``). Room is taken from this
  cycle's registers, so a slot drained by a drive in the same edge does not
  count. The bypass also happens in the edge in which a refill lands, and the
  two words go to different slots.
- The top writes at most two beats in any ``2 x NUM_BANKS`` cycles. A grant
  reaches the pin register at least one cycle after its beat's write did, in
  order per port, and the next header grant after an end-beat grant comes at
  least ``2 x NUM_BANKS - 1`` cycles later. Between a header and its end beat
  both writes and grants may pause for any time, which is the case of finding
  R1 of the design review.
- Ingress writes a header only into a free entry. It sees ``fr_valid`` one cycle
  after it is high, which is sooner than the real path.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - model
     - block
   * - ``NUM_BANKS`` (spacing of writes and grants only)
     - 4
     - 6 to 8
   * - entries
     - 3
     - 128
   * - SRAM words
     - 6
     - 256
   * - pointers
     - modulo 12
     - modulo 256

A larger ``NUM_BANKS`` only spaces the top's writes and grants further apart,
so every trace of the block at 6 to 8 banks is also a trace of the model at 4.
Three entries are needed, because with two the other port can't compete for
enough reads to show the refill hazard below.

The checks are that every grant finds its beat staged and that the staged word
is the granted word, that no staging slot is overwritten before it is driven,
that no header is written to an entry with a pending port, that reads and
writes never share the SRAM port, and that no two entries finish in one cycle.
The invariants keep exactly one free pulse per entry (free entries, held
entries, pulses on their way and a header in the pin register add up to the
entry count) and keep each fetch pointer between the drive pointer and the
write pointer. A liveness property requires that every state can reach a bank
with all entries free, and five covers show that the R1 situation, a header
refill while its end beat waits, a bypass in the edge of a landing refill, and
a shared read are all reached.

The epoch column of the scoreboard is left out. It is written with the header
and compared at the drive, with no stall or bypass of its own, and the message
model checks the compare.

Results
-------

Both models were run with ``make model`` on 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``vma_messages``
     - 21,587,497
     - 124,328,049
     - 141 s
     - no error, every cover hit
   * - ``vma_bank_pipeline``
     - 629,414
     - 1,558,150
     - 21 s
     - no error, every cover hit, liveness proved

The pipeline model was also run by hand at other sizes. A failing run stops at
its first error, so its state count is the part explored up to then.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - entries
     - states
     - time
     - result
   * - 2
     - 2
     - 7,238
     - < 1 s
     - grant finds its beat not staged
   * - 3
     - 2
     - 51,265
     - 1 s
     - no error
   * - 3
     - 3
     - 46,535
     - < 1 s
     - grant finds its beat not staged
   * - 4
     - 4
     - 1,827,064
     - 81 s
     - no error
   * - 6
     - 3
     - 2,322,373
     - 75 s
     - no error
   * - 8
     - 2
     - 1,375,822
     - 34 s
     - no error

Every check was seen to fail once. We ran each model with one rule broken and
recorded the first error.

.. list-table::
   :header-rows: 1

   * - model
     - rule broken
     - first error
   * - messages
     - released epoch delivered ahead of queued grants
     - barrier-order error
   * - messages
     - token counted before the end beat is granted
     - barrier-order error
   * - messages
     - grant delivered while its write is on the bus
     - grant before its beat is staged
   * - messages
     - limit moves at the retirement
     - barrier-order error
   * - messages
     - entry freed after the first eye
     - grant before its beat is staged
   * - messages
     - grant spends no credit
     - credits are conserved
   * - messages
     - drive from the wrong entry
     - grant before its beat is staged
   * - pipeline
     - no bypass in the edge in which a refill lands
     - grant finds its beat not staged
   * - pipeline
     - bypass without room
     - staging slot overwritten before it was driven
   * - pipeline
     - read past the last written word
     - read of an unwritten SRAM word
   * - pipeline
     - read issued in a write cycle
     - read and write on the single SRAM port
   * - pipeline
     - one free pulse per port
     - one free per entry

Counterexamples
---------------

Each case below is also a testbench case.

Released epoch against queued grants (message model). The specification lets a
token count as soon as the eye has been granted the barrier's end beat, which
can be before the bank drives it.

#. A barrier packet is accepted into bank 0. Both eyes hold two credits and
   grant its header and end beat.
#. Before bank 0 drives either beat, each raster core sends a spurious token.
   Both count, because both end beats are granted.
#. The barrier retires and the released epoch reaches bank 0.
#. Bank 0 drives the barrier's header, whose epoch is now behind the released
   epoch, and sets the barrier-order error.

The model therefore delivers a released epoch to a bank only after every grant
issued before the retirement has been served there. The plan meets this with
no cycle to spare. A grant in the grant register at edge g is driven and
checked at g + 3, while a token counted on that grant retires the barrier at
g + 2 at the earliest, and the new epoch reaches the bank's pin register at
g + 4, after the beat has been checked.
These counts come from the planned pipeline. The testbench's ``token_timing``
run sends both spurious tokens in the first cycle in which they count, with the
barrier's beats still on their way to the bank. It checks that the
barrier-order error stays low and that the real tokens that follow are dropped
and set both token errors.

Refill after a lost bypass (pipeline model, ``NUM_BANKS`` = 3, three entries).
The cycles count pin-register cycles of the bank.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 1, 2
     - Header word 0 and end beat word 1 are written and bypassed into both
       stagings.
   * - 2, 6
     - Outer grants for words 0 and 1.
   * - 7, 10
     - Header word 2 and end beat word 3 are written. The outer port bypasses
       both. The inner port still holds words 0 and 1, so it takes neither.
   * - 12, 13
     - Inner grants for words 0 and 1.
   * - 13
     - Header word 4 is written. The outer port drains word 2 in the same edge
       but counts no room, so it takes no bypass either.
   * - 14
     - The outer port wants word 4 and the inner port word 2. The outer port
       wins the round robin.
   * - 15
     - The inner port reads word 2, which lands at edge 17.
   * - 16
     - End beat word 5 is written and holds the SRAM.
   * - 17
     - The outer port wants word 5 and wins again.
   * - 18
     - Inner grant for word 2, five cycles after its end-beat grant (the
       earliest at three banks). Word 2 is staged. The inner port reads word 3.
   * - 19
     - Inner grant for word 3. Word 3 lands only at edge 20, so the grant finds
       nothing staged.

With two banks and two entries the same mechanism fails within nine cycles.
At four banks and more the refill always finishes in time, so the
specification's 6 to 8 banks have a margin of at least two banks. The testbench
should run at ``NUM_BANKS`` = 6 with both eyes lagging, writes at the maximum
rate and the lagging eye's grants at the minimum spacing after each end beat.

Write against grant (message model). With the grant delivered as soon as it is
sent, a caught-up eye's grant reaches the bank before the beat's write (47
states). The block relies on the rule A + G >= W + 1 here, so the message model
delivers a grant only after its write has left the bus, and the pipeline model
checks the rule cycle by cycle. The testbench case is the latency run on an idle
block, with the grant at its earliest cycle.

Decisions
---------

- The matcher holds a barrier from the step that accepts its header, before any
  accept notice behind it can reach a sequencer. We did not run the opposite
  order as a counterexample.
- The limit stays at a retired barrier until every bank has taken the new
  released epoch.
- A spurious token that arrives after the end-beat grant counts, and the real
  token that follows is then matched against the next barrier or dropped. The
  model checks that the stream stays correct in that case. It does not require
  the epochs of the barrier-order check to stay in step with the raster core's
  own tokens.
- Each raster core sends at most one spurious token per run, to bound the
  states.
- The bypass room is counted from this cycle's registers, as planned. Counting
  the slot that a grant drains in the same edge would let the ports of the
  refill case above take the bypass, but it is not needed at 6 to 8 banks.

What the models leave out
-------------------------

- Resets, ``eyl_link_ready``, the AXI registers, the counters, the reserved bits
  and the payload.
- The message model's liveness check. We tried "both eyes can drain", and the
  proof pass after the 42.7 million states of the version without symmetry
  reduction settled about 700 states a second, so it was dropped. Deadlock detection remains.
- The delays of accept notices, credits, tokens, free pulses and returned beats
  as separate steps. A version with all of these as queues had passed 53
  million states after 386 s without finishing, and one with only the returned
  beats as a queue had passed 69 million states after 392 s.
- Bank sizes beyond those above. 128 entries, 255 credits and four outstanding
  barriers were not run.
- The epoch column of the scoreboard in the pipeline model.

What the specification should state
-----------------------------------

- The released epoch must reach a bank's pin register only after every grant
  issued before the retirement has driven its beat there, or a token must count
  only after the end beat is driven.
- The matcher must hold a barrier before the accept notice of the beat after
  its end beat reaches either sequencer.
- A spurious token that arrives after the end-beat grant is counted, and the
  real token then belongs to the next barrier or raises a token error.
- The bypass condition, and that a slot drained in the same edge does not count
  as room.
- The spacing of grants to one bank and port (the next header grant at least
  ``2 x NUM_BANKS - 1`` cycles after an end-beat grant), and that the refill
  needs ``NUM_BANKS`` of at least 4.
