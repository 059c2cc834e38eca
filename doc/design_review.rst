Nantes-VMA design review
========================

The plan was reviewed by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the budgets. Each row gives the failing
case, its severity, what was done and what shows it. A second review of the
plan added rows S1 to S4, and a review of the late kill, given only the
requirements, the plan and the change, added rows K1 to K6. The plan of the
one-row derivative was reviewed with the released design's records, which
added rows D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One eye is 16 beats behind, so a header is written without a bypass into
       its staging, and the geometry engine then pauses before the end beat. A
       whole-packet refill leaves nothing staged when the header's grant comes,
       and reading both words together delivers a stale end beat.
     - serious
     - Refill word by word and never past the last written word. A staging that
       holds the last written word has caught up and takes the bypass, also in
       a cycle in which a refill lands.
     - bank pipeline model; testbench run ``random`` with one eye lagging and
       pauses inside packets
   * - R2
     - A core reset alone while the left raster core holds 48 beats reloads 48
       credits, and the raster core then returns 48 more. Stale tokens retire new
       barriers, and a reset between header and end beat makes ingress take the
       end beat as a header.
     - serious
     - A core reset is a reset of both links. The geometry engine restarts at a
       header, the raster cores are reset with the block, each link starts at
       zero credits and pulses during reset are ignored.
     - testbench run ``core_reset`` at the minimum length, from a random start,
       with an access in the first cycle after it
   * - R3
     - With the divider inside, the AXI master's own divide-by-two is in the
       opposite phase half of the time and leaves 188 ps after the 755 ps budget.
       A divider held in reset also stops ``clk_reg``, so its own synchronizer
       never releases.
     - serious
     - ``clk_reg`` enters on its own port, divided outside and in phase at the
       boundary. The SDC makes it a generated clock of ``clk`` at that port, and
       ``reg_rst_n`` is synchronized on ``clk_reg``.
     - sign-off timing of the AXI ports and of ``clk`` to ``clk_reg`` paths;
       testbench run ``reg_reset``
   * - R4
     - Beats sent at one a cycle and counted on the register clock show 2,048
       after 4,096 beats.
     - moderate
     - Counters and status live in the core domain and are read over the
       synchronous crossing.
     - testbench run ``registers``, which compares the counters with the bench's
       own count after traffic at full rate
   * - R5
     - A spurious left token while the left eye is 100 beats short of the barrier
       retires it early. A token returned on the barrier's header raises a false
       barrier-order error.
     - moderate
     - A token counts only after that eye has been granted the barrier's end
       beat. Any other is dropped and sets the token error.
     - message model; testbench run ``barrier`` with spurious and early tokens
   * - R6
     - Counting our part of the credit loop as 6 cycles leaves out the credit pin
       register and the counter, and a raster core sized from it runs at 889
       beats per kcycle.
     - moderate
     - Count every register from the grant register back to the grant register:
       9 cycles, stated once in the interface note.
     - testbench run ``workload`` with each buffer at exactly 9 + 1 beats, which
       must read 1000 beats per kcycle
   * - R7
     - The bank as planned is about 9,000 cells, not 22,000, so at 53% it is
       about 5,200 um2, smaller than a square around the 84 um SRAM, and the die
       is 1.5:1 upright or 2.7:1 turned.
     - serious
     - The trial synthesis corrects the planned size and NUM_BANKS stays at 8.
       The floorplan study holds 53% and 12 um channels and reports the aspect,
       listed as a miss if more than 10% off 2:1. Nothing is added to reach a
       size.
     - trial synthesis count and floorplan study in the run records
   * - R8
     - 350 ps of trunk, 200 ps in the bank and the 25 ps port driver come to
       604 ps with the late derate, over the 595 ps cap.
     - moderate
     - Plan 300 + 200 + 25 = 525 ps, 551 ps derated, and measure at SS with the
       derate and the port driver.
     - our insertion-delay script on the routed layouts, flat across both
       levels at SS: 528.1 ps from ``clk``, 363.5 ps from ``clk_reg``
   * - R9
     - Sizing the bank at 53% before the scan-flop swap puts it at 56% after the
       swap, before any repair.
     - moderate
     - Size from the netlist after the swap, with the ECO room inside the 53%.
     - floorplan check script in CI
   * - R10
     - A window that opens at the first accepted header holds only 4,086 beats
       and reads 997.6 beats per kcycle. A barrier inside it leaves a bubble.
     - moderate
     - The window opens at that eye's first beat and holds no barrier.
     - testbench run ``workload``
   * - S1
     - Both resets are released at cycle 0 and the raster core starts its credit
       pulses at cycle 2, while the block's sequencer is still in reset until
       cycle 6. The pulses are lost for good, and with a buffer of exactly the
       round trip that eye never reaches one beat per cycle, or never gets a beat.
     - serious
     - A registered ``eyl_link_ready`` and ``eyr_link_ready`` output per eye. The
       raster core hands over its buffer only after it has seen it high.
     - testbench run ``core_reset``, with both orders of reset release and
       pulses sent early
   * - S2
     - The ``clk`` to ``clk_reg`` crossing is signed off with no skew between
       the two ports, so 40 ps of lag in the outside divider takes 40 ps of hold
       slack from every crossing path.
     - moderate
     - The integration notes allow 30 ps between the ports, and the SDC adds it
       to the uncertainty of ``clk`` to ``clk_reg`` paths (58 ps setup, 38 ps
       hold), since the sign-off tool refuses a source latency on a generated
       clock.
     - sign-off timing of the routed top at SS, TT and FF, where no
       ``clk`` to ``clk_reg`` path misses
   * - S3
     - The top's drop check has no load for the eight banks, so it can meet 2%
       with its own cells alone.
     - moderate
     - Each bank counts at the top with its own run's measured power, 9.01 mW
       with its SRAM's 3 mW, set in the top's configuration.
     - sign-off drop check of ``vma``, 1.33% on VSS in the register reset
       rebuild (run record "Register reset: response valids and the rebuilt tops")
   * - S4
     - The floorplan study could pick an SRAM turned by a quarter, which a FinFET
       process can't build, and DRC on an abstract would not see it.
     - serious
     - Only R0, R180, MX and MY are allowed for the SRAM. The die's aspect comes
       from the bank's shape and arrangement.
     - floorplan check script in CI
   * - K1
     - The geometry engine kills a barrier's end beat. Both eyes get it
       flagged, a raster core that drops flagged packets returns no token, the
       barrier never retires and both eyes stop at it with no error shown.
     - moderate
     - The interface note makes it a rule that a barrier is never killed, and
       says what a kill on a barrier would do. The bank does not mask it, since
       the requirements give the kill for primitives only.
     - testbench run ``kill_barrier`` (kills on both sides of a barrier)
   * - K2
     - The frozen top held ``po_rsvd`` and ``pi_rsvd`` at 0 by case analysis and
       the frozen bank's view had no check on ``wr_rsvd``, so these paths had no
       hold repair, while the data bits beside them needed delay cells.
     - moderate
     - The ECO'd bank's views carry the new arcs, the top's constraints lose the
       case analysis, and a top ECO on its routed database adds delay cells on
       the reserved-bit paths that miss hold.
     - sign-off of ``vma_eco``, and flat timing across the ECO'd levels with
       the ECO'd top's own constraints, which fails on a bank pin that a case
       value holds (``make signoff-checks-eco`` on the rebuild after the
       register reset change: setup +15.2 ps, hold +4.6 ps, 16,956 of 16,956
       timed, 0 of 3,264 bank pins held)
   * - K3
     - The change places all new cells near the stagings, but three of them are
       port registers, which the plan keeps at their pins, and the new clock
       sinks could upset insertion and port skew.
     - minor
     - The new flops hang on the nearest leaves of the bank's free register
       tree, at most three new sinks a leaf, and insertion and port skew are
       measured again on the ECO'd levels. The placer was not held to put the
       port registers beside their pins: ``po_rsvd``'s register stands about
       45 um from its port and ``pi_rsvd``'s 13 um. The ECO'd bank meets its
       port budgets and port skew there, but the plan's rule is not kept for
       these two.
     - sign-off of ``vma_bank_eco`` (port budgets, clock checks) and the
       insertion-delay script on the ECO'd top
   * - K4
     - The specification said that a slot's previous occupant was 128 packets
       earlier and that one eye could lag by 128 packets. Slots repeat every
       128 x NUM_BANKS packets, so a bench built from the text would flag a
       correct block.
     - minor
     - Both sentences now count 128 packets of one bank.
     - interface note, ingress and late kill sections
   * - K5
     - The plan's bank size and starting utilization did not say how the kill
       logic fits in them.
     - minor
     - The ECO run record gives the frozen and the ECO'd bank's cell count and
       utilization separately.
     - run record of the ECO
   * - K6
     - The specification gave no outcome for a read of one slot's kill in the
       cycle in which another slot's kill is written.
     - minor
     - A row in the interface note's late kill table: both take effect, and one
       slot is never read and written in one cycle.
     - testbench runs ``random`` and ``workload`` with random kills
   * - D1
     - With the clock port at mid-height on the west edge and each bank's
       ``clk`` pin on its inner edge in a band, ``u_bank7``'s pin is about
       390 um away, about 359 ps at the released trunk's 0.92 ps/um, and the
       insertion comes to about 600 ps before a tall bank's own tree is
       counted.
     - serious
     - Each bank's ``clk`` pin stands at mid-height on its west edge, and the
       trunk runs along the row's centre line over the banks, with its buffers
       and repeaters in the channels. The farthest pin is 299.5 um away.
     - insertion estimate of 515.7 ps in the derivative's decision record;
       ``insertion_delay`` on the signed-off derivative (``make
       signoff-checks-row`` on the rebuild after the register reset change):
       465.5 ps to the latest pin, which is a register of the top, and 466.6 ps
       on ``clk_reg``; ``clock_slew`` passes at 63.7 ps
       (runs/register_reset.rst)
   * - D2
     - A register stage on the write broadcast alone stages each beat one
       edge later while the grant is not delayed, so a caught-up port is
       granted before its beat is staged. A stage on the returns makes our
       part of the credit loop 10 cycles, so raster buffers sized from the
       stated round trip run at 923 beats per kcycle.
     - serious
     - No stage was added. At the derivative's last global route (ninth run)
       every setup path of the top met after repair (+2.1 ps), and sign-off
       reads +6.8 ps on the rebuild after the register reset change, so every
       hop fits in one cycle on the
       released pipeline. A stage would have come with its matching stage, a
       restated round trip and the protocol models rerun.
     - the bench runs ``workload`` and ``kill`` of the derivative (latency
       10, 1000 beats per kcycle per eye); SIGNOFF PASS of ``vma_row`` on the
       rebuild, setup +6.8 ps at SS with no register added
   * - D3
     - A gate at about 5% of the period admits -47 ps at global placement,
       while the released bank lost 86 ps from global placement to sign-off,
       and global placement times ideal clocks, so D1 would pass unseen.
     - moderate
     - Each level's placed slack must be no more than 20 ps below the released
       level's (bank +113 ps, top +11 ps), and the insertion estimate from the
       floorplan within 595 ps.
     - the derivative's decision record: bank +138.4 ps, top +20.5 ps, 515.7 ps
   * - D4
     - The top's M5 straps are pairs at a 5.4 um pitch. With banks at a
       40.08 um pitch and 3 um channels, four of seven channels hold no
       complete pair, so their rows and taps reach no strap.
     - moderate
     - The bank pitch (39.6 um) is eleven times the top's M5 strap pitch
       (3.6 um), and the strap offset puts a pair in the middle of every
       channel.
     - the grid's ``check_power_grid`` in ``pdn_row.tcl``, the ``grid`` and
       ``ir`` checks of ``vma_row``'s sign-off, and ``floorplan_figures`` on
       the derivative
