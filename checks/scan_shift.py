#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
EXTRA_BITS = 64     # pattern bits checked at the output after the chain has filled
SRAM_MODEL = "tb/models/fakeram_256x128.sv"


class Chains:
    """Traces each chain of a module from its scan input port to its scan
    output port, through scan flops, buffers, inverters and lower blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks            # cell name: {"scan_in": (length, inversions)}
        alias = {}

        def root(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for left, right in module.aliases:
            alias[root(left)] = root(right)
        self.root = root
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                self.loads[root(net)].append((name, pin))
        self.outputs = {root(bit): bit for bit in module.port_bits("scan_out")}

    def next_stop(self, net):
        """Scan inputs and output ports reachable from a net through buffers and inverters."""
        found = []
        queue = [(self.root(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", self.outputs[net], inversions))
            for name, pin in self.loads[net]:
                cell, pins = self.module.instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif cell in self.blocks and pin == "scan_in":
                    found.append(("block", name, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in pins:
                    queue.append((self.root(pins["Y"]), inversions + bool(INVERTER.match(cell))))
        return found

    def trace(self, start):
        net = start
        flops = 0
        inversions = 0
        visited = set()
        self.order = []
        self.steps = []                 # (kind, name, inversions before it, inversions after it)
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                where = "no scan input or output port" if not stops else ", ".join(stop[1] for stop in stops[:4])
                raise ValueError(f"{start}: after {flops} flops, {net} reaches {where}")
            kind, name, extra = stops[0]
            inversions += extra
            if kind == "port":
                return name, flops, inversions
            if name in visited:
                raise ValueError(f"{start}: the chain meets {name} twice")
            visited.add(name)
            cell, pins = self.module.instances[name]
            before = inversions
            if kind == "flop":
                self.order.append((name, inversions % 2))
                flops += 1
                inversions += "QN" in pins
                net = pins.get("QN", pins.get("Q"))
            else:
                length, inner = self.blocks[cell]
                flops += length
                inversions += inner
                net = pins["scan_out"]
            self.steps.append((kind, name, before, inversions))

    def listed(self, end, inversions):
        """The last trace as the top's chain file lists it: a bank by its scan input, with the parity from
        the scan_in port, and each later flop and the scan_out port with the parity from the bank's
        scan_out."""
        entries = []
        base = 0
        for kind, name, before, after in self.steps:
            if kind == "block":
                entries.append((f"{name}/scan_in", (before - base) % 2))
                base = after
            else:
                entries.append((name, (before - base) % 2))
        entries.append((end, (inversions - base) % 2))
        return entries


def read_order(path):
    """Flops of a chain order file with their parity, and the parity at scan_out."""
    order = []
    out = None
    for line in open(path):
        words = line.split()
        if line.startswith("# scan_out") and len(words) == 3:
            out = int(words[2])
        elif words and not line.startswith("#"):
            if len(words) != 3 or int(words[0]) != len(order) + 1:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            order.append((words[1], int(words[2])))
    if out is None:
        raise ValueError(f"{path} gives no parity at scan_out")
    return order, out


TOP_ORDER_HEADER = "# chain position element inverted"


def read_top_order(path):
    """Elements of each chain in the top's chain file, the scan_out port last, each with its parity."""
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].strip() != TOP_ORDER_HEADER:
        raise ValueError(f"{path} does not begin with '{TOP_ORDER_HEADER}'")
    closed = set()
    for line in lines[1:]:
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if len(words) != 4 or not words[0].isdigit() or words[3] not in ("0", "1"):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
        chain = int(words[0])
        entries = chains.setdefault(chain, [])
        if chain in closed:
            raise ValueError(f"{path}: chain {chain} goes on after its scan_out line")
        if words[1] == "scan_out":
            closed.add(chain)
        elif words[1] != str(len(entries) + 1):
            raise ValueError(f"{path}: chain {chain} position {words[1]} out of order")
        entries.append((words[2], int(words[3])))
    missing = sorted(set(chains) - closed)
    if missing:
        raise ValueError(f"{path}: chains {missing} have no scan_out line")
    return chains


