Nantes-VMA integration notes
============================

These notes list what the chip around Nantes-VMA must provide. The ports and
their protocols are in the interface note, and the budgets in the plan.

Clocks
------

- ``clk`` is the core clock, 0.943 ns, and its port is driven by a cell no
  stronger than ``BUFx2_ASAP7_75t_R``.
- ``clk_reg`` is ``clk`` divided by two outside the block, rising with every
  second rising edge of ``clk``. Its rising edges must reach the ``clk_reg``
  port within 30 ps, early or late, of the matching ``clk`` edge at the ``clk``
  port. The block is timed with that skew, and the AXI master's clock is
  ``clk_reg`` itself, so the 755 ps AXI budget counts from ``clk_reg``.
- In scan shift both clocks run at 10 ns and ``scan_en`` is high.

Resets
------

- ``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is
  synchronized inside the block. Both clocks must run while a reset is low,
  because the synchronizers are plain registers.
- A core reset is a reset of both links. The geometry engine must restart at a
  header, and both raster cores must be reset with the block, so that no credit
  or token from before the reset is returned after it.
- Each raster core hands over its buffer as credit pulses only after it has seen
  its ``eyl_link_ready`` or ``eyr_link_ready`` high, so the order in which the
  resets are released is free.
- The AXI master must be reset with ``reg_rst_n``.

Port budgets
------------

The specification's budgets count from the clock port. At the top they are
425 ps of input and output delay on the ingress ports, 520 ps on both eye
links, 755 ps on the AXI4-Lite ports (on ``clk_reg``) and 4.0 ns on every port
in scan shift. The chip's own registers must meet them with the block's
clock arrival, which the top's constraints take as the mean clock arrival at
its port registers.

Inside the top, every bank port has a register at the bank's pin, and the top
has a register at each end of the spine and in each strip. The bank's
constraints give the top's side 600 ps of each 943 ps cycle, from the top's
register to the bank's pin register or back, and the bank the rest: 343 ps
less the 28 ps setup uncertainty for its own wire from the pin to its
register. The two budgets add up to one cycle, and the top's sign-off times
the top's side on the bank's views with parasitics, and our flat timing the
whole path across both levels.

Measured at the boundary
------------------------

