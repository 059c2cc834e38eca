#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

# Data buses, and scan_out, which shows the last flop of a chain in functional
# mode, may stay unknown after reset. Every other output is checked.
UNCHECKED = {"eyl_data", "eyr_data", "axi_rdata", "scan_out", "po_data", "pi_data"}
REGISTER_OUTPUTS = re.compile(r"^axi_")
RESETS = [                  # port, its clock, minimum length in cycles of that clock
    ("rst_n", "clk", 8),
    ("reg_rst_n", "clk_reg", 6),
]
CHECKED_CYCLES = 40         # of clk after each release
MODELS = ["tb/models/fakeram_256x128.sv"]
RTL_MODELS = ["tb/models/icg_model.sv"]


def rtl_ports(path):
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", open(path).read(),
                                             re.M):
        ports.append((name, direction, width or ""))
    return ports


def testbench(level, ports, package):
    names = {name for name, _, _ in ports}
    resets = [(port, clock, length) for port, clock, length in RESETS if port in names]
    lines = ["`timescale 1ps/1ps", "module four_state_tb;"]
    if package:
        lines.append("  import vma_pkg::*;")
    lines += ["  reg clk = 0;", "  reg clk_reg = 0;"]
    lines += [f"  reg {port} = 0;" for port, _, _ in resets]
    lines += [f"  integer {port}_release = -1;" for port, _, _ in resets]
    connections = []
    checked = []
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};")
            if name not in UNCHECKED:
                checked.append(name)
        elif name not in {"clk", "clk_reg"} | {port for port, _, _ in resets}:
            lines.append(f"  reg {width} {name} = 0;")
        connections.append(f".{name}({name})")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines += [
        "  // clk_reg rises with every second rising edge of clk, in the same time step.",
        "  always #500 begin",
        "    clk = ~clk;",
        "    if (clk) clk_reg = ~clk_reg;",
        "  end",
        "  integer cycle = 0;",
        "  integer unknown = 0;",
        "  integer checks = 0;",
    ]
    for port, clock, length in resets:
        lines += [
            "  initial begin",
            f"    repeat ({length}) @(posedge {clock});",
            f"    #100 {port} = 1;",
            f"    {port}_release = cycle;",
            "  end",
        ]
    lines.append("  always @(negedge clk) begin")
    for name in checked:
        release = "reg_rst_n_release" if REGISTER_OUTPUTS.match(name) else "rst_n_release"
        lines += [
            f"    if ({release} >= 0) begin",
            "      checks = checks + 1;",
            f"      if ((^{name}) === 1'bx) begin",
            "        unknown = unknown + 1;",
            f'        $display("UNKNOWN {name} %b at cycle %0d, %0d after its reset ended", {name}, cycle, '
            f"cycle - {release});",
            "      end",
            "    end",
        ]
    ended = " && ".join(f"{port}_release >= 0 && cycle > {port}_release + {CHECKED_CYCLES}" for port, _, _ in resets)
    lines += [
        "    cycle = cycle + 1;",
        f"    if ({ended}) begin",
        f'      $display("FOUR_STATE DONE %0d checks of {len(checked)} outputs, %0d unknown", checks, unknown);',
        "      $finish;",
        "    end",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vma_bank", "vma"])
    parser.add_argument("--view", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--bank", help="the bank's final netlist")
    parser.add_argument("--top", help="the top's final netlist")
    parser.add_argument("--design", help="the level's design file, designs/LEVEL.json unless given")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file to take in place of one")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    if args.view == "rtl":
        files = json.load(open(args.design or f"designs/{args.level}.json"))["files"]
        for entry in args.replace:
            original, _, copy = entry.partition("=")
            if original not in files:
                raise ValueError(f"{original} is not an RTL file")
            files[files.index(original)] = copy
        ports = rtl_ports(next(path for path in files if pathlib.Path(path).name == f"{args.level}.sv"))
        files = files + RTL_MODELS + MODELS
    else:
        module = netlist.read(args.top if args.level == "vma" else args.bank)[args.level]
        ports = [(name, direction, "" if width is None else f"[{width - 1}:0]") for name, direction, width in module.ports]
        files = [str(cell_models.build(build / "cells_SS.v"))] + MODELS
        for level, path in (("vma_bank", args.bank), ("vma", args.top))[:2 if args.level == "vma" else 1]:
            copy = build / f"{args.level}_{level}_final.v"
            renamed = netlist.renamed_copy(path, copy)
            if renamed:
                print(f"four_state: {len(renamed)} instances of {path} renamed apart from nets of the same name")
            files.append(str(copy))
    bench, checked = testbench(args.level, ports, args.view == "rtl")
    run = f"{args.level}_{args.view}"
    bench_file = build / f"{run}_tb.sv"
    bench_file.write_text(bench)

    image = build / f"{run}.vvp"
    compile_log = build / f"{run}_compile.log"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"] + files + [str(bench_file)],
                              stdout=open(compile_log, "w"), stderr=subprocess.STDOUT, timeout=args.timeout)
    if compiled.returncode:
        errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
        raise ValueError(f"iverilog failed: {errors[:1]}")
    log = build / f"{run}.log"
    subprocess.run(["vvp", "-n", str(image)], check=True, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                   timeout=args.timeout)

    done = None
    unknown = []
    for line in open(log):
        if line.startswith("FOUR_STATE DONE"):
            done = line.split()
        elif line.startswith("UNKNOWN"):
            unknown.append(line.split()[1])
    if done is None:
        raise ValueError(f"the simulation did not finish (see {log})")
    names = sorted(set(unknown))
    verdict = "FAIL" if unknown else "PASS"
    print(f"four_state: {verdict} {args.level} {args.view}, {len(checked)} control outputs over {CHECKED_CYCLES} cycles after "
          f"reset, {len(unknown)} unknown samples {' '.join(names[:6])}")
    return bool(unknown)


if __name__ == "__main__":
    try:
        failed = main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"four_state: FAIL {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)
