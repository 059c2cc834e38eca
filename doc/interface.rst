Nantes-VMA interface
====================

Nantes-VMA takes each primitive once from the geometry engine and delivers it,
in order, to the raster cores of both eyes. This note gives what is seen at the
ports of the top level ``vma`` and of the bank partition ``vma_bank``, and at the
AXI4-Lite registers. Cycle numbers count rising edges of ``clk``.

Packets
-------

Every packet is two 128-bit beats: a header, then the end beat. Stream position
``p`` counts accepted beats from zero after a core reset, so packet ``n`` holds
beats ``2n`` and ``2n + 1``.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - type
     - ``4'h1`` marks a barrier, every other value a primitive
   * - 127:4
     - payload
     - carried unchanged

The end beat is payload only. Barriers are stored and delivered like primitives.
Packet ``n`` is steered to bank ``n mod NUM_BANKS`` at slot
``(n / NUM_BANKS) mod 128``, and its header and end beat are SRAM words ``2s``
and ``2s + 1`` of that bank.

A packet's epoch is the number of barriers ahead of it in the stream, modulo 8.
A barrier belongs to the epoch before itself.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two outside the block, rising with every
       second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``ing_valid``, ``ing_ready``
     - in, out
     - 1
     - ``clk``
     - ingress handshake
   * - ``ing_data``
     - in
     - 128
     - ``clk``
     - ingress beat
   * - ``ing_rsvd``
     - in
     - 1
     - ``clk``
     - late kill, high on the end beat of a primitive to be dropped, low on
       headers
   * - ``eyl_valid``
     - out
     - 1
     - ``clk``
     - left-eye beat present
   * - ``eyl_last``
     - out
     - 1
     - ``clk``
     - the beat is an end beat
   * - ``eyl_data``
     - out
     - 128
     - ``clk``
     - left-eye beat
   * - ``eyl_rsvd``
     - out
     - 1
     - ``clk``
     - late kill, high with ``eyl_last`` on the end beat of a killed packet
   * - ``eyl_link_ready``
     - out
     - 1
     - ``clk``
     - the left sequencer counts credits and tokens
   * - ``eyl_credit``
     - in
     - 1
     - ``clk``
     - one beat of credit per cycle high
   * - ``eyl_bar``
     - in
     - 1
     - ``clk``
     - one barrier token per cycle high
   * - ``eyr_*``
     - 
     - 
     - ``clk``
     - right eye, as for the left
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - 
     - 
     - ``clk_reg``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - 
     - 
     - ``clk_reg``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - 
     - 
     - ``clk_reg``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - 
     - 
     - ``clk_reg``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - 
     - 
     - ``clk_reg``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``NUM_BANKS``
     - 
     - scan chains, one through each bank

Every input is sampled on the rising edge of its clock, and every output comes
from a register, with ``axi_bvalid`` and ``axi_rvalid`` also gated by
``reg_rst_n`` (section Registers). ``scan_out`` reads 0 in the RTL, since the
chains are stitched in layout. Chain k enters bank k straight from ``scan_in[k]``, so that the bank's
scan input is wired as in the RTL, and leaves the bank through about 360 of the
top's flops to ``scan_out[k]``.

Ingress
-------

A beat is accepted in every cycle in which ``ing_valid`` and ``ing_ready`` are
both high. Once ``ing_valid`` is raised it must stay high, with ``ing_data`` and
``ing_rsvd`` unchanged, until the beat is accepted. Beats alternate header and
end beat, starting with a header after every core reset, and the geometry engine
may pause for any number of cycles between any two beats, also inside a packet.

``ing_ready`` comes from a register. It falls within 6 cycles after ``rst_n``
falls at the port, so it is low when a core reset of the minimum length ends,
and it rises between 5 and 8 cycles after ``rst_n`` rises. It falls when the skid buffer holds a
beat that could not move on, which happens in two cases:

- the next header's bank has no free entry, because the packet that held it 128
  packets of that bank earlier (128 x NUM_BANKS packets of the stream) has not
  yet been launched on both links;
- four barriers are outstanding and the next beat is a header. Ingress therefore
  always accepts a barrier's end beat.

In either case the skid buffer may still take up to two more beats, which wait
there until the stall ends. ``ing_ready`` rises again at the edge after the one
that launches that packet's end beat on the later link, and at edge ``t + 3``
for four barriers, where ``t`` is the edge that samples the token that retires
the oldest.