def compare_top_order(path, traced):
    """Compares each traced chain (scan_in bit: listed entries) with the top's chain file."""
    listed = read_top_order(path)
    differing = 0
    for bit, entries in traced.items():
        chain = int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0
        expected = listed.pop(chain, None)
        if expected is None:
            print(f"scan_shift: vma chain {chain} is not in {path}")
            differing += 1
            continue
        differ = next((index for index, pair in enumerate(zip(expected, entries)) if pair[0] != pair[1]), None)
        if differ is not None:
            position = differ + 1 if differ < len(expected) - 1 else "scan_out"
            print(f"scan_shift: vma chain {chain} position {position} is {expected[differ][0]} parity "
                  f"{expected[differ][1]} in {path}, the netlist has {entries[differ][0]} parity {entries[differ][1]}")
            differing += 1
        elif len(expected) != len(entries):
            print(f"scan_shift: vma chain {chain} has {len(expected) - 1} elements in {path}, the netlist "
                  f"{len(entries) - 1}")
            differing += 1
    for chain in sorted(listed):
        print(f"scan_shift: vma chain {chain} of {path} is not traced from any scan_in bit")
        differing += 1
    if differing:
        raise ValueError(f"{differing} of {len(traced)} chains differ from {path}")
    print(f"scan_shift: vma chain order and parity of {len(traced)} chains agree with {path}")


