# Nantes-VMA

Nantes-VMA is the stereo viewport multicast arbiter of a headset GPU. It takes
each primitive once from the geometry engine as two 128-bit beats and delivers
it, in order, to the raster cores of both eyes over two credit links, holding it
in one of eight bank partitions until both eyes have taken it. Barriers divide
the stream into epochs, and AXI4-Lite registers give status and counters. The
block is built in ASAP7 for 1.06 GHz (0.943 ns) at SS, 0.63 V and 100 C, as
eight hardened copies of `vma_bank` (each with one 256x128 SRAM) under the top
level `vma`.

![vma placed](runs/top_placed.png)

The top level after placement: two rows of four banks, the south row mirrored,
the spine between them, the sequencers and return trees in the north and south
strips, and ingress, matcher and registers in the west column.

## Targets and results

Figures from runs of commit `b5e4992` unless a row says otherwise. The SRAM has
a typical timing view only, so every timing figure that rests on it is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| latency, idle block | at most 12 cycles | 10 cycles | testbench `idle` (`signoff run --only bench`) |
| left-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload` |
| right-eye throughput | at least 1000 beats per kcycle | 1000 | testbench `workload` |
| placed setup slack at SS, `vma_bank` | no worse than -47 ps (5% of 943 ps) | +109.6 ps, ideal clocks | `make bank-place`, [runs/bank_placement.rst](runs/bank_placement.rst) |
| placed setup slack at SS, `vma` | no worse than -47 ps | +30.9 ps, ideal clocks, bank views before the bank's clock tree | `make top-place`, [runs/top_placement.rst](runs/top_placement.rst) |
| cells as placed | about 190,000 | 81,235 (8 banks of 8,150 and 16,032 in the top) | [runs/synthesis.rst](runs/synthesis.rst) |
| synthesized cells, `vma_bank` | at most 1.5 x 44,000 | 6,449 and the SRAM | [runs/synthesis.rst](runs/synthesis.rst) |
| synthesized cells, `vma` | at most 1.5 x 28,000 | 8,436 and 8 banks | [runs/synthesis.rst](runs/synthesis.rst) |
| bank starting utilization | 53% | 52.8% | [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| channels between banks | at most 12 um | 11.976 um | [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| die aspect | about 2:1, wide east-west | 1.39:1, a miss | [runs/floorplan_study.rst](runs/floorplan_study.rst) |
| SLVT share | at most 28% at each level | 0% at placement | `make bank-place`, `make top-place` |
| mutants caught | 26 of 30 and 14 of 20 | 29 and 18 (`vma`), 28 and 18 (`vma_bank`) | `signoff run --only mutants` |
| coverage of lines and branches | 90% | 99.59% and 99.42% | `signoff run --only coverage` |
| insertion delay | at most 595 ps (714 ps from `clk_reg`) | not measured yet | |
| static IR drop | at most 3% per rail (1% bank, 2% top) | 0.143% in the bank; the top not measured yet | bank sign-off run |
| sign-off, `vma_bank` | SIGNOFF PASS | SIGNOFF PASS (setup +53.4 ps, hold +6.8 ps) | `signoff run signoff/vma_bank.toml --record` at commit `6aec24e`, [runs/bank_back_end.rst](runs/bank_back_end.rst) |
| sign-off, `vma` | SIGNOFF PASS | not run in full yet | |

## Status

The design is not signed off. The RTL, the testbench, the protocol models and
the flow through placement at both levels have landed, and CI runs
`signoff run --only lock,design,bench,mutants` at both levels (with coverage at
the top), the flow through global placement of the bank, the floorplan check
and `signoff run --early` at both levels. Clock trees, routing, GDS and a full
sign-off run of each level are the next work, and the open items stand in
[signoff/pending](signoff/pending). The die aspect misses 2:1, because a bank
at 53% is narrower than its SRAM is tall and the SRAM can't be turned by a
quarter. The RTL is not frozen yet.

The sign-off command is the only judge of sign-off. Where this README or the
run records give a figure of our own, it is marked as such.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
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

`build/` is a scratch folder. It can be a link to a cache outside the checkout,
and every stage is redone when the content of its inputs changes.
