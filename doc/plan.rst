Nantes-VMA implementation plan
==============================

Nantes-VMA is the stereo viewport multicast arbiter of a headset GPU. The
geometry engine sends each primitive once, and the block delivers it in order to
the raster cores of both eyes, holding it until both have taken it. Barriers
divide the stream into epochs. The block is built in ASAP7 for 1.06 GHz
(0.943 ns) at SS, 0.63 V and 100 C, as eight hardened bank partitions
(``vma_bank``) under the top level ``vma``. What is seen at the ports and
registers is specified in the interface note, and this note covers how it is
built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - job
   * - ingress
     - ``vma_ingress``
     - top, west column
     - skid buffer, stream position, steering, one free-entry counter per bank,
       epoch count, write broadcast
   * - bank partition
     - ``vma_bank``, ``u_bank0`` to ``u_bank7``
     - partition
     - SRAM of 128 packets, scoreboard, read arbiter, two cut-through stagings
   * - egress sequencers
     - ``vma_egress``, ``u_egress_l`` and ``u_egress_r``
     - top, north and south strips
     - credit counter, grant, return OR tree, link output register
   * - barrier matcher
     - ``vma_matcher``
     - top, west column
     - four outstanding barriers, token matching, limit, released epoch
   * - registers
     - ``vma_regs``
     - top, west column, on ``clk_reg``
     - AXI4-Lite slave over the core domain's status and counters
   * - wrappers
     - ``vma_sram``, ``vma_icg``, ``vma_rst_sync``
     - both
     - the SRAM macro, the kit's clock gate, the reset synchronizer

Pipeline
--------

Edge 0 is the rising edge at which a header is accepted at the port. Ingress
never stalls a beat once it has left the steering stage, so the write side and
the notice side stay in step.

.. list-table::
   :header-rows: 1

   * - edge
     - write side
     - grant and return side
   * - 0
     - ingress input register
     -
   * - 1
     - numbering and steering
     -
   * - 2
     - broadcast register, west end of the spine
     - accept notice leaves
   * - 3
     - broadcast register, mid spine
     - notice registered in the sequencer
   * - 4
     - bank pin register
     - grant register
   * - 5
     - SRAM write and staging bypass
     - grant column register
   * - 6
     -
     - grant in the bank pin register
   * - 7
     -
     - bank output register
   * - 8
     -
     - column register in the strip
   * - 9
     -
     - centre register
   * - 10
     -
     - link output register, first beat out

The latency is therefore 10 cycles, two under the specification's limit of 12.

Grant rule
~~~~~~~~~~

A grant must never reach a bank before its beat is staged there. The write path
takes W = 5 cycles from acceptance to the staging, the notice A = 3 cycles to
the sequencer, and the grant G = 3 cycles from the sequencer's decision to the
bank's pin register. A port that has caught up needs A + G >= W + 1, and we have
6 >= 6 with nothing to spare, so no register may be removed from the notice or
grant path, nor added to the write path. A port that is behind refills word by
word. A bank's next grant after an end beat comes at least
2 x NUM_BANKS - 1 = 15 cycles later at full rate, and the refill needs three.

Credit round trip
~~~~~~~~~~~~~~~~~

The loop runs from the grant register through the column register, the bank's
pin and output registers, the column, centre and link registers, the bridge and
the raster core, and back through the credit pin register and the counter to
the grant register. Our part is 9 cycles. A raster core that answers from a
register one cycle after the beat closes the loop in 10, and its buffer of 10
beats gives one beat per cycle. With 9 beats the link runs at 9/10 of a beat a
cycle, which the workload run would show as 900 beats per kcycle.

Bank partition
--------------

The SRAM (``fakeram_256x128``) holds the header of slot ``s`` at word ``2s`` and
its end beat at ``2s + 1``. Writes have absolute priority on its single port,
and a bank sees at most two writes in any 2 x NUM_BANKS cycles, so reads get at
least 14 of every 16 cycles.

- The write pointer advances on every write. On a header, the scoreboard entry
  of the slot gets both ports pending and the packet's epoch.
- Each port (outer ``po_``, inner ``pi_``) has a staging of two words, indexed
  by the word's low bit, a fetch pointer and a drive pointer. A port has room
  while it has fetched fewer than two words beyond its drive pointer.
- A port whose fetch pointer equals the write pointer has caught up, and the next
  write bypasses into its staging in the cycle of the SRAM write, also in a
  cycle in which one of its refill reads lands.
- A port that is behind refills word by word and never past the last written
  word. The arbiter drives the SRAM address combinationally in the cycle in which
  it decides, and the word lands in the staging two edges later. One read fills
  both stagings when both ports want the same word, and the arbiter alternates
  otherwise.
