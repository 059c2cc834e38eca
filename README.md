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

Each row names the run that gave its figure. The frozen levels come from the
frozen RTL (commit `6f5ce4f`), the bank's build of the freeze and the top's
fifth build (runs/top_fifth_build.rst), and the ECO'd levels from the late
kill's patches in `eco/` on those databases (runs/eco.rst). `make signoff`
from a clean checkout of commit `92df991` gave every figure again
(runs/release.rst). The SRAM has a typical timing view only, so every timing
figure that rests on it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| latency, idle block | at most 12 cycles | 10 cycles | testbench `idle` (`kill` on the ECO'd levels) |
| left-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload`, with and without kills |
| right-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload`, with and without kills |
| sign-off, `vma_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 passed: setup +47.2 ps, hold +3.9 ps, drop 0.131% | `signoff run signoff/vma_bank.toml --record` |
| sign-off, `vma` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +25.8 ps, hold +8.1 ps, port skew 27.4 ps, worst slew 308.8 ps, drop 1.33% | `signoff run signoff/vma.toml --record` |
| sign-off, `vma_bank_eco` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +44.3 ps, hold +3.9 ps, 131 new flops among 934 added cells, 1,841 of 9,243 nets routed again | `signoff run signoff/vma_bank_eco.toml` |
| sign-off, `vma_eco` | SIGNOFF PASS | SIGNOFF PASS, 30 passed: setup +25.8 ps, hold +8.1 ps, drop 1.37%; no delay cell needed, the reserved-bit returns have 29.4 ps of hold | `signoff run signoff/vma_eco.toml` |
| flat timing across both levels, func and shift | no negative slack | setup +25.8 ps (func/SS), hold +6.1 ps (func/FF), all 15,908 flops and SRAMs timed in both modes; ECO'd levels: setup +25.8 ps, hold +4.6 ps, all 16,956 timed | `make signoff-checks`, `make signoff-checks-eco` (`flat_timing`) |
| insertion delay, flat at SS | at most 595 ps (714 ps from `clk_reg`) | 466.3 ps (432.9 ps); ECO'd levels: 473.1 ps (432.9 ps) | `insertion_delay` |
| static IR drop | at most 3% per rail, 1% in a bank and 2% in the top | bank 0.13%, top 1.33%, together 1.44% (VSS); ECO'd levels 0.14%, 1.37%, 1.51% | sign-off runs and `ir_drop_total` |
| SLVT share | at most 28% at each level | 0.5% (bank), 0.4% (top), the same on the ECO'd levels | `slvt_share` |
| scan shift through every chain | every chain shifts | 1 chain in the bank (1,625 flops), 8 at the top (1,986 to 1,990), each in the order of its chain file; ECO'd levels: 1,756 flops in the bank, 2,117 to 2,121 in each top chain | `scan_shift` |
| no unknown control output after reset | none | 0 of 8 (bank) and 16 (top), RTL and netlists | `four_state` |
| ECO'd bank's pins and outline | identical to the frozen bank's | pins, pin order, outline and the place of every kept cell unchanged; two tie cells removed | `frozen` in `signoff run signoff/vma_bank_eco.toml` |
| killed primitives | pass the testbench | 11 of 11 runs and the monitor bench; 1,809 kills to both eyes in `kill` | `signoff run signoff/vma_eco.toml --only bench` |
| cells as placed | about 190,000 | 81,235 at placement (8 banks of 8,150 and 16,032 in the top) | [runs/synthesis.rst](runs/synthesis.rst) |
| die area at the freeze | at most 4,871 um2 (bank), 58,938 um2 (top) | 4,870.9 and 58,937 um2 | `goals` in the sign-off runs |
| bank starting utilization | 53% | 52.8% | `floorplan_figures` |
| channels between banks | at most 12 um | 11.976 um | `floorplan_figures` |
| die aspect | about 2:1, wide east-west | 1.39:1, a miss (one row of the released banks: 4.66:1; the derivative: 2.00:1) | `floorplan_figures`, [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both frozen levels with the monitor bench, 96.7% and 90.0% by the design's own bench alone | `signoff run --only mutants` |
| coverage of lines and branches | 90% | 99.60% and 99.44% (`vma`) | `signoff run --only coverage` |

### One-row derivative

The derivative's figures, each with its run and the commit that made it.
Both levels are signed off and our own checks pass on the pair
(runs/row_flow.rst). The top's figures come from its tenth run, `make
row-top-final` from the detailed route of the ninth run, whose global and
detailed routes ran by hand with the committed scripts.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| sign-off, `vma_bank_row` | SIGNOFF PASS | SIGNOFF PASS, 27 passed: setup +19.9 ps, hold +1.8 ps, drop 0.19% (VDD) | `signoff run signoff/vma_bank_row.toml --record` | `9b68fd8` |
| sign-off, `vma_row` | SIGNOFF PASS | SIGNOFF PASS, 29 passed: setup +8.8 ps, hold +8.2 ps, drop 1.55% (VSS), worst slew 262.5 ps | `signoff run signoff/vma_row.toml --record` | `18536fc` |
| die aspect | about 2:1, wide east-west | 2.00:1 (337.554 x 168.480 um, 56,871 um2) | `floorplan_figures` on the placed top | `094ab38` |
| bank starting utilization | 53% | 52.5% | `floorplan_figures` | `9b68fd8` |
| channels between banks | at most 12 um | 3.528 um | `floorplan_figures` | `094ab38` |
| placed worst slack at SS, decision point | bank at least +113 ps, top at least +11 ps | bank +138.4 ps, top +20.5 ps | runs/row_decision.rst | `05e25d6` |
| insertion delay | at most 595 ps (714 ps on `clk_reg`) | 497.0 ps and 496.6 ps, flat across both levels | `make signoff-checks-row` on the tenth run | `18536fc` |
| IR drop, both levels together | at most 3% per rail (1% bank, 2% top) | VDD 1.48%, VSS 1.72% | `make signoff-checks-row` on the tenth run | `18536fc` |
| clock path slew | 80 ps at SS, the SDC's clock-path limit | 79.6 ps | `make signoff-checks-row` on the tenth run | `18536fc` |
| flat timing across both levels | setup and hold met, every flop and SRAM timed | setup +1.0 ps, hold +1.9 ps, 16,956 of 16,956 timed | `make signoff-checks-row` on the tenth run | `18536fc` |
| latency, throughput, killed primitives | as above | 10 cycles, 1000 and 1000 beats per kcycle, every run passes | bench of `signoff run signoff/vma_bank_row.toml` | `9b68fd8` |

## Status

Release 1.1 is commit `ae1377f`. `make signoff` from a clean checkout of
commit `92df991`, whose build inputs are the same (`ae1377f` adds run
records and documents), with `build/` linked to an empty cache folder,
exited 0 after 118 minutes on eight threads and gave the figures above, and
`signoff run --release` ran from a checkout of `ae1377f` on that build
(runs/release.rst). Release 1.1 differs from release 1.0 (commit `72affee`)
in the ECO's detailed route, which now keeps the frozen bank's wires: 1,841
of the bank's 9,243 nets have wires that differ from the frozen bank's,
against 5,920 in release 1.0, which cleared every signal wire (runs/eco.rst).

Both frozen levels and both ECO'd levels are signed off: one full run of
`signoff run` at each level, with nothing left out, gave SIGNOFF PASS, and
the runs are recorded in [runs/signoff.csv](runs/signoff.csv). `signoff run
--release` on the clean build then passed at every level: `vma_bank` 29
passed, `vma` 30, `vma_bank_eco` 30 and `vma_eco` 31.
The late kill is an ECO on the bank's signed-off routed database (scripts
and patches in `eco/`), and the top with eight ECO'd banks needed no change
beyond its SDC. Our own checks pass on both pairs of levels but one: the die
aspect is 1.39:1 against about 2:1, because in two rows a bank at 53% is
narrower than its SRAM is tall, and the SRAM can't be turned by a quarter.
It stands in [signoff/pending](signoff/pending). The one-row derivative
reaches 2.00:1 with taller, narrower banks, and both of its levels are
signed off (`vma_bank_row` 27 passed, `vma_row` 29), with our own checks
passing on the pair (`make signoff-checks-row`, 8 of 8). `signoff run
--release` passes on both derivative levels' current builds (`vma_bank_row`
28 passed, `vma_row` 30). Its hand-off views are made by `make handoff`.

Still open:

- a clean `make row-top-final` of the derivative top from its tree
  database. Its signed-off build ran the global and detailed routes by hand
  with the committed scripts, and make then ran the stages after them;
- release 2.0, which needs `make signoff` from a clean checkout to give SIGNOFF
  PASS at all six levels; it has not been run;
- the released levels' die aspect above, which the derivative reaches.

`make handoff` builds the hand-off views of every level in `build/handoff`:
GDS, LEF, netlist, self-contained SDC, and Liberty and SPEF for each corner.

CI runs `make test`: `signoff run --only lock,design,bench,mutants` at both
frozen levels (with coverage at the top), the patched bench at both ECO'd
levels (with mutants in the bank and coverage at the top) and at the
derivative's top, the flow through global placement of the bank with its
constraint, macro and supply checks, the floorplan check, and `signoff run
--early` at all six levels (on the placed bank, and on the synthesized
netlists of the others).

`make signoff` rebuilds every level to GDS, the ECO'd ones and the derivative
included, and runs the sign-off command at each level, our own checks on
each pair of levels and the hand-off views. It takes hours and runs outside
CI.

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
| `make handoff` | GDS, LEF, netlist, SDC, and Liberty and SPEF per corner of every level, in `build/handoff` |
| `make signoff` | every level to GDS, the sign-off command at each level, `make signoff-checks`, `make signoff-checks-eco` and `make signoff-checks-row`, then `make handoff` |
| `make release` | after `make signoff`, `signoff run --release` at each level, in `build/signoff/release_*` |

`build/` is a scratch folder. It can be a link to a cache outside the checkout,
and every stage is redone when the content of its inputs changes.
