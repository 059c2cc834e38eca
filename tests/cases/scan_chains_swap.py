#!/usr/bin/env python3
import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies the top's chain file with two neighbouring flops of one "
                                     "chain swapped.")
    parser.add_argument("chains", help="the top's chain file")
    parser.add_argument("out")
    parser.add_argument("--chain", default="0")
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    flops = [index for index, line in enumerate(lines)
             if not line.startswith("#") and line.split()[:1] == [args.chain]
             and line.split()[1].isdigit() and "/" not in line.split()[2]]
    if len(flops) < 2:
        sys.exit(f"scan_shift case: chain {args.chain} of {args.chains} lists {len(flops)} flops")

    # Only the names change places, since a flop's parity follows from its position.
    first, second = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    words = {index: lines[index].split() for index in (first, second)}
    words[first][2], words[second][2] = words[second][2], words[first][2]
    for index in (first, second):
        lines[index] = " ".join(words[index])
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print(f"scan_shift case: chain {args.chain} positions {words[first][1]} and {words[second][1]} swapped "
          f"({words[second][2]}, {words[first][2]})")


if __name__ == "__main__":
    main()