For this stall, a barrier counts from the acceptance of its header until it
retires. ``STATUS`` counts it over a shorter span (section Barriers and tokens).

Eye links
---------

The left eye's link is described; the right eye's is the same with ``eyr_``.

In every cycle with ``eyl_valid`` high the block drives one beat on
``eyl_data``, with ``eyl_last`` high on end beats. Beats come in stream order,
each exactly once, with no gaps in the stream. ``eyl_valid`` is low from the
sixth edge after ``rst_n`` falls at the port until the first beat after the
reset, and ``eyl_data``, ``eyl_last`` and ``eyl_rsvd`` are zero whenever
``eyl_valid`` is low. The raster core can't stall the link. It hands the block
one credit for each beat of buffer space.

- After a core reset the block holds zero credits and ``eyl_link_ready`` is low.
  ``eyl_link_ready`` falls within 6 cycles after ``rst_n`` falls at the port,
  rises within 8 cycles after ``rst_n`` rises and stays high until the next core
  reset.
- Pulses on ``eyl_credit`` and ``eyl_bar`` are ignored while ``eyl_link_ready``
  is low. The raster core starts handing over its buffer, one credit per cycle
  high on ``eyl_credit``, only after it has seen ``eyl_link_ready`` high. So the
  order in which the two resets are released does not matter.
- The block spends one credit on each beat and never sends a beat without one.
  It can hold at most 255 credits, so a raster core's buffer is at most 255 beats.
- A beat is sent when it has been accepted, lies within the barrier limit and a
  credit is held. With credits to spare this is one beat per cycle.

Latency
~~~~~~~

On an idle block holding credits, a header accepted at edge 0 is on
``eyl_data`` and ``eyr_data`` after edge 10, so the latency is 10 cycles against
the specification's limit of 12. While credits last and no barrier holds the
eye back, every beat follows ten cycles after its own acceptance. A beat that
waited in the skid buffer during a stall follows ten cycles after the edge at
which ``ing_ready`` rises again, and the header that waited there follows nine.

Credit round trip
~~~~~~~~~~~~~~~~~

Our part of the credit loop is 9 cycles: 6 from the grant that spends a credit
to the beat on ``eyl_data``, and 3 from a pulse on ``eyl_credit`` to the next
grant that it pays for (pin register, credit counter, grant register). A raster
core that raises ``eyl_credit`` ``k`` cycles after the cycle in which a beat was
on ``eyl_data`` closes the loop in ``9 + k`` cycles, and needs a buffer of at
least ``9 + k`` beats for one beat per cycle. Bridge registers add to ``k``. A
raster core that answers from a register in the next cycle has ``k = 1`` and
needs 10 beats.

Barriers and tokens
~~~~~~~~~~~~~~~~~~~

No beat of a packet behind a barrier reaches either eye before both eyes have
returned that barrier's token. An eye's raster core returns a token, one cycle
high on ``eyl_bar``, after it has received the barrier's end beat.

- A token counts for the oldest outstanding barrier that does not yet hold that
  eye's token, and only if the block has already granted that eye the barrier's
  end beat. Any other token is dropped and sets that eye's token error.
- A beat's grant is registered six edges before the edge that launches it on the
  link, so on an idle block holding credits the grant of a beat accepted at edge
  ``a`` is registered at edge ``a + 4``. A token sampled at the port on the grant
  edge or later counts.
- A barrier retires in the cycle after it holds both tokens. Each eye can be
  sent at most up to the end beat of the oldest outstanding barrier, and beats
  behind it only once the retirement has reached every bank. If ``t`` is the
  edge that samples the token that retires it, the first beat behind it is
  granted at edge ``t + 5`` at the earliest and launched at ``t + 11``.
- ``STATUS[18:16]`` counts a barrier from the edge at which the matcher takes
  its end beat until the edge that ends the cycle in which the barrier retires.
  The end beat passes the ingress input register, steering and the write
  broadcast first, so the matcher takes it at edge ``a + 3`` for an end beat
  accepted at edge ``a``. An end beat that waits in the skid buffer behind its
  header (``ing_ready`` low after edge ``a``) moves on at the edge ``r`` at
  which ``ing_ready`` rises again, and is taken at ``r + 3``. If ``t`` is the
  edge that samples the token that retires the barrier, the barrier holds both
  tokens from ``t + 1`` and leaves the count at ``t + 2``. A read of ``STATUS``
  sampled at edge ``e`` returns the count as it stands after edge ``e - 1``, so
  it includes the barrier exactly when ``a + 4 <= e <= t + 2`` (``r + 4`` in
  place of ``a + 4`` for an end beat that waited).
