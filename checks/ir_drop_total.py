#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0     # the specification's limit per rail, both levels added
FIGURE = re.compile(r"^ir_drop_pct_(\w+)$")
PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def drops(path):
    """Drop per supply net, in percent of the supply, from one sign-off report."""
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run ({check.get('status')})")
    found = {}
    for figures in (report.get("figures", {}), check.get("figures", {})):
        for key, value in figures.items():
            match = FIGURE.match(key)
            if match:
                found[match.group(1)] = float(value)
    if not found:
        # Items named after their net, such as VDD, each with its drop in the text.
        for item in check.get("items", []):
            net = item.get("name", "").split("/")[-1]
            match = PERCENT.search(item.get("text", ""))
            if re.fullmatch(r"V\w+", net) and match:
                found[net] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: no drop per supply net in the report")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    args = parser.parse_args()
    bank = drops(args.bank)
    top = drops(args.top)
    if set(bank) != set(top):
        raise ValueError(f"the levels report different nets: {sorted(bank)} and {sorted(top)}")
    failed = False
    for net in sorted(bank):
        total = bank[net] + top[net]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir_drop_total: {verdict} {net} {total:.2f}% (bank {bank[net]:.2f}%, top {top[net]:.2f}%), "
              f"limit {LIMIT_PCT:g}%")
    print(f"ir_drop_total: {'FAIL' if failed else 'PASS'} worst {max(bank[net] + top[net] for net in bank):.2f}%")
    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"ir_drop_total: FAIL {error}")
        sys.exit(1)
    sys.exit(1 if failed else 0)