def testbench(module, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  reg shift_clock = 0;", "  always #5 shift_clock = ~shift_clock;"]
    connections = []
    for port, direction, width in module.ports:
        vector = "" if width is None else f"[{width - 1}:0] "
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        elif port in ("clk", "clk_reg"):
            lines.append(f"  wire {port} = shift_clock;")
        elif port == "scan_en":
            lines.append(f"  wire {port} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{port} = 0;")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    # Each chain's pattern, first bit in bit 0.
    for index, (port, _, _) in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits};")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for index, (port, _, _) in enumerate(chains):
        lines.append(f"      {port} = pattern_{index}[cycle];")
    lines.append("      @(negedge shift_clock);")
    lines.append(f'      $display("SHIFT %0d %b", cycle, {{{", ".join(reversed([out for _, out, _ in chains]))}}});')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["vma_bank", "vma"])
    parser.add_argument("--bank", required=True, help="the bank's final netlist")
    parser.add_argument("--top", help="the top's final netlist")
    parser.add_argument("--order", help="the level's chain order file from layout, to compare with the trace")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # CHAINS
    bank = netlist.read(args.bank)["vma_bank"]
    bank_tracer = Chains(bank, {})
    bank_chain = bank_tracer.trace("scan_in")
    if bank_chain[0] != "scan_out":
        raise ValueError(f"the bank's chain ends at {bank_chain[0]}")
    print(f"scan_shift: vma_bank chain scan_in to scan_out, {bank_chain[1]} flops, {bank_chain[2]} inversions")

    # The layout's order file must list the same flops, in the same order and parity.
    if args.order and args.level == "vma_bank":
        order, out_parity = read_order(args.order)
        differ = next((index for index, pair in enumerate(zip(order, bank_tracer.order)) if pair[0] != pair[1]), None)
        if differ is not None:
            raise ValueError(f"{args.order} position {differ + 1} is {order[differ]}, the netlist has "
                             f"{bank_tracer.order[differ]}")
        if len(order) != len(bank_tracer.order) or out_parity != bank_chain[2] % 2:
            raise ValueError(f"{args.order} lists {len(order)} flops and parity {out_parity} at scan_out, the "
                             f"netlist {len(bank_tracer.order)} and {bank_chain[2] % 2}")
        print(f"scan_shift: vma_bank chain order and parity agree with {args.order}")
    files = [args.bank]
    module = bank
    chains = [("scan_in", "scan_out", bank_chain[1:])]
    if args.level == "vma":
        module = netlist.read(args.top)["vma"]
        files.append(args.top)
        tracer = Chains(module, {"vma_bank": bank_chain[1:]})
        chains = []
        traced = {}
        for bit in module.port_bits("scan_in"):
            end, flops, inversions = tracer.trace(bit)
            print(f"scan_shift: vma chain {bit} to {end}, {flops} flops, {inversions} inversions")
            chains.append((bit, end, (flops, inversions)))
            traced[bit] = tracer.listed(end, inversions)
        ends = [end for _, end, _ in chains]
        if sorted(ends) != sorted(module.port_bits("scan_out")):
            raise ValueError(f"the chains end at {ends}, not at every scan output once")

        # The top's chain file must list the same banks and flops, in the same order and parity.
        if not args.order:
            raise ValueError("no chain order file given for the top")
        compare_top_order(args.order, traced)
    scan_flops = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))
    if args.level == "vma":
        scan_flops += bank_chain[1] * sum(1 for cell, _ in module.instances.values() if cell == "vma_bank")
    on_chains = sum(length for _, _, (length, _) in chains)
    print(f"scan_shift: {args.level} {on_chains} of {scan_flops} scan flops on the chains")
    if on_chains != scan_flops:
        raise ValueError(f"{scan_flops - on_chains} scan flops of {args.level} are on no chain")

    # SIMULATION
    longest = max(length for _, _, (length, _) in chains)
    cycles = longest + EXTRA_BITS
    generator = random.Random(7)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    bench = build / f"{args.level}_tb.v"
    bench.write_text(testbench(module, chains, cycles, patterns))
    cells = cell_models.build(build / "cells_SS.v")
    copies = []
    for level, path in zip(("vma_bank", "vma"), files):
        copy = build / f"{level}_final.v"
        renamed = netlist.renamed_copy(path, copy)
        if renamed:
            print(f"scan_shift: {len(renamed)} instances of {path} renamed apart from nets of the same name")
        copies.append(str(copy))
    image = build / f"{args.level}.vvp"
    log = build / f"{args.level}.log"
    compile_log = build / f"{args.level}_compile.log"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_tb", str(bench), str(cells),
                               SRAM_MODEL] + copies, stdout=open(compile_log, "w"), stderr=subprocess.STDOUT,
                              timeout=args.timeout)
    if compiled.returncode:
        raise ValueError(f"iverilog failed: {compile_log.read_text().splitlines()[:1]}")
    subprocess.run(["vvp", "-n", str(image)], check=True, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                   timeout=args.timeout)

    # CHECK
    samples = {}
    done = False
    for line in open(log):
        words = line.split()
        if words[:2] == ["SHIFT", "DONE"]:
            done = True
        elif words[:1] == ["SHIFT"]:
            samples[int(words[1])] = words[2][::-1]
    if not done or len(samples) != cycles:
        raise ValueError(f"the simulation stopped after {len(samples)} of {cycles} cycles (see {log})")
    failed = []
    for index, (start, end, (length, inversions)) in enumerate(chains):
        parity = inversions % 2
        first = min((cycle for cycle in range(cycles) if samples[cycle][index] in "01"), default=None)
        wrong = [cycle for cycle in range(length - 1, cycles)
                 if samples[cycle][index] != str(patterns[index][cycle - length + 1] ^ parity)]
        verdict = "PASS" if first == length - 1 and not wrong else "FAIL"
        if verdict == "FAIL":
            failed.append(start)
        detail = f"first known bit after {first + 1 if first is not None else 'no'} cycles, {len(wrong)} of " \
                 f"{cycles - length + 1} bits wrong"
        print(f"scan_shift: {verdict} {args.level} {start} to {end}, {length} flops, "
              f"{'inverted' if parity else 'not inverted'}, {detail}")
    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)
