#!/usr/bin/env python3
"""Sorts the detailed router's violation report into the spacing that only a
net's non-default rule asks for and everything else.

A clock net with a non-default rule asks for twice the kit's spacing. The
router reports a gap under that as Metal Spacing, while the kit's own rule,
which the sign-off deck checks, is met."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the router's -output_drc file")
parser.add_argument("defs", nargs="+", help="the routed DEF, for the rules of each net")
parser.add_argument("--lef", required=True, help="the technology LEF, for each layer's spacing")
args = parser.parse_args()

# KIT SPACING
kit_spacing = {}
layer = None
for line in open(args.lef):
    match = re.match(r"\s*LAYER (\S+)", line)
    if match:
        layer = match.group(1)
    match = re.match(r"\s*SPACING ([0-9.]+) ;", line)
    if match and layer and layer not in kit_spacing:
        kit_spacing[layer] = float(match.group(1))

# NON-DEFAULT RULES
rule_spacing = {}
net_rule = {}
for path in args.defs:
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"NONDEFAULTRULES \d+ ;(.*?)END NONDEFAULTRULES", text, re.S)
    if block:
        for rule, body in re.findall(r"- (\S+)(.*?)\n\s*;", block.group(1), re.S):
            for name, spacing in re.findall(r"LAYER (\S+) WIDTH \d+ SPACING (\d+)", body):
                rule_spacing[(rule, name)] = int(spacing) / units
    for net, rule in re.findall(r"^\s*- (\S+) [^;]*?\+ NONDEFAULTRULE (\S+)", text, re.M | re.S):
        net_rule[net] = rule

# VIOLATIONS
items = open(args.report).read().split("violation type: ")[1:]
if not items:
    print("route_drc: no violation in the report")
    sys.exit(0)
classes = {}
for item in items:
    kind = item.split("\n")[0].strip()
    nets = [n.replace("\\", "") for n in re.findall(r"net:(\S+)", item)]
    box = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)", item)
    if not box:
        print(f"route_drc: unparsed item: {item[:120]!r}")
        sys.exit(1)
    x0, y0, x1, y1, name = box.groups()
    gap = min(float(x1) - float(x0), float(y1) - float(y0))
    ruled = [n for n in nets if n in net_rule]
    label = "other"
    if kind == "Metal Spacing" and ruled:
        needed = max(rule_spacing.get((net_rule[n], name), 0) for n in ruled)
        if gap >= kit_spacing.get(name, 1e9) - 1e-6 and gap < needed:
            label = "non-default rule spacing, kit spacing met"
    key = (label, kind, name)
    classes.setdefault(key, []).append((nets, gap))
for (label, kind, name), found in sorted(classes.items()):
    print(f"route_drc: {len(found):4d} {kind} on {name}: {label}")
    if label == "other":
        for nets, gap in found[:10]:
            print(f"route_drc:        {' '.join(nets)} ({gap * 1000:.0f} nm)")
print(f"route_drc: {len(items)} violations, "
      f"{sum(len(v) for k, v in classes.items() if k[0] == 'other')} of them not explained by a non-default rule")