- ``RETIRED`` takes a retirement one edge after the barrier has left
  ``STATUS[18:16]``. The matcher registers the retirement at edge ``t + 2``,
  and the counter takes it at ``t + 3``. A read of ``RETIRED`` sampled at edge
  ``e`` returns the count as it stands after edge ``e - 1``, so it includes the
  retirement exactly when ``e >= t + 4``. For one edge the barrier is in
  neither register, since a read of either sampled at ``t + 3`` leaves it out.
  Software that takes the two registers as one snapshot can therefore miss
  the barrier. Reading ``STATUS`` first and ``RETIRED`` after it avoids this,
  since the slave takes the second read at least four edges after the first.
- A token that arrives in the cycle in which a barrier retires is matched
  against the barriers that remain.

Every beat is delivered with the epoch of its packet. A bank that delivers a
beat whose packet's epoch differs from the released epoch (the retired barrier
count modulo 8) sets the barrier-order error. This never happens in a correct
block, since the limit holds every eye back.

Late kill
~~~~~~~~~

The geometry engine can find a primitive degenerate after its header has left.
A packet can't be recalled once its header is on the way, so the kill is
carried on the end beat and the raster core drops the packet, as in
"Cut-Through FIFO: Start Thresholds, Underrun and Late Errors (FIFO Series,
Part 14)", section "Corner cases: underrun and late errors". The late kill is
added to the frozen design by an ECO on the bank partition. Before it,
``ing_rsvd`` was ignored and ``eyl_rsvd`` and ``eyr_rsvd`` read 0.

- ``ing_rsvd`` is sampled with every accepted beat and travels with it. On an
  end beat, high means kill. On a header it has no effect and is never shown
  on the links, and the geometry engine should drive it low there.
- ``eyl_rsvd`` is high only on the end beat of a killed packet, in the same
  cycle as that beat's ``eyl_valid`` and ``eyl_last``. It is low on every
  header, on every end beat that was not killed and in cycles with
  ``eyl_valid`` low. ``eyr_rsvd`` is the same for the right eye.
- Apart from the flag, a killed packet is handled like any other. Both beats go
  to both eyes in stream order with the normal timing, each spends a credit,
  and the entry is freed as usual. ``PACKETS``, ``LEFT_BEATS`` and
  ``RIGHT_BEATS`` count it, and no register counts kills. Latency, throughput
  and the credit round trip are unchanged.
- The geometry engine must not kill a barrier. The block does not check the
  packet type, so a kill on a barrier's end beat would be flagged like any
  other, and the barrier would retire only if both raster cores still returned
  its token. A raster core that drops a flagged barrier without a token holds
  both eyes at that barrier for good.

The table gives the outcome where a kill meets another event.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the killed end beat bypasses into a staging that has caught up and is
       granted in the first cycle that the grant rule allows
     - Flagged. The kill is stored in the cycle of the end beat's SRAM write
       and read when the beat is driven.
   * - a refill read lands in the staging in the cycle in which a killed end
       beat is written
     - The read word is staged and the kill is stored. Each end beat is
       flagged from its slot's kill when it is driven.
   * - one eye is behind the other by up to 128 packets of each bank
     - The kill stays with the slot until both eyes have been sent the end
       beat, so both see the flag.
   * - the geometry engine pauses between the header and the killed end beat
     - The header may already have reached both eyes. The end beat carries the
       flag when it comes.
   * - a killed primitive just before or after a barrier
     - The primitive's end beat is flagged. The barrier's beats are not, and it
       counts and retires as usual.
   * - a core reset between the header and the killed end beat
     - The reset drops the partial packet, and the geometry engine restarts at a
       header. A kill left in a slot is never shown, since the next packet in
       that slot stores its kill with its end beat before either eye can be
       sent that beat.
   * - a register reset alone
     - No effect on kills.
   * - a port reads one slot's kill in the cycle in which another slot's kill
       is written
     - Both take effect. A slot's kill is never read and written in one
       cycle, since the slot is written again only after both ports have driven
       its end beat and its entry has been freed.

