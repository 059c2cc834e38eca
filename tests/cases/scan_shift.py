#!/usr/bin/env python3
"""Writes a copy of a level's netlist. With --stitch, its scan flops are
stitched in netlist order, for netlists from before the chains are stitched in
layout. With --fault, the scan enable of the bank's middle scan flop is tied
low, so that flop takes its functional input while the chain shifts."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")


def connect(statement, pin, net):
    return re.sub(r"(\.%s\s*\()\s*(\\\S+\s|[^()]*?)\s*\)" % pin, lambda m: f"{m.group(1)}{net})", statement, count=1)


def escape(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vma_bank", "vma"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stitch", action="store_true")
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    module = netlist.read(args.netlist)[args.level]
    flops = [name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
    driver = {}
    loads = {}
    for name, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "scan_out"):
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # New connections: instance -> {pin: net}
    changes = {}
    if args.fault:
        if args.level != "vma_bank":
            sys.exit("scan_shift case: the fault is planted in the bank")
        changes[flops[len(flops) // 2]] = {"SE": "1'b0"}
    if not args.stitch:
        pass
    elif args.level == "vma_bank":
        entry = "scan_in"
        for name, pin in loads.get("scan_in", []):
            if pin == "A":
                entry = module.instances[name][1]["Y"]
        previous = entry
        for flop in flops:
            changes.setdefault(flop, {})["SI"] = previous
            previous = module.instances[flop][1]["QN"]
        changes.setdefault(driver["scan_out"], {})["A"] = previous
    else:
        banks = sorted(name for name, (cell, _) in module.instances.items() if cell == "vma_bank")
        for index, bank in enumerate(banks):
            group = flops[index::len(banks)]
            previous = module.instances[bank][1]["scan_in"]
            for flop in group:
                changes.setdefault(flop, {})["SI"] = previous
                previous = module.instances[flop][1]["QN"]
            changes.setdefault(bank, {})["scan_in"] = previous

    text = open(args.netlist).read()
    statements = text.split(";")
    done = 0
    for index, statement in enumerate(statements):
        match = netlist.HEAD.match(statement.strip())
        if not match:
            continue
        name = netlist.plain(match.group(2))
        for pin, net in changes.get(name, {}).items():
            statement = connect(statement, pin, escape(net) if net != "1'b0" else net)
            done += 1
        statements[index] = statement
    wanted = sum(len(pins) for pins in changes.values())
    if done != wanted:
        sys.exit(f"scan_shift case: {done} of {wanted} connections made")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    open(args.out, "w").write(";".join(statements))
    print(f"scan_shift case: {args.level}, {len(flops)} flops{', stitched' if args.stitch else ''}"
          f"{', one with SE low' if args.fault else ''}")


if __name__ == "__main__":
    main()
