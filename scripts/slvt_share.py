#!/usr/bin/env python3
# ============================================================================
# slvt_share.py -- SLVT share of the cells of each level
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)


def count(path):
    with open(path) as stream:
        text = stream.read()
    flavours = {"R": 0, "L": 0, "SL": 0}
    for match in CELL.finditer(text):
        flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's standard cells")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("levels", nargs="+", metavar="NAME=NETLIST")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<12} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>8}")
    for level in args.levels:
        name, _, path = level.partition("=")
        try:
            flavours = count(path)
        except OSError as error:
            print(f"{name:<12} cannot read {path}: {error.strerror}")
            failed = True
            continue
        cells = sum(flavours.values())
        if cells == 0:
            print(f"{name:<12} no standard cells in {path}")
            failed = True
            continue
        share = 100.0 * flavours["SL"] / cells
        over = share > args.limit
        failed |= over
        print(f"{name:<12} {cells:>8} {flavours['R']:>8} {flavours['L']:>8} {flavours['SL']:>8} "
              f"{share:>8.1f}{'  over ' + format(args.limit, 'g') + '%' if over else ''}")
    print("SLVT share " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
