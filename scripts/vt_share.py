#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_share.py   SLVT share of standard cells at each level
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = Counter(FLAVOURS[match.group(2)] for match in CELL.finditer(text))
    if not counts:
        raise ValueError(f"{path}: no ASAP7 standard cells")
    return counts


def share(counts):
    return 100.0 * counts["SLVT"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("netlists", nargs=2, metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    levels = {}
    for item in arguments.netlists:
        level, _, path = item.partition("=")
        try:
            levels[level] = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {level:<14} {error}")
            return 2

    bank, top = levels.values()
    whole = Counter()
    for _ in range(arguments.banks):
        whole.update(bank)
    whole.update(top)
    levels[f"all ({arguments.banks} banks and top)"] = whole

    failed = 0
    print(f"      {'level':<28} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}  limit")
    for level, counts in levels.items():
        good = share(counts) <= arguments.limit
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {level:<28} {counts['RVT']:>8} {counts['LVT']:>8} "
              f"{counts['SLVT']:>8} {share(counts):>8.2f}  <= {arguments.limit:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
