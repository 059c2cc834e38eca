#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402

LIMIT_PCT = 28.0    # the specification's limit, at each level
MACROS = {"fakeram_256x128", "vma_bank"}
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


def count(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    cells = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for cell, _ in modules[top].instances.values():
        if cell in MACROS:
            continue
        flavour = next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), None)
        if flavour is None:
            raise ValueError(f"{path}: cell {cell} of no known flavour")
        cells[flavour] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    args = parser.parse_args()
    failed = False
    for entry in args.netlists:
        level, _, path = entry.partition("=")
        try:
            cells = count(path, level)
        except (OSError, ValueError) as error:
            print(f"slvt_share: FAIL {level}: {error}")
            failed = True
            continue
        total = sum(cells.values())
        if not total:
            print(f"slvt_share: FAIL {level}: no standard cell in {path}")
            failed = True
            continue
        share = 100.0 * cells["SLVT"] / total
        verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"slvt_share: {verdict} {level} {share:.1f}% SLVT of {total} cells "
              f"({cells['SLVT']} SLVT, {cells['LVT']} LVT, {cells['RVT']} RVT), limit {LIMIT_PCT:g}%")
    print(f"slvt_share: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
