Nantes-VMA sign-off checks of our own
=====================================

Nantes-VMA is signed off as two levels, the bank partition ``vma_bank`` and the
top ``vma`` with its eight bank copies. The sign-off tool judges each level on
its own. What it does not measure is checked by the short scripts in
``checks/``, which read the sign-off runs of both levels
(``build/signoff/vma_bank`` and ``build/signoff/vma``): each level's
``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``, and
``report.json``. ``make signoff-checks`` runs all of them after both sign-off
runs, and ``make check-NAME`` runs one. Scratch files go to ``build/checks``.

Each script prints one line per item and a closing line
``NAME: PASS ...`` or ``NAME: FAIL ...``, and exits 1 on a failure. A missing
tool, file or report section, an unparsed line, a crash or a time-out (30
minutes by default, ``CHECK_TIMEOUT``) fails the check. The target fails if
any check fails. A row of ``signoff/pending`` under the check's name
reports it as open only if the check finished and every item that failed is
named in the row with its figure (``aspect 1.39:1``), so a failure of any
other item, and a check that did not finish, still fails the target. A row
for a check that passes fails the target, so that stale rows are removed.

``make signoff-checks-eco`` runs the same scripts on the ECO'd levels, with
the ECO'd top's patched SDC (``build/eco/src/flow/sdc/vma.sdc``), and
``make signoff-checks-row`` on the one-row derivative (``vma_bank_row`` and
``vma_row``), with its own SDCs, chain files and databases and scratch files
in ``build/checks_row``. The pending list holds the released levels' misses,
so the derivative's target reads none of it. ``make check-row-bumps``
compares the derivative's bump list in ``signoff/vma_row_power.toml`` with
the one that ``pdn_row.tcl`` derives from the die. It was seen to fail with
one feed point moved by 0.01 um.

Checks
------

.. list-table::
   :header-rows: 1

   * - key
     - script
     - what is measured
     - limit
   * - ``flat_timing``
     - ``flat_timing.sh``
     - worst setup and hold slack, both levels flat in OpenSTA, func and shift
       modes at SS and FF, one session each
     - no negative slack, every loaded driver annotated
   * - ``insertion_delay``
     - ``insertion_delay.sh``
     - latest arrival of the rising clock edge at every flop and SRAM clock
       pin, flat, at SS in func mode with the late derate and the SDC's port
       driver
     - 595 ps from ``clk``, 714 ps from ``clk_reg``, every sink reached
   * - ``scan_shift``
     - ``scan_shift.sh``
     - each chain traced in the final netlists and compared with the chain
       order that layout writes for its level, then a pattern shifted through
       it in Icarus Verilog with ``scan_en`` high, for the bank alone and for
       the top
     - the chain order files agree with the trace, the pattern comes out after
       exactly the chain's length of cycles, with the traced inversion parity,
       and every scan flop is on a chain
   * - ``four_state``
     - ``four_state.sh``
     - control outputs after reset in Icarus Verilog 13, on the RTL and on the
       final netlists, for the bank alone and for the top
     - no X or Z for 40 cycles after each reset ends
   * - ``slvt_share``
     - ``slvt_share.py``
     - SLVT cells over all standard cells of each level's final netlist
     - 28%, the specification's limit
   * - ``floorplan_figures``
     - ``floorplan_figures.tcl``
     - channels between banks, the bank's starting utilization and the die's
       aspect
     - 12 um, 53% within one point, 2:1 within 10%
   * - ``ir_drop_total``
     - ``ir_drop_total.py``
     - static drop per rail, the bank's and the top's sign-off figures added
     - 3% per rail, the specification's limit
   * - ``clock_slew``
     - ``clock_slew.sh``
     - slew at every cell pin of the clock network, the top flat and the bank
       alone, each mode at SS and FF
     - the SDC's ``set_max_transition -clock_path``, N/A where no SDC sets one

How they work
-------------

