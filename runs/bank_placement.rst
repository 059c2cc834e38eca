Bank placement at the slow corner
=================================

The bank was taken from synthesis through the scan-flop swap, the floorplan
of the study, the power grid, timing-driven global placement, design repair,
setup repair and detailed placement (``make bank-place``). Every stage left
its checkpoint in ``build/vma_bank``. Timing is at SS with the scan flops and
clock gates in place, 5% OCV on cells and nets, 10% on the SRAM, 28 ps of
setup uncertainty and ideal clocks, in the flow mode (func clocks, scan_en
free).

.. image:: bank_placed.png

The SRAM (blue) stands against the east edge, and the logic gathers along
its pins and toward the inner edge, where the write port and the inner port
leave.

Port budgets
------------

Every bank port has a register at the pin, and the top has a register at
each end of the spine. We give the top 600 ps of each 943 ps cycle for its
own register, the spine and the return trees, and keep 315 ps inside the bank
after uncertainty for the pin buffer and the wire to the pin register.

.. list-table::
   :header-rows: 1

   * - ports
     - func (ps)
     - shift (ps)
     - driver and load
   * - every input but ``clk``
     - 600 max, 0 min
     - 4,000 max, 0 min
     - BUFx2_ASAP7_75t_R
   * - every output
     - 600 max, 0 min
     - 4,000 max, 0 min
     - 10 fF

The 10 fF load stands for the spine wire up to the top's first buffer. In
shift every port keeps the 40% of the period that the scan ports have.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - worst hold, ideal clocks (ps)
     - cells
     - cell area (um2)
     - utilization
   * - global placement
     - +133.2
     - 0
     - -9.2
     - 7,747
     - 1,117.5
     - 54.1%
   * - design repair
     - +108.8
     - 0
     - -6.1
     - 8,150
     - 1,146.8
     - 54.8%
   * - setup repair
     - +108.8
     - 0
     - -6.1
     - 8,150
     - 1,146.8
     - 54.8%
   * - detailed placement
     - +109.6
     - 0
     - -6.5
     - 8,150
     - 1,146.8
     - 54.8%

The target is a WNS no worse than -47 ps, so the bank meets it with 157 ps
to spare. Setup repair found no violation (RSZ-0098). A trial global route of
the placed bank reported no overflow on M2 to M5 (M3 at 36% and M2 at 21% of
its capacity). Slew, capacitance and fanout have no violator. No SLVT cell is
used, and the RVT cells are the 781 taps and the 7 clock gates.

The placed bank's cells are 4,826 logic gates, 1,625 scan flops, 401 port
buffers, 517 repair buffers and 781 taps and endcaps.

Paths
-----

The worst paths end at output ports, for example ``po_end`` from its pin
register (+109.6 ps, four stages). Between registers the worst path runs
from ``u_arbiter.wptr[0]`` to the staging slot data (``u_stage_outer.g_slot[0].data[3]``)
through 12 stages, with +210 ps. The SRAM's address and control inputs have
+314 ps, from ``u_arbiter.wptr[5]`` through 11 stages. No path needs an RTL
change.

Not covered
-----------

The clock tree, hold repair (the worst hold is -6.5 ps with ideal clocks),
chain stitching and routing were not run. The SRAM has a typical view only,
so every figure here is an estimate.
