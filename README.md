# Nantes-VMA

Nantes-VMA is the stereo viewport multicast arbiter of a headset GPU. It takes
each primitive once from the geometry engine as two 128-bit beats and delivers
it, in order, to the raster cores of both eyes over two credit links, holding it
in one of eight bank partitions until both eyes have taken it. Barriers divide
the stream into epochs, and AXI4-Lite registers give status and counters. The
block is built in ASAP7 for 1.06 GHz (0.943 ns) at SS, 0.63 V and 100 C, as
eight hardened copies of `vma_bank` (each with one 256x128 SRAM) under the top
level `vma`. A derivative, `vma_bank_row` under `vma_row`, lays the same
function with the late kill out in one row of eight tall banks, at 2:1.

![vma_row routed](runs/row_routed.png)

The routed one-row derivative top, drawn from its GDS (tenth run): eight
tall bank outlines (dark blue) with their SRAMs against the outer edges
(light blue), banks 0 to 3 upright and 4 to 7 mirrored, the west column and
the north and south bands with the top's own cells (green), the top's
signal wires on M6 and M7 (orange), the clock trunk along the row's centre
line on M6 (purple), and the ports on the west, north and south edges
(red). The released top's picture is runs/top_routed.png.

## Targets and results

Each row names the run that gave its figure. Every figure comes from one
`make signoff` on a clean checkout of commit `493ebac` with an empty build
folder (release 2.0, runs/release.rst). The released levels come from the
frozen RTL, and the ECO'd levels from the late kill's patches in `eco/` on
those databases (runs/eco.rst). The SRAM has a typical timing view only, so
every timing figure that rests on it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| latency, idle block | at most 12 cycles | 10 cycles | testbench `idle` (`kill` on the ECO'd levels) |
| left-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload`, with and without kills |
| right-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload`, with and without kills |
| sign-off, `vma_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 passed: setup +47.2 ps, hold +3.9 ps, drop 0.131% | `signoff run signoff/vma_bank.toml --record` |
| sign-off, `vma` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +15.2 ps, hold +4.9 ps, port skew 45.5 ps, worst slew 289.5 ps, drop 1.33% | `signoff run signoff/vma.toml --record` |
| sign-off, `vma_bank_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +44.3 ps, hold +3.9 ps, 131 new flops among 934 added cells, 1,841 of 9,243 nets routed again | `signoff run signoff/vma_bank_eco.toml --record` |
| sign-off, `vma_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 passed: setup +15.2 ps, hold +5.1 ps, drop 1.37%, two delay cells on the reserved-bit returns | `signoff run signoff/vma_eco.toml --record` |
| flat timing across both levels, func and shift | no negative slack | setup +15.2 ps (func/SS), hold +4.9 ps (func/FF), all 15,908 flops and SRAMs timed in both modes, no bank pin held by a case value; ECO'd levels, with their patched SDC: setup +15.2 ps, hold +4.6 ps, all 16,956 timed, no bank pin held | `make signoff-checks`, `make signoff-checks-eco` (`flat_timing`) |
| insertion delay, flat at SS | at most 595 ps (714 ps from `clk_reg`) | 491.1 ps (449.8 ps); ECO'd levels: 491.1 ps (449.8 ps) | `insertion_delay` |
| static IR drop | at most 3% per rail, 1% in a bank and 2% in the top | bank 0.10%, top 1.33%, together 1.44% (VSS); ECO'd levels 0.14%, 1.37%, 1.51% | sign-off runs and `ir_drop_total` |
| SLVT share | at most 28% at each level | 0.5% (bank), 0.5% (top), the same on the ECO'd levels | `slvt_share` |
| scan shift through every chain | every chain shifts | 1 chain in the bank (1,625 flops), 8 at the top (1,986 to 1,990), each in the order of its chain file; ECO'd levels: 1,756 flops in the bank, 2,117 to 2,121 in each top chain | `scan_shift` |
| no unknown control output after reset | none | 0 of 8 (bank) and 16 (top), RTL and netlists | `four_state` |
| ECO'd bank's pins and outline | identical to the frozen bank's | pins, pin order, outline and the place of every kept cell unchanged; two tie cells removed | `frozen` in `signoff run signoff/vma_bank_eco.toml` |
| killed primitives | pass the testbench | 12 of 12 runs and the monitor bench; 1,809 kills to both eyes in `kill` | `signoff run signoff/vma_eco.toml` |
| cells as placed | about 190,000 | 81,235 at placement (8 banks of 8,150 and 16,032 in the top) | [runs/synthesis.rst](runs/synthesis.rst) |
| die area at the freeze | at most 4,871 um2 (bank), 58,938 um2 (top) | 4,870.9 and 58,937 um2 | `goals` in the sign-off runs |
| bank starting utilization | 53% | 52.8% | `floorplan_figures` |
| channels between banks | at most 12 um | 11.976 um | `floorplan_figures` |
| die aspect | about 2:1, wide east-west | 1.39:1, a miss (one row of the released banks: 4.66:1; the derivative: 2.00:1) | `floorplan_figures`, [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at `vma_bank` and `vma` with the monitor bench, 96.7% and 90.0% by the design's own bench alone | `mutants` in the sign-off runs |
| coverage of lines and branches | 90% | 99.60% and 99.44% (`vma`) | `coverage` in the sign-off runs |

### One-row derivative

The derivative's figures, each with its run and the commit that made it.
Both levels are signed off and our own checks pass on the pair, in the same
`make signoff` run. The decision point is that of runs/row_decision.rst.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off, `vma_bank_row` | SIGNOFF PASS | SIGNOFF PASS, 27 passed: setup +19.9 ps, hold +1.8 ps, drop 0.19% (VDD) | `signoff run signoff/vma_bank_row.toml --record` | `493ebac` |
| sign-off, `vma_row` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +6.8 ps, hold +14.6 ps, port skew 42.6 ps, drop 1.55% (VSS), worst slew 270.5 ps | `signoff run signoff/vma_row.toml --record` | `493ebac` |
| die aspect | about 2:1, wide east-west | 2.00:1 (337.554 x 168.480 um, 56,871 um2) | `make signoff-checks-row` | `493ebac` |
| bank starting utilization | 53% | 52.5% | `make signoff-checks-row` | `493ebac` |
| channels between banks | at most 12 um | 3.528 um | `make signoff-checks-row` | `493ebac` |
| placed worst slack at SS, decision point | bank at least +113 ps, top at least +11 ps | bank +138.4 ps, top +20.5 ps | runs/row_decision.rst | `05e25d6` |
| insertion delay | at most 595 ps (714 ps on `clk_reg`) | 465.5 ps and 466.6 ps, flat across both levels | `make signoff-checks-row` | `493ebac` |
| IR drop, both levels together | at most 3% per rail (1% bank, 2% top) | VDD 1.49%, VSS 1.72% | `make signoff-checks-row` | `493ebac` |
| clock path slew | 80 ps at SS, the SDC's clock-path limit | 63.7 ps | `make signoff-checks-row` | `493ebac` |
| flat timing across both levels | setup and hold met, every flop and SRAM timed | setup +6.8 ps, hold +7.6 ps, 16,956 of 16,956 timed, no bank pin held by a case value | `make signoff-checks-row` | `493ebac` |
| latency, throughput, killed primitives | as above | 10 cycles, 1000 and 1000 beats per kcycle, every run passes | bench of `signoff run signoff/vma_bank_row.toml` | `493ebac` |

## Status

`make signoff` on a clean checkout of commit `493ebac`, with an empty build
folder, gave SIGNOFF PASS at all six levels and exited 0 after 182 minutes
(runs/release.rst). That run is release 2.0, and `signoff run --release`
then passed at every level. The run's final DEF at every level is byte for
byte the one that the earlier sign-off runs after the register reset change
had read (runs/register_reset.rst), so every database of the hand-off is
built by make from the checkout. Release 1.1 is commit
`ae1377f`, with the RTL before that change.

| level | sign-off in the release 2.0 run |
|---|---|
| `vma_bank` | SIGNOFF PASS, 28 passed |
| `vma_bank_eco` | SIGNOFF PASS, 29 passed |
| `vma_bank_row` | SIGNOFF PASS, 27 passed |
| `vma_row` | SIGNOFF PASS, 29 passed |
| `vma` | SIGNOFF PASS, 29 passed |
| `vma_eco` | SIGNOFF PASS, 30 passed |

Each run is recorded in [runs/signoff.csv](runs/signoff.csv) (`--record`).
Our own checks pass on the derivative pair (8 of 8). On the released pair
they pass but for the die aspect (6 passed, 1 open, and `clock_slew` not
applicable since the released SDC sets no clock-path limit), and on the
ECO'd pair alike, with the ECO'd top's patched SDC. The released levels' die
aspect, 1.39:1 against about 2:1, stands in
[signoff/pending](signoff/pending). In two rows a bank at 53% is narrower
than its SRAM is tall, and the SRAM can't be turned by a quarter. Since that
miss stays open, the released design is not signed off as a whole. The
one-row derivative, at 2.00:1, passes every check.

`make handoff` builds the hand-off views of every level in `build/handoff`:
GDS, LEF, netlist, the SDC of each sign-off mode (`func` and `shift`),
Liberty in the functional mode and SPEF for each corner
(doc/integration.rst, section Hand-off views).

CI runs `make test`: `signoff run --only lock,design,bench,mutants` at both
frozen levels (with coverage at the top), the patched bench at both ECO'd
levels (with mutants in the bank and coverage at the top) and at the
derivative's top, the flow through global placement of the bank with its
constraint, macro and supply checks, the floorplan check, and `signoff run
--early` at all six levels (on the placed bank, and on the synthesized
netlists of the others).

`make signoff` rebuilds every level to GDS, the ECO'd ones and the derivative
included, and runs the sign-off command at each level (`--record`), our own
checks on each pair of levels and the hand-off views. Each step waits for
the results that it reads, so the derivative's bank, placement and trees are
built beside the released levels. A top's route stages and its sign-off run
hold more memory than any other step, so no two of them run at once. The
three tops are routed one at a time (the released top, the derivative, then
the ECO'd top), and their sign-off runs follow. Each step writes its log in
`build/signoff/steps`. Every step runs, and the target fails at the end if
any failed. It takes hours and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, frozen |
| `eco/` | the late kill's patches to the RTL, the bench and the top's SDC, and the ECO scripts |
| `tb/` | the self-checking top-level testbench and the behavioural models of the SRAM and clock-gate cells |
| `model/` | the reference model that the testbench uses, and two Murphi protocol models |
| `flow/` | constraints by level and mode, and the Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configurations and the specification's limits |
| `designs/` | what the sign-off tool reads of each level's sources |
| `doc/` | the plan, the interface specification, the integration notes, the protocol models and the design review |
| `runs/` | the run table, records of the runs that decided something, and layout pictures |
| `tests/` | the CI driver and the bad inputs that each of our own checks was seen to fail on |

## Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, version 1.6d), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, and OpenROAD-flow-scripts' ASAP7 platform
files at `$FLOW_HOME/platforms/asap7`, which the flow reads where they lie.
`make model` also needs Debian's `rumur` and a C compiler.

## Commands

| command | what it does |
|---|---|
| `make test` | the checks that CI runs on every landing (`tests/ci.sh`) |
| `make bank-place`, `make top-place` | each level through placement |
| `make ci-flow` | the bank through global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply |
| `make check-floorplan` | holds the placed bank to the floorplan and scan targets |
| `make model` | both protocol models, outside CI |
| `make bank-final bank-views`, `make top-final` | each frozen level to GDS, and the bank's views for the top |
| `make eco-src` | the late kill's patches applied to a copy of the sources in `build/eco/src` |
| `make bank-eco bank-eco-views`, `make top-eco` | the late kill as an ECO on the bank's routed database, its views, and the top with the ECO'd banks |
| `make row-bank-final row-bank-views`, `make row-top-final` | the one-row derivative's levels to GDS, in a working tree of the patched sources (`build/row/src`) |
| `make check-row-bumps` | compares the derivative's bump list in its sign-off configuration with the one its grid script derives |
| `make signoff-checks-row` | our own checks on the derivative pair |
| `make handoff` | GDS, LEF, netlist, the SDC of each sign-off mode, and Liberty (functional mode) and SPEF per corner of every level, in `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command at each level, `make signoff-checks`, `make signoff-checks-eco` and `make signoff-checks-row`, then `make handoff` |
| `make release` | after `make signoff`, `signoff run --release` at each level, in `build/signoff/release_*` |

`build/` is a scratch folder. It can be a link to a cache outside the checkout,
and every stage is redone when the content of its inputs changes.
