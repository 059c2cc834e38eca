Floorplan study: bank outline and SRAM orientation
===================================================

The bank holds one fakeram_256x128 (16.72 x 84.00 um, every pin on one long
edge on M4) and about 6,450 cells. The SRAM may stand only in R0, R180, MX or
MY, because a quarter-turned bit-cell array can't be built in a FinFET
process. It therefore always stands 84 um tall in the bank's own frame, and in
the die's frame too, since no bank is turned either. This sets the bank's
height and, through the 53% starting utilization, its width.

Bank size
---------

The outline is sized from the netlist after the scan-flop swap
(``build/vma_bank/2_1_scan.odb``), as the floorplan script does it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after the scan swap
     - 6,449 cells, 1,055.0 um2
   * - SRAM (LEF outline)
     - 1,404.5 um2
   * - core at 53%
     - 4,640 um2
   * - core height, 312 rows of 0.27 um (the least that holds the SRAM)
     - 84.24 um
   * - core width, rounded up to 0.432 um
     - 55.296 um (4,658 um2, 52.8%)
   * - die, with 0.54 um for the supply ring in x and 1.08 um in y
     - 56.376 x 86.400 um

The ECO room counts inside the 53%. A thousand cells of the netlist's mean
size (0.164 um2) take 164 um2, which is 3.5% of the core. After placement,
with taps, port buffers and repair, 2,107 um2 of the core is still free.

Outlines and the die aspect
---------------------------

We held the 53% and the channels, and let the core height vary. The die
around two rows of four banks adds a west column of 19.92 um, channels of
11.976 um between banks, a spine of 11.88 um, a strip of 8.64 um on the north
and south edges and a 2.16 um margin. Each outline below was taken through
the floorplan, the power grid and timing-driven global placement with the SRAM
in MX.

.. list-table::
   :header-rows: 1

   * - bank core height (um)
     - bank die (um)
     - top die (um)
     - aspect
     - placed
   * - 84.24
     - 56.38 x 86.40
     - 285.7 x 206.3
     - 1.39 : 1
     - yes, WNS +133 ps at global placement
   * - 97.20
     - 49.03 x 99.36
     - 256.4 x 232.2
     - 1.10 : 1
     - yes, WNS +139 ps
   * - 110.16
     - about 43.4 x 112.3
     - about 234 x 258
     - 0.91 : 1
     - no: the 278 inner-edge pins do not fit on the south edge (PPL-0111)

A taller bank only makes the die squarer, so the lowest outline is the one
nearest 2:1. Even that is 31% short of 2:1, which is a miss against the
specification's outline (more than 10% off). The cause is the bank's size: at
the corrected cell count a bank is narrower (56 um) than the SRAM is tall
(84 um). The only way to 2:1 with the cells we have would be a quarter-turned
SRAM (a bank about 86 x 56 um and a die of about 404 x 145 um, 2.8:1), which
is not buildable, or empty area in the west column, which is padding and was
not done.

SRAM orientation
----------------

With the height at 84.24 um we tried the four allowed orientations, each
through global placement from the same netlist. R0 and MX stand against the
east edge with the pins facing west, MY and R180 against the west edge with
the pins facing east.

.. list-table::
   :header-rows: 1

   * - orientation
     - SRAM edge
     - clock, control and address pins
     - WNS at global placement (ps)
     - wire length (um)
   * - MX
     - east
     - south, at the inner edge
     - +133.2
     - 44,706
   * - R0
     - east
     - north
     - +123.1
     - 44,604
   * - MY
     - west
     - north
     - +124.0
     - 44,550
   * - R180
     - west
     - south
     - +118.9
     - 43,982

Wire length differs by under 2% and slack by 14 ps, so the choice rests on
the data flow. We take MX:

- the clock, chip enable, write enable and address pins sit at the inner
  edge, beside the clock pin, the write and grant pin registers and the
  arbiter, which drives the address combinationally in the cycle in which it
  decides;
- the write data pins fill the lower half, next to the write pin register
  that the inner edge feeds;
- the read data pins fill the upper half, between the two stagings, and the
  placer puts the staging flops alongside them.

Note that the four trials kept the same west-to-east pin order on the inner
edge, so in the MY and R180 trials the write pins stood on the far side from
the SRAM. Their figures are slightly pessimistic for that reason.

Not covered
-----------

The trials stop at global placement with ideal clocks. Routing, the clock
tree and hold repair were not run for any of them, and the SRAM model is
typical only, so the slack figures are estimates.