Registers
---------

The AXI4-Lite slave runs on ``clk_reg``, with a 12-bit byte address and 32-bit
data, and without ``PROT``. It takes one write and one read at a time. A write
is taken when both its address and its data have been accepted, in either order
or together, and its response follows in the next cycle. A read's data follows
its address in the next cycle. ``axi_awready``, ``axi_wready`` and
``axi_arready`` come from registers. They fall within 4 cycles of ``clk_reg``
after ``reg_rst_n`` falls, stay low while the register reset lasts, and rise at
the fourth ``clk_reg`` edge after ``reg_rst_n`` rises. ``axi_bvalid`` and
``axi_rvalid`` are low from the moment ``reg_rst_n`` falls, without waiting for
a ``clk_reg`` edge, and stay low until the response to the first write or read
taken after the reset (AMBA AXI and ACE Protocol Specification, section A3.1.2,
Reset).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - ``0x000``
     - ``CONFIG``
     - RO
     - [7:0] ``NUM_BANKS``, [15:8] entries per bank (128)
   * - ``0x004``
     - ``STATUS``
     - RO
     - [7:0] left credits held, [15:8] right credits held, [18:16] barriers
       outstanding (section Barriers and tokens)
   * - ``0x008``
     - ``RETIRED``
     - RO
     - barriers retired since core reset (section Barriers and tokens)
   * - ``0x00C``
     - ``ERROR``
     - RO
     - [0] barrier-order error of any bank, [1] left token error, [2] right token
       error, each sticky until a core reset
   * - ``0x010``
     - ``PACKETS``
     - RO
     - packets accepted (counted at the header)
   * - ``0x014``
     - ``LEFT_BEATS``
     - RO
     - beats sent on the left link
   * - ``0x018``
     - ``RIGHT_BEATS``
     - RO
     - beats sent on the right link
   * - ``0x01C``
     - ``SCRATCH``
     - RW
     - 32 bits, written by byte under ``axi_wstrb``

Counters are 32 bits and wrap. Status and counters live in the core domain and
are read over the synchronous crossing, so no core event is missed. A read
returns the value held in the core domain at the ``clk`` edge that coincides
with the ``clk_reg`` edge that accepts the read address. An event's edge is the
``clk`` edge at which it is seen at the ports: the edge that accepts a header,
the edge that launches a beat on the link, or the edge that samples the token
that retires a barrier. For the credit fields of ``STATUS`` the events are the
edge that samples a credit pulse and the grant that spends a credit, six edges
before its beat is launched. A read sampled at edge ``e`` counts every event at
or before edge ``e - 2``, none after ``e``, and those at ``e - 1`` and ``e``
either way. ``RETIRED`` is the one exception. It shows a retirement two edges later
than this rule, from a read four edges after the retirement's edge (section
Barriers and tokens). Bits that the table does not name read as zero. The two
low address bits are ignored. Writes to read-only registers are ignored and
answered ``OKAY``. Byte addresses from ``0x020`` up are answered ``SLVERR``,
and such reads return zero. ``axi_awready``, ``axi_wready`` and
``axi_arready`` are high whenever the slave can take a request, so they are
high while it is idle.

Clocks and resets
-----------------

``clk_reg`` is ``clk`` divided by two outside the block and enters on its own
port. Its rising edges must arrive within 30 ps of every second rising edge of
``clk`` at the ports, and the block is timed with that skew. Only ``clk`` to
``clk_reg`` paths cross, from the core domain's status and counters to the read
data.

Each reset port is asynchronous, is synchronized on its own clock by two
registers, and then passes a registered tree. All core-domain logic, the banks
included, leaves reset on the same edge, five edges after ``rst_n`` rises at the
port.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 8 cycles of ``clk``
     - Clears ingress, banks, sequencers, matcher, counters and errors. Each link
       restarts at zero credits with ``eyl_link_ready`` low, and the geometry
       engine and both raster cores must be reset with the block. The register
       domain keeps running, and a read sampled from the seventh edge after
       ``rst_n`` falls returns the core domain's reset values.
   * - ``reg_rst_n`` alone
     - 6 cycles of ``clk_reg``
     - Clears the AXI slave and ``SCRATCH``. Traffic runs on, and the counters
       keep counting. The AXI master must be reset with it.
   * - both
     - each its own
     - Both of the above. The two may be released in either order.