These figures come from the sign-off runs and our own checks of ``make
signoff`` on a clean checkout of commit ``493ebac`` (run record "Release 2.0
run"), on the layouts that are handed off.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - frozen levels
     - ECO'd levels
   * - insertion delay from ``clk``, flat at SS with the late derate
     - 595 ps
     - 491.1 ps
     - 491.1 ps
   * - insertion delay from ``clk_reg``
     - 714 ps
     - 449.8 ps
     - 449.8 ps
   * - skew at the port registers of ``clk`` and ``clk_reg``, at SS
     - 47.15 ps and 94.3 ps
     - 45.5 ps and 1.5 ps
     - 45.5 ps and 1.5 ps
   * - static drop on VSS, bank plus top
     - 1% plus 2%
     - 0.10% plus 1.33%
     - 0.14% plus 1.37%
   * - power on the workload at the top's corner
     -
     - 85.7 mW
     - 87.6 mW

Scan
----

The top has 8 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain ``k`` enters
bank ``k`` at its ``scan_in`` pin, runs through the bank's chain and then
through about 360 of the top's flops to ``scan_out[k]``. The order of each
chain is written by the flow (``scan_chains.txt`` in the top's build folder,
``scan_chain.txt`` in the bank's). The late kill adds its registers to each
bank's chain, so the ECO'd chains are longer. ``scan_en`` is held high for
the whole of shift, which also opens every clock gate.

Late kill
---------

The late kill arrives on ``ing_rsvd`` with an end beat and is delivered on
``eyl_rsvd`` and ``eyr_rsvd`` with the same end beat to each eye, as the
interface note specifies. The geometry engine must not kill a barrier, and a
raster core drops a flagged packet. The ECO'd bank has the frozen bank's
outline, pins and pin order, so the top's netlist is unchanged. The ECO'd
levels are ``vma_bank_eco`` and ``vma_eco`` in the sign-off configurations.

One-row derivative
------------------

The derivative levels ``vma_row`` and ``vma_bank_row`` carry the late-kill
function of ``vma_eco`` in another outline. Their ports, protocols, clocks,
resets and port budgets are those of the released levels.

.. list-table::
   :header-rows: 1

   * - item
     - released (``vma``, ``vma_eco``)
     - derivative (``vma_row``)
   * - die
     - 285.714 x 206.280 um, 1.39:1
     - 337.554 x 168.480 um, 2.00:1
   * - core
     - from (2.16, 2.16) um
     - from (2.16, 2.16) um
   * - banks
     - two rows of four, 56.376 x 86.400 um
     - one row of eight, 36.072 x 142.560 um, pitch 39.6 um
   * - clocks, resets, ingress, AXI4-Lite, scan
     - west edge, clocks at y = 103.1 um
     - west edge, clocks at y = 84.2 um, ingress below, AXI4-Lite above,
       scan lowest
   * - left-eye link
     - middle third of the north edge
     - middle third of the north edge (112.5 to 225.0 um)
   * - right-eye link
     - middle third of the south edge
     - middle third of the south edge (112.5 to 225.0 um)
   * - bump columns, 21.6 um apart and centred
     - 13, from x = 13.26 um
     - 15, from x = 17.58 um
   * - bump rows, 43.2 um apart and centred
     - 5, from y = 16.74 um
     - 4, from y = 19.44 um

The bump rule is the same: VDD in the columns of even k counted from the
west, on the east strap of each M9 pair at x + 1 um, and VSS in the odd
columns at x - 1 um, each fed at its centre and 4 um to either side. The
derivative's list is ``signoff/vma_row_power.toml``. The IR-drop split (1% in
a bank, 2% in the top) and the 3 mW per SRAM are unchanged. The derivative's
M7 and M8 straps stand at half the released pitch (5.4 um), since with 15
columns the east end bank has a VSS column on its west side only, and at
the released pitch the drop there was 2.43% on VSS (runs/row_flow.rst).

Inside the top, each bank port keeps its register at the pin and the top's
side keeps 600 ps of the cycle, as in the released levels. The bank's outer
port, grant included, is on its north edge in its own frame, and the inner
port, write port and control pins on its south edge. ``clk`` is on the west
edge at mid-height.

In the same ``make signoff`` run, sign-off of the derivative's top reads a
static drop of 1.30% on VDD and 1.55% on VSS, 92.4 mW on the workload with
the banks counted, setup +6.8 ps and hold +14.6 ps. The bank's own sign-off run gives 9.46 mW on the workload, its SRAM
included, and a static drop of 0.19% on VDD and 0.17% on VSS, so the two
levels together drop 1.49% and 1.72% (``make signoff-checks-row``).

Hand-off views
--------------

``make handoff`` gathers the views of every level in ``build/handoff/LEVEL``
for ``vma_bank``, ``vma``, ``vma_bank_eco``, ``vma_eco``, ``vma_bank_row`` and
``vma_row``. The constraints are those of the two modes that sign-off judges,
functional (``func``) and scan shift (``shift``), and the Liberty is written in
the functional mode. In the table, ``DESIGN`` is ``vma_bank`` at the three bank
levels and ``vma`` at the three tops.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - contents
   * - ``DESIGN_func.sdc``
     - ``func``
     - functional clocks and port budgets, ``scan_en`` held low
   * - ``DESIGN_shift.sdc``
     - ``shift``
     - shift clocks and port budgets, ``scan_en`` held high
   * - ``DESIGN_func_slow.lib``, ``DESIGN_func_typical.lib``,
       ``DESIGN_func_fast.lib``
     - ``func``
     - timing model at SS, TT and FF
   * - ``DESIGN_slow.spef``, ``DESIGN_typical.spef``, ``DESIGN_fast.spef``
     - both
     - parasitics
   * - ``DESIGN.gds``, ``DESIGN.lef``, ``DESIGN.v``
     - both
     - layout, abstract and netlist

Each corner's Liberty is written in an OpenROAD session of its own. The SDC is
written by the timer with plain values and sources no file. It sets no units,
so its times are in picoseconds, the time unit of the Liberty. The views are
written without the port's driving cell, which the timer would otherwise fold
into every clock arc. The extraction rules are those of the kit's one corner,
so each corner's SPEF is the same extraction.

The bank views in each bank's build folder (``views/``), on which the tops are
built and signed off, are the flow's own. They are timed with ``scan_en`` free
and a bound of ten periods on it, which neither sign-off mode reads, so they
are not handed off.

Raster core buffers
-------------------

Our part of the credit loop is 9 cycles. A raster core that returns a credit
``k`` cycles after the beat, counting the bridge's registers, needs a buffer of
at least ``9 + k`` beats for one beat per cycle, and at most 255.

Power
-----

The top carries its grid to M9 and is fed from an array of bumps over the
whole die. The M9 straps run north to south in pairs, VSS to the west and VDD
to the east, each 1.6 um wide and 2 um apart from centre to centre. The pairs
repeat every 21.6 um and are centred on the die, so that one column of bumps
stands over each pair. The origin is the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - 13, centred at x = 13.26 + 21.6 k um for k = 0 to 12
   * - rows
     - 5, centred at y = 16.74 + 43.2 r um for r = 0 to 4
   * - VDD bumps
     - 35, in the columns of even k, on the VDD strap at x + 1 um
   * - VSS bumps
     - 30, in the columns of odd k, on the VSS strap at x - 1 um
   * - pitch of one rail
     - 43.2 um in x and in y
   * - bump pad
     - 12 um square

The top's sign-off configuration feeds each bump at three points on its
strap, at its centre and 4 um to either side. Each bank's supply pins are on
M5, where the top's M6 straps cross them. The static drop is shared out as 1%
inside a bank and 2% in the top grid, and the top's check counts every bank
with the power of the bank's own sign-off run, its SRAM included.

Placement at the chip level
---------------------------

Ingress, registers, clocks, resets and scan enter on the west edge. The
left-eye link leaves at the middle of the north edge and the right-eye link at
the middle of the south edge, facing the raster cores.
