#!/usr/bin/env python3
# ============================================================================
# power_units.py -- power by unit and cell class from sign-off's instances
# ============================================================================
"""Sums sign-off's power/instances.tsv by unit and by cell class.

A unit is the first level of an instance's name (u_outq, gen_station[3]).
Synthesis flattens the logic, so gates with generated names, and the
buffers that the layout adds, have no unit of their own and are listed by
the step that made them.
"""
import argparse
import collections
import csv
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clk_|core_clk|scan_clk|apb_clk|ref_clk)")
STEP_NAMES = [("hold", "hold repair"), ("rebuffer", "timing repair"), ("split", "timing repair"),
              ("wire", "wire repair"), ("input", "port buffers"), ("output", "port buffers"),
              ("remap", "timing repair"), ("place", "placement repair"), ("spare", "spare cells"),
              ("FILLER", "fill"), ("TAP", "taps"), ("PHY_EDGE", "taps")]


def unit_of(name):
    name = name.lstrip("\\")
    if CLOCK_NAME.match(name):
        return "clock tree"
    if "." in name or "/" in name:
        head = re.split(r"[./]", name)[0]
        return re.sub(r"\[\d+\]", "[*]", head)
    for prefix, step in STEP_NAMES:
        if name.startswith(prefix):
            return step
    return "flattened logic"


def cell_class(cell, macros):
    if cell in macros:
        return "macro"
    if SEQUENTIAL.match(cell):
        return "register" if not cell.startswith("ICG") else "clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--macro", action="append", default=[], help="macro master, counted apart")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    macros = set(args.macro)
    units = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    rows = 0
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power_units: no column {field} in {args.instances}")
        for row in reader:
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_units: unreadable line {reader.line_num}: {row}")
            cell = row["cell"].split("_ASAP7")[0]
            unit = unit_of(row["instance"])
            units[unit][cell_class(cell, macros)] += total
            units[unit]["all"] += total
            counts[unit] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_units: no instances in {args.instances}")

    total = sum(u["all"] for u in units.values())
    print(f"{'unit':32s} {'cells':>7s} {'registers':>10s} {'clock gates':>11s} {'logic':>8s} {'macros':>8s} {'total mW':>9s} {'share':>6s}")
    for unit, power in sorted(units.items(), key=lambda item: -item[1]["all"])[:args.top]:
        print(f"{unit:32s} {counts[unit]:7d} {power['register']*1e3:10.3f} {power['clock gate']*1e3:11.3f} "
              f"{power['logic']*1e3:8.3f} {power['macro']*1e3:8.3f} {power['all']*1e3:9.3f} {100*power['all']/total:5.1f}%")
    print(f"{'all instances':32s} {rows:7d} {'':10s} {'':11s} {'':8s} {'':8s} {total*1e3:9.3f}")


if __name__ == "__main__":
    main()
