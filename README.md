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

STATUS_TABLE

## Status

STATUS_TEXT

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