- A grant drives the port's oldest staged beat into its output register for one
  cycle. All other cycles drive zero, so the top combines the banks with OR
  trees.
- Once both ports have driven an entry's end beat the entry is free, and a free
  pulse returns to the ingress counter of that bank. A driven entry whose epoch
  differs from the released epoch sets the sticky barrier-order error.

The staging follows the cut-through rule of "Cut-Through FIFO: Start
Thresholds, Underrun and Late Errors (FIFO Series, Part 14)", section
"Micro-architecture: the start rule", with a threshold of one beat. The
sequencer only grants accepted beats, so the reader never overtakes the writer.

Late kill
~~~~~~~~~

The ECO adds the late kill to the bank. A primitive found degenerate after its
header has left can't be recalled, so the kill travels on the end beat and the
raster core drops the packet, as described in "Cut-Through FIFO: Start
Thresholds, Underrun and Late Errors (FIFO Series, Part 14)", section "Corner
cases: underrun and late errors". The bank still delivers a killed packet in
full and in the normal timing, and only flags its end beat.

- The bank holds one kill bit per slot, 128 in all, beside the SRAM. The bit is
  written from the ``wr_rsvd`` pin register in the cycle in which the end beat
  is written to word ``2s + 1``. A header's ``wr_rsvd`` is not stored.
- When a port drives an end beat, its drive pointer selects the slot's kill bit
  through a 128-to-1 multiplexer, and the bit is loaded into the port's output
  register with the beat. ``po_rsvd`` and ``pi_rsvd`` are high in the same cycle
  as ``po_end`` and ``pi_end``, and low on headers and in idle cycles.
- The kill bits are not reset. By the grant rule, a slot's end beat is written
  before either port can be granted it, and a slot is reused only after both
  ports have driven its end beat. A kill left behind by a core reset between a
  header and its end beat is overwritten before it can be read.
- The bank does not check packet types, so a kill on a barrier's end beat
  would be flagged like any other. The interface note makes it a rule that the
  geometry engine never kills a barrier.

The read runs from the drive pointer register to the output register within
one cycle, so the kill adds no pipeline stage. The top already carries the bit
beside the beat through every register of the write broadcast and the return
trees, and ``eyl_rsvd`` follows ``eyl_last``. Latency, throughput, credits and
the port budgets are unchanged.

Barriers
--------

The matcher holds up to four outstanding barriers with the stream position of
each end beat. Both sequencers may grant up to the end beat of the oldest
outstanding barrier. A token counts only once that eye has been granted the
barrier's end beat, and any other is dropped and flagged. A retired barrier
advances the released epoch, which passes three registers, the matcher's, the
mid-spine register and every bank's pin register. The limit moves past the
barrier on the edge on which the new epoch reaches the last of those pin
registers, so the first grant behind the barrier reaches a bank three edges
after its epoch did. With at most four outstanding barriers, the five epochs in
flight are distinct modulo 8.

The protocol models gave three rules that the pipeline must keep:

- The new epoch must reach a bank only after every grant issued before the
  retirement has been checked there. A token counts at the earliest in the cycle
  after the grant register loads the end beat's grant, the barrier retires two
  edges later, and the epoch then passes its three registers. The bank compares
  the granted beat's epoch with the pin register one edge before the new epoch
  loads there, so the rule holds with no cycle to spare.
- The matcher must hold a barrier before the notice of the next beat reaches a
  sequencer. Ingress sends the barrier's end-beat position with that beat's own
  notice, so both are registered on the same edge.
- A bank's refill keeps up with the grant spacing only for NUM_BANKS of at
  least 4. The pipeline model misses a grant at 3 banks of 3 entries, where a
  port loses the bypass because a slot drained on the same edge does not count
  as room. The specification's 6 to 8 banks are clear of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - 10 ns
   * - ``clk_reg``
     - ``clk_reg``, generated from ``clk`` divided by two
     - 1.886 ns
     - 10 ns

``clk_reg`` is divided outside and enters on its own west-edge port, so that its
phase at the boundary is the integrator's. The crossing is synchronous and
timed: only ``clk`` to ``clk_reg`` paths exist, from the status and counters to
the read data register. We allow 30 ps of skew between the two ports. The sign-off tool does not
accept a source latency on a generated clock, so the SDC adds the 30 ps to the
uncertainty between ``clk`` and ``clk_reg`` instead: 58 ps for setup and 38 ps
for hold on those paths.

Insertion delay
~~~~~~~~~~~~~~~