Flat timing and insertion delay link the top's netlist with the bank's in
``sta``, read the Liberty of one corner and the top's committed SDC with
``SIGNOFF_MODE`` set, and propagate the clocks. OpenSTA does not join a bank
copy's parasitics to the top's at the bank pin, since each network stays on
its own driver. With ``read_spef -path`` for each copy, 1,966 drivers were
left unannotated and 2,521 partly annotated on the bank's sign-off extraction
and a top stand-in. ``spef_stitch.py`` therefore joins both levels' SPEF into
one flat file per corner, in which the bank pin becomes an inner node of the
joined net and the bank's values are written in the top's units (sign-off
writes ns, pF and ohm, the flow's estimates ps, fF and kohm). The top's SDC
leaves the SRAM's 10% typical-view derate to the bank's SDC, which a flat
session does not read, so ``flat_load.tcl`` sets it again.

The top's netlist names 36 clock-tree buffers exactly like the nets they drive
(``clk_port_buffer``, ``clk_trunk_middle``, ``clk_delay_registers_0`` and so
on). Verilog does not allow this, and Icarus Verilog stops on it. In SPEF the
buffer's pins (``clk_trunk_middle:Y``) and the net's inner nodes
(``clk_trunk_middle:3``) then look alike, and OpenSTA left those 36 drivers,
the whole clock trunk, partly annotated. On the top after detailed routing,
extracted by ``make checks-standin``, the worst hold at FF read -57.5 ps with
the names as written and -20.4 ps with them apart. ``netlist.py`` therefore
writes a copy of each netlist with these instances renamed
(``clk_trunk_middle_cell``), and ``spef_stitch.py`` gives their pins the same
new names. The simulations and the flat sessions read the copies. Nothing is
skipped, and each run prints how many instances it renamed.

The scan tracer follows each chain from ``scan_in`` through scan inputs,
buffers, inverters and, at the top, through each bank copy by the bank's own
chain. It stops at a fork, at a net that reaches no scan input, or at a loop.
Every scan flop inverts, since SDFHx1 has only QN. On the bank, the traced
order and the parity at each flop must match the chain order that layout
writes (``build/vma_bank/scan_chain.txt``) position by position. Cell models
come from the slow corner's Liberty through Yosys, and each clock gate gets a
latch model, because Yosys leaves out their statetables. The SRAM takes the
bench's model.

At the top, each chain must match the top's chain file
(``build/vma/scan_chains.txt``, ``TOP_CHAIN``) in the same way. The file must
begin with its header line ``# chain position element inverted``. Chain ``c``
starts at ``scan_in[c]`` and lists the bank copy first (``u_bank0/scan_in``
on chain 0), with the parity from the ``scan_in`` port, then every top flop
and finally ``scan_out[c]``, each with the parity from the bank's
``scan_out``. The check prints the first position at which a chain differs
and fails. A missing file, a missing or different header line, an unparsed
line, a chain without its ``scan_out`` line and a chain that is in only one of
the two also fail. The order is compared before the simulation, so a
difference stops the top's run within seconds.

Layout writes the top's chain file from ``build/vma/final.odb``, and the
sign-off run folder holds no copy. The netlist read from ``TOP_OUT`` must
therefore come from the same top build as the file, or every chain differs.

The four-state bench ties every data input to 0, holds ``scan_en`` low, runs
``clk_reg`` at half of ``clk`` in phase, and releases ``rst_n`` after 8 cycles
and ``reg_rst_n`` after 6 cycles of ``clk_reg``. The core outputs are sampled
on every falling edge of ``clk`` from the core reset's end, the AXI outputs
from the register reset's end. The data buses (``eyl_data``, ``eyr_data``,
``axi_rdata``, and the bank's ``po_data`` and ``pi_data``) and ``scan_out``
are left out. The bank alone gets ``rst_n`` only, so 8 of its outputs are
checked, against 16 at the top.

The floorplan figures count the cells after the scan swap and the SRAM over
the bank's core (from ``build/vma_bank/2_1_scan.odb``), and read the channels
and the die from the top's final database, or the placed one until it exists.

Before sign-off, ``make checks-standin`` writes a level's netlist and
parasitics from a flow database in the layout of a sign-off run. A routed
database is extracted with the kit's rules (``STANDIN_EXTRACT=1``), others get
placement estimates with the clocks propagated. The estimate leaves out the
nets of ideal clocks, and the first stand-ins were written that way. Of
their 2,254 unannotated drivers, 470 remained with the bank's sign-off
extraction in place of its stand-in, and all 470 drive the top's clock tree.
The hold figures of those runs (-72.5 ps at SS) are therefore not meaningful.

The clock slew check starts a session only for a level whose SDC, or a file it
sources, sets ``set_max_transition``, and judges only the ``-clock_path``
limits that the session records. Where no level, mode and corner carries such
a limit, the check ends in ``clock_slew: N/A`` with the reason and exits 0.
``make signoff-checks`` counts it as not applicable, neither passed nor
failed, and gives the reason in its closing count. A limit that reaches no pin
fails, like any session that does not finish.

The one-row derivative (``vma_bank_row`` and ``vma_row``) reads the late
kill's SDCs followed by ``flow/sdc/row/vma_bank.sdc`` and
``flow/sdc/row/vma.sdc``, which set 80 ps on every clock in both modes.
Sign-off holds each register's clock pin to 60 ps at the typical corner. The
trees are built to 80 ps at the slow corner on every pin of the network,
buffer inputs included, which keeps the register clock pins within that
figure. The cells' own 320 ps, to which the tree builder and clock-net repair
work, would judge nothing. The trunk of the derivative's top has a repeater on
every segment longer than 60 um to meet it. Sign-off reads the same SDCs, so
its electrical check holds each level's own clock network to 80 ps as well.

We first set 60 ps on every pin, which the released trees miss at SS. With
60 ps appended to each released SDC, ``clock_slew.sh`` on the release's
sign-off runs printed the figures below, the same in func and shift. Every
pin over is the input of a tree buffer. At the top these are the trunk's
middle buffer, the register tree's delay buffer and 45 leaf buffers, and in
the bank the two buffers driven from the clock port through the SDC's driving
cell and nine leaf buffers behind the slot gates. The derivative's bank tree
came to 63.6 ps at SS on 12 leaf buffers behind the slot gates, with every
register clock pin under 30 ps, so 60 ps would have held the buffer inputs
to the register pins' figure at the typical corner.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - pins
     - worst
     - pins over 60 ps
   * - ``vma_bank``
     - SS
     - 2,406
     - 75.1 ps at ``clkbuf_0_clk/A``
     - 11
   * - ``vma_bank``
     - FF
     - 2,406
     - 44.5 ps
     - 0
   * - ``vma``, flat
     - SS
     - 23,282
     - 132.6 ps at ``clk_trunk_middle/A``
     - 119 (72 of them in the bank copies)
   * - ``vma``, flat
     - FF
     - 23,282
     - 125.1 ps at ``clk_trunk_middle/A``
     - 39

Limits
------

- With ``scan_en`` held at 1 on its port, OpenSTA passes no clock edge
  through the clock gates, and the fourth top build's flat shift session timed
  only 8,098 of its 15,908 flops and SRAMs. The shift session therefore holds
  the scan flops' SE pins at 1 and leaves the gates' SE pins free, so the
  gates pass the clock as in func mode. Every session counts the flops and
  SRAMs with a timed data pin and fails on any without.
- The top's port budgets count from the register nearest the mean clock
  arrival of the session. A flat session takes that mean over the banks' flops
  too, so its port paths are measured against another reference than the
  top's own sign-off. Each session prints the mean it used.
- ``spef_stitch.py`` reads lumped and coupling capacitors and resistors. A
  ``*CONN`` entry with a load or a slew stops it, because those values are not
  converted.
- The RTL's four-state simulation is optimistic where an ``if`` sees X. A lost
  reset is found only where the register feeds back on itself. The netlist
  models are pessimistic at muxes, so a netlist X must be traced before it is
  believed.
- The scan tracer follows buffers and inverters only. A lockup latch or any
  other cell in a chain stops it with a failure.
- The top's chain file is compared element by element, but only a chain that
  starts with its bank copy can be listed in it. A chain stitched with top
  flops ahead of the bank fails at position 1, whatever its order. The file
  and the netlist are both written from the top's final database, so the
  comparison finds a stale or wrongly written file, not a stitching fault
  that both share. The shift simulation covers that.
- ``ir_drop_total`` reads the ``drop/NET`` items of each ``ir`` check, or
  ``ir_drop_pct_NET`` figures where a report has them.
- ``clock_slew`` judges nothing on the committed SDCs of the frozen and
  ECO'd levels, which set no ``set_max_transition``, nor do the files they
  source, so it prints N/A there.
- ``clock_slew`` reads the SDC's text to decide which levels need a session,
  and follows ``source`` one level deep.

Bad inputs
----------

Every check was run on the input in ``tests/cases/`` named after it by
``make checks-cases`` (``checks/run_cases.sh``), and failed. The run read the
same sign-off outputs as the results below. The scan check has a second case,
``scan_shift.top_order``, for the top's chain file. A case named
``CHECK.VARIANT`` must end in the verdict line of ``CHECK``. Both scan cases
were last run as ``CASES="scan_shift scan_shift.top_order"
TOP_OUT=build/signoff/vma_fourth CHECKS_BUILD=build/h6/checks bash
checks/run_cases.sh``, which reads the fourth top build.

The clock slew check has a second case, ``clock_slew.no_limit``, which must
instead end in N/A with exit 0, and is listed as such in the case runner.
Both clock slew cases were last run as ``CASES="clock_slew
clock_slew.no_limit" bash checks/run_cases.sh`` on the release's sign-off
runs.

The held-pin and pending-row cases were last run with ``CASES="flat_timing
flat_timing.held"`` and ``CASES="floorplan_figures floorplan_figures.pending
floorplan_figures.pending_missing four_state"`` on the sign-off runs of the
register reset rebuild. The pending-row cases were not run with the runner
before the rule, and the flat script before the check was run on the held
case alone.

.. list-table::
   :header-rows: 1

   * - key
     - bad input
     - what the check printed
   * - ``flat_timing``
     - ``CHECK_SDC=tests/cases/flat_timing.sdc``, a setup uncertainty of one
       period on ``clk``
     - ``FAIL func/SS setup -917.5 ps`` (-2.5 ps with the committed SDC)
   * - ``flat_timing.held``
     - ``CHECK_SDC=tests/cases/flat_timing_held.sdc`` on the ECO'd pair, the
       patched SDC with ``u_bank0/po_rsvd`` held at 0
     - ``FAIL func/SS ... 16956 of 16956 flops and SRAMs timed ... 1 of 3264
       bank pins held by a case value (u_bank0/po_rsvd)``, in every mode and
       corner; the script before this check printed ``PASS`` on the same
       input, with every flop counted as timed
   * - ``insertion_delay``
     - ``CHECK_SDC=tests/cases/insertion_delay.sdc``, ``clk_reg`` held at 0
     - ``FAIL 122 sinks without arrival`` and ``FAIL clk_reg reaches none of
       the sinks`` (all 122 reached with the committed SDC)
   * - ``scan_shift``
     - ``tests/cases/scan_shift.py --fault``, the middle flop's SE tied low
     - ``FAIL vma_bank scan_in to scan_out, 1625 flops, inverted, first known
       bit after no cycles, 65 of 65 bits wrong``
   * - ``scan_shift.top_order``
     - ``tests/cases/scan_chains_swap.py``, a copy of the top's chain file with
       positions 183 and 184 of chain 0 (``right_credits[5]`` and
       ``right_credits[7]``) swapped
     - ``vma chain 0 position 183 is right_credits[7]$_SDFFE_PN0P_ parity 1
       in ...``, ``the netlist has right_credits[5]$_SDFFE_PN0P_ parity 1``
       and ``FAIL 1 of 8 chains differ from ...`` (the unchanged file agrees)
   * - ``four_state``
     - ``tests/cases/four_state.py``, ``axi_rvalid`` left out of the register
       reset
     - ``FAIL vma rtl, 16 control outputs over 40 cycles after reset, 74
       unknown samples axi_arready axi_rvalid``
   * - ``slvt_share``
     - ``tests/cases/slvt_share.v``, three SLVT cells of four
     - ``FAIL vma_bank 75.0% SLVT of 4 cells``
   * - ``floorplan_figures``
     - ``tests/cases/floorplan_figures.tcl``, ``u_bank1`` moved 5 um east in
       the placed top
     - ``FAIL channels widest 16.976 um between u_bank0 and u_bank1``
   * - ``floorplan_figures.pending``
     - the same placed top, with the die aspect's row in ``signoff/pending``
     - the channel line is reported as not on the pending list, and the
       check fails
   * - ``floorplan_figures.pending_missing``
     - a missing database, with the die aspect's row in ``signoff/pending``
     - ``FAIL missing ...missing.odb``, and the check fails
   * - ``ir_drop_total``
     - ``tests/cases/ir_drop_total/``, reports with 0.80% and 2.30% on VDD
     - ``FAIL VDD 3.10% (bank 0.80%, top 2.30%), limit 3%``
   * - ``clock_slew``
     - ``TOP_SDC=tests/cases/clock_slew.sdc``, a 5 ps clock-path limit
     - ``FAIL vma/func/SS 23282 pins, worst 132.6 ps ... 23170 over``
   * - ``clock_slew.no_limit``
     - ``TOP_SDC=tests/cases/clock_slew_no_limit.sdc``, a slew limit on the
       whole design and none on the clock paths
     - ``vma/func/SS sets no -clock_path limit`` in each session, then ``N/A
       set_max_transition is set but never with -clock_path (vma)``

Latest results
--------------

The figures below are those of ``make signoff`` on a clean checkout of
commit ``493ebac`` (runs/release.rst, section Release 2.0 run). The checks
read the sign-off runs of the frozen levels with ``make signoff-checks``,
those of the ECO'd levels with ``make signoff-checks-eco`` and those of the
derivative with ``make signoff-checks-row``. All six runs gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - key
     - frozen levels
     - ECO'd levels
     - derivative
   * - ``flat_timing``
     - pass: setup +15.2 ps (func/SS), hold +4.9 ps (func/FF), 15,908 of
       15,908 flops and SRAMs timed in every session, every driver
       annotated, no bank pin held by a case value
     - pass: setup +15.2 ps, hold +4.6 ps, 16,956 of 16,956 timed
     - pass: setup +6.8 ps, hold +7.6 ps, 16,956 of 16,956 timed
   * - ``insertion_delay``
     - pass: 491.1 ps from ``clk`` (limit 595), 449.8 ps from ``clk_reg``
       (limit 714)
     - pass: 491.1 ps and 449.8 ps
     - pass: 465.5 ps and 466.6 ps
   * - ``scan_shift``
     - pass: the bank's chain of 1,625 flops and the top's eight chains of
       1,986 to 1,990, each equal to its chain file
     - pass: 1,756 flops in the bank, 2,117 to 2,121 in each top chain
     - pass: 1,756 flops in the bank, 2,117 to 2,121 in each top chain
   * - ``four_state``
     - pass: RTL and final netlists of both levels
     - pass: the patched RTL and the ECO'd netlists
     - pass: the patched RTL and the derivative's netlists
   * - ``slvt_share``
     - pass: bank 0.5% (41 of 8,206 cells), top 0.5% (70 of 14,257)
     - pass: bank 0.5% (45 of 9,138), top 0.5% (70 of 14,259)
     - pass: bank 0.1% (12 of 9,184), top 0.6% (88 of 14,594)
   * - ``floorplan_figures``
     - fail, pending: aspect 1.39:1 (31% from 2:1); channels 11.976 um and
       utilization 52.8% pass
     - the same
     - pass: aspect 2.00:1, channels 3.528 um, utilization 52.5%
   * - ``ir_drop_total``
     - pass: VSS 1.44% (bank 0.10%, top 1.33%)
     - pass: VSS 1.51% (bank 0.14%, top 1.37%)
     - pass: VSS 1.72% (bank 0.17%, top 1.55%)
   * - ``clock_slew``
     - not applicable, no SDC sets ``set_max_transition -clock_path``
     - the same
     - pass: worst 63.7 ps at SS against 80 ps
