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