The reset trees are registered, so a reset reaches the logic some cycles after
its port falls, and leaves it the same number of cycles after the port rises.
The minimum lengths cover that delay: the core reset reaches every unit on the
fifth edge and its ready outputs on the sixth, so after 8 cycles ``ing_ready``
and both link readies are already low when ``rst_n`` rises. The geometry engine
and the raster cores, reset with the block, therefore see the readies low when
they leave reset and wait for them to rise. The register reset reaches the AXI
ready registers on the fourth ``clk_reg`` edge, and 6 cycles leave margin for the
synchronizer's first register to sample the reset late. The AXI response valids
do not wait for the tree, since the port itself gates them (section Registers).
A core reset of 8 cycles spans four ``clk_reg`` edges, so the register domain
reads the cleared counters at least once. The first access after a reset ends is
served: a beat offered in the cycle in which ``ing_ready`` first rises is
accepted, and an AXI request offered in the first cycle in which the ready rises
is taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - a write and a refill read at one bank
     - The write takes the SRAM. The refill read waits for the next cycle without
       a write.
   * - both ports of a bank want the same word
     - One read fills both stagings.
   * - the two ports want different words
     - The read arbiter alternates between them. The order is free at the ports,
       since each port's stream order is kept.
   * - a write bypasses into a staging in the cycle in which that staging's
       refill read lands
     - Both words are staged, the read word ahead of the written one.
   * - a token and a retirement
     - The token is matched against the barriers that remain.
   * - both eyes free the same entry
     - One free pulse.
   * - an AXI read and write of one register
     - The read returns the value before the write. A read taken at a later
       edge returns the written value.
   * - a credit pulse and a grant
     - The counter takes both, so it stays unchanged.

Bank partition
--------------

Every port of ``vma_bank`` is on ``clk`` and has a register at the pin, so the
cycle numbers below count from the bank's pin registers. ``rst_n`` is
synchronous and comes from the top's reset tree.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - scan
   * - ``wr_valid``, ``wr_end``
     - in
     - 1
     - a beat for this bank, and whether it is the end beat
   * - ``wr_data``
     - in
     - 128
     - the beat
   * - ``wr_rsvd``
     - in
     - 1
     - late kill, stored with end beats only
   * - ``wr_epoch``
     - in
     - 3
     - the packet's epoch
   * - ``fr_valid``
     - out
     - 1
     - an entry was freed
   * - ``po_grant``
     - in
     - 1
     - drive the outer port's next beat
   * - ``po_valid``, ``po_end``
     - out
     - 1
     - beat driven, and whether it is the end beat
   * - ``po_data``
     - out
     - 128
     - the beat, zero when not driven
   * - ``po_rsvd``
     - out
     - 1
     - late kill, high with ``po_end`` on the end beat of a killed packet
   * - ``pi_*``
     - 
     - 
     - inner port, as for the outer
   * - ``ep_release``
     - in
     - 3
     - released epoch
   * - ``ep_error``
     - out
     - 1
     - sticky barrier-order error

- Writes come in stream order for this bank, header then end beat, with at most
  two in any ``2 x NUM_BANKS`` cycles. A write is in the SRAM, and bypassed into
  any staging that has caught up, one cycle after it is in the pin register.
- A grant is held by the top until the granted beat is staged: it reaches the
  pin register at least one cycle after the beat's write did.
- Each grant drives the port's next beat for one cycle, one cycle after the grant
  is in the pin register. In every other cycle the port drives zero.
- Once both ports have driven an entry's end beat, ``fr_valid`` is high for one
  cycle, one cycle after the later of the two.
- ``wr_rsvd`` is stored as the slot's kill when the end beat is written, in the
  same cycle as its SRAM write, and is ignored with a header. ``po_rsvd`` is
  high in the cycle in which the port drives an end beat whose slot holds a
  kill, and low in every other cycle. ``pi_rsvd`` is the same. The kills are
  not reset, because a slot's end beat is always written before either port can
  be granted it.
- ``ep_error`` rises within two cycles after a driven beat whose entry's epoch
  differs from ``ep_release``, as held in its pin register while the beat is
  driven, and stays high until reset.
- The bank's pin registers are held in reset by its registered ``rst_n``, so the
  first write or grant must reach the pins at least one cycle after ``rst_n``
  rises there. The top's reset tree gives every unit the same release edge,
  which meets this.