The specification caps insertion at 595 ps from the clock port to every flop
and SRAM clock pin, and 714 ps from ``clk_reg``. We plan 300 ps of trunk from the
west edge along the spine to the banks' clock pins, 200 ps inside a bank and
25 ps for the port's driving cell: 525 ps, or 551 ps with the 5% late derate,
which leaves 44 ps of margin.

Resets
~~~~~~

Each reset is synchronized by two plain registers on its own clock, since
ASAP7's scan flops have no asynchronous reset. The core reset then passes a
trunk register, a branch register for each unit and each bank, and one register
inside each unit (the bank's pin register), so every core-domain register leaves
reset on the fifth edge after ``rst_n`` rises. The minimum lengths are given in
the interface note.

Budgets
-------

Partition ports
~~~~~~~~~~~~~~~

Every bank port has a register at the pin, and the top has a register at each
end of the spine. The top's side of each bank port gets 600 ps of the 943 ps
cycle for its register, the spine wire and the return trees, so the bank's
input and output delays are 0.60 ns against ``clk`` at the mean clock arrival,
with a 10 fF load for the wire up to the top's first buffer. That leaves the
bank 315 ps after the uncertainty for its pin buffer and the wire to the pin
register. In shift every port has 4.0 ns, as the scan ports do.

Static IR drop
~~~~~~~~~~~~~~

The specification's 3% per rail is shared out as 1% inside a partition and 2%
in the top grid, since the two drops add. Each SRAM counts 3 mW. The top's
check takes each bank's own measured power as its load.

Cell mix
~~~~~~~~

Synthesis maps to RVT and LVT, and SLVT comes only from timing repair, at most
28% of the cells at each level. ``DFFHQx4`` is barred, since it has no scan twin.

Size
~~~~

The requirements estimate 22,000 cells a bank and 14,000 for the top. The trial
synthesis gives 6,449 cells and the SRAM for a bank, and 8,436 cells for the top
around its eight banks. As placed, with taps, port buffers and repair, a bank
has 8,150 cells and the top 16,032, so eight banks come to 81,235 cells. The
clock trees and hold buffers are still to come. Six banks would give about
65,000 cells as placed, so NUM_BANKS stays at 8 as the value nearest the
estimate of 190,000. The corrected plan is about 8,500 cells a bank and 17,000
for the top, and nothing is added to reach a size.

Floorplan
---------

The SRAM may stand only in R0, R180, MX or MY, because a bit-cell array turned
by a quarter can't be built in a FinFET process. It therefore stands 84 um tall
in every bank, and the bank's height follows from it.

- A bank is sized at 53% from the netlist after the scan-flop swap, with the
  room for the late kill inside that figure. Its core is 55.3 x 84.2 um and
  its die 56.4 x 86.4 um.
- The SRAM stands in MX against the bank's east edge, with its pins toward the
  logic, and its clock, control and address pins near the inner edge.
- The inner edge (south in the bank's own frame) carries the write, grant,
  clock, reset, epoch, free, inner-port and scan pins, and the outer edge (north)
  the outer port.
- The top places two rows of four banks with the south row mirrored, channels
  of 11.976 um between the columns and a spine of 11.88 um between the rows.
  The west column (19.92 um) holds ingress, matcher, registers and the reset
  synchronizers, and strips of 8.64 um on the north and south edges hold each
  eye's sequencer and return tree.
- The die is 285.7 x 206.3 um, which is 1.39:1. That misses the specification's
  2:1 by 31%, because at 53% a bank is narrower (56 um) than the SRAM is tall.
  A taller bank only makes the die squarer, and reaching 2:1 would need a turned
  SRAM or padding, so we list it as a miss.
- Banks route to M5 with their supply pins on M5. The top routes signals to M7
  and carries its grid to M9.

The study behind these choices is recorded in the run records.

RTL freeze
----------

The RTL is frozen from commit ``6f5ce4f`` on. The last changes before the freeze
came from the first full pass at both levels:

- The bank's staging assertions check nothing until the bank has seen a reset
  as long as the shortest core reset (8 cycles). In sign-off's gate-level runs
  of the top, the top is a netlist and the banks are RTL (Nantes-VMA
  verification, section Gate-level simulation). These runs start from random
  states, and until the registered reset tree has passed the real reset,
  random low pulses reach a bank while the egress sequencers are still
  unreset.
- The ingress's free-entry counters are a packed array, so synthesis names
  their flops after the RTL's bits and the RTL comparison can pair them.

Neither change alters the logic that synthesis keeps. From here on an RTL
change needs a reason from a report, a review or a failing test, and it
rebuilds both levels. The outlines that the freeze fixes are:

.. list-table::
   :header-rows: 1

   * - item
     - outline (um)
   * - ``vma`` die
     - 285.714 x 206.280, core from (2.16, 2.16)
   * - ``vma_bank`` die
     - 56.376 x 86.400
   * - north banks, R0, ``u_bank0`` to ``u_bank3``
     - lower left at x = 22.080, 90.432, 158.784 and 227.136, y = 109.080
   * - south banks, MX, ``u_bank4`` to ``u_bank7``
     - lower left at the same x, y = 10.800
   * - SRAM in each bank
     - MX against the bank's east edge

Late kill ECO
-------------

The late kill is the one change planned after the freeze. It is made as an ECO
on the signed-off bank database rather than by a rebuild, and the frozen RTL
stays as it is, with the change applied to a copy of the sources. The top
already carries the bit from ``ing_rsvd`` to ``wr_rsvd`` and from ``po_rsvd``
and ``pi_rsvd`` to ``eyl_rsvd`` and ``eyr_rsvd``, so only ``vma_bank`` changes.

- The ECO adds about 130 registers and their logic: the 128 kill bits, the
  ``wr_rsvd`` pin register and the output registers of ``po_rsvd`` and
  ``pi_rsvd``. The frozen bank has none of the last three. Synthesis removed
  them, since nothing read ``wr_rsvd`` and the two outputs were constant, and
  tied both outputs low.
- The kill array and its logic are placed in the room that the floorplan left
  near the stagings, and the three port registers beside their pins. The new
  registers hang on the nearest leaves of the bank's clock tree, and join the
  bank's scan chain, which grows by as many flops.
- The outline, the pins and their order, and the SRAM placement are unchanged,
  so the top keeps its netlist.
- While the outputs were tied, the top's constraints held ``po_rsvd`` and
  ``pi_rsvd`` of every bank at 0 by case analysis, and the bank's view had no
  check on ``wr_rsvd``. The ECO removes that case analysis, so the paths into
  ``wr_rsvd`` and out of ``po_rsvd`` and ``pi_rsvd`` are timed at the top for
  the first time. They had no hold repair in the frozen top, so the top takes
  delay cells for hold on them in an ECO of its own on its routed database.

The ECO run, in the run record "Late kill ECO: bank", added 934 cells, 131 of them flops, to the 8,206
of the routed bank, and took the routed utilization from 56.95% to 59.71%.
The bank was sized at 52.8% at its floorplan from the netlist after the scan
swap, and the frozen bank's own repair, tree and hold buffers brought it to
56.95% before the kill.

One-row derivative
------------------

The derivative takes the late-kill function as it is and lays it out in one
row of eight tall banks, which reaches the specification's 2:1. Its levels
are ``vma_bank_row`` and ``vma_row``, with the modules, clocks, modes and
ports of the released levels. The released levels keep their scripts and
figures. The derivative is built from the patched copy of the sources that
``make eco-src`` writes, with the bench, model and SDCs of that copy. Each
level's SDC is the patched one followed by a clock-path slew limit
(``flow/sdc/row``).

Bank
~~~~

- The outline is sized at 53% from the patched netlist after the scan swap:
  1,173.4 um2 of cells and the SRAM's 1,404.5 um2 need a core of 4,864 um2.
- The core is 140.40 um tall (520 rows). A height of a whole number of eight
  rows makes the die height (142.56 um) a whole number of M4 tracks, so a
  mirrored copy keeps its pins on the top's tracks. The width follows from
  the area and rounds up to 34.992 um, which gives 52.5%. The die is
  36.072 x 142.56 um.
- The SRAM stands in MX in the north-east corner, against the outer edge,
  with its pins facing west toward the logic and its clock, control and
  address pins at its south end.
- The inner (south) edge carries the inner port, the control pins and the
  write port, 277 pins over 34 um. The outer (north) edge carries the outer
  port with its grant, 132 pins over the 15.7 um west of the SRAM. The grant
  comes from the sequencer on the outer side of the row, so it enters there.
- ``clk`` stands at mid-height on the west edge, where the trunk meets
  every bank at the same height.
- The outer port's valid, end and reserved-bit registers are also read by
  the free logic in the middle of the bank. They are placed in the top row
  at their pins before global placement, since the placer otherwise held
  them 90 um from the pins.

Top
~~~

Widths run west to east, and heights south to north.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - margin
     - 2.16
     - as released
   * - west column
     - 19.92
     - as released
   * - bank pitch
     - 39.60
     - the least multiple of the 3.6 um M5 strap pitch that leaves a
       channel of 3.4 um: two 0.54 um halos, an M5 strap pair and a trunk
       buffer
   * - channel
     - 3.528
     - pitch less the bank width
   * - row
     - 313.27
     - seven pitches and one bank
   * - band
     - 10.80
     - 40 rows, for each eye's sequencer, return tree and the broadcast to
       four banks
   * - die
     - 337.554 x 168.480
     - 2.00:1, 56,871 um2 against the released 58,937 um2

- The banks stand west to east as ``u_bank0``, ``u_bank4``, ``u_bank1``,
  ``u_bank5``, ``u_bank2``, ``u_bank6``, ``u_bank3``, ``u_bank7``, so each
  return column's two banks are neighbours. Banks 0 to 3 stand in R0 with
  their inner edges south, and banks 4 to 7 in MX with their inner edges
  north. The top's mapping of ``po_`` and ``pi_`` to the eyes then holds as
  it is: every left-eye port faces the north band and every right-eye port
  the south band.
- A mirrored bank stands 0.024 um higher, half an M4 pitch, because M4's
  tracks start 0.012 um above a bank's edge and its ``clk`` pin on M4 would
  otherwise be mirrored between two of the top's tracks.
- The M5 straps come in pairs every 3.6 um, and the pitch of eleven strap
  pitches puts one pair in the middle of every channel. The released 5.4 um
  would leave some channels without a pair.
- Clock, resets, ingress, registers and scan enter on the west edge as
  released, with the clocks at the row's centre line. Chain k enters bank k
  on its inner edge, so ``scan_in[4]`` to ``scan_in[7]`` stand at the north
  end of the west edge and the other scan ports at the south end. Each eye's
  link leaves from the middle third of its own edge.
- Each eye's beat counter stands in its band where the band meets the west
  column, in slots as wide as the largest scan flop. It counts the eye's
  centre register through a 32-bit increment and is read on the register
  clock, so the long wire falls on the read.
- The bump array follows the integration notes' rule on the new die: 15
  columns and 4 rows, centred. ``pdn_row.tcl`` writes the list of feed points
  from the die, and ``make check-row-bumps`` compares it with the sign-off
  configuration.
- With 15 columns both end columns carry VDD, so the east end bank has a
  VSS column on its west side only. The top's M7 and M8 straps stand at
  5.4 um, half the released pitch: at 10.8 um the drop over that bank was
  2.43% on VSS against the top's 2%. The top's signals use about 3% of the
  M7 tracks, and M8 carries none.

Clock
~~~~~

The clock enters at the row's centre line. The trunk runs east along it over
the banks as a binary tree, with its buffers in the channels and repeaters
on every segment longer than 100 um, to a tap beside each bank's mid-height
``clk`` pin. The farthest bank pin is 299.5 um from the port. At the
released trunk's 0.92 ps/um that is 275.6 ps, and with the port driver
(25 ps), the bank's own tree (190.5 ps in its slow view) and the 5% late
derate the estimate is 515.7 ps against the cap of 595 ps.

The top's registers do not get one tree. They stand in the west column, in
the channels and along the two bands, and a single tree over all of them
zigzagged between the banks and spread its leaves over 350 ps. We cut them
into groups instead:

- each band into groups 40 um wide, about one bank pitch;
- the west column into groups 40 um high;
- each channel into a north and a south half;
- each clock gate with its registers, split by the same groups where they
  stand on both sides of a bank, each part behind a buffer of its own.

The tree builder builds a tree for each group only, so that no leaf net
crosses a bank. A feed of our own (``cts_row.tcl``) hangs on the trunk: a
node in every channel that has groups near it, and one in the west column,
each feeding its channel's groups and a small tree in each band from a
buffer at the channel's end. The feed's and the trunk's buffers are
BUFx16f. One costs about 35 ps at SS and 100 um of M5 about 10 ps, so they
stand as far apart as the 80 ps clock slew limit allows. Delay buffers then
bring the bank pins to the latest pin, each gate's parts to its latest
part, and each group's registers to the latest group's mean arrival, and
the register branches or the taps take delay buffers until the registers
meet the banks' arrival. Every global route takes a 15% layer adjustment,
which keeps the trunk straight along the centre line. The tenth run was
signed off with 79.6 ps of clock-path slew at worst (run record "One-row
derivative: full flow", sections "Ninth run: both routes at 15%" and "Tenth
run: ingress hold margin"), and the rebuild after the register reset change
with 63.7 ps (run record "Register reset: response valids and the rebuilt
tops", section "Derivative top").

Pipeline
~~~~~~~~

No register is added. The hops of the broadcast and the returns are longer
than in two rows, and at the top's last global route every setup path met
after repair, so each still fits in one cycle. The latency stays at 10
cycles and the credit round trip as the interface note states it.
