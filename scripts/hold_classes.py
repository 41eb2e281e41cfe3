#!/usr/bin/env python3
# ============================================================================
# hold_classes.py -- top hold buffers by endpoint class from a trace
# ============================================================================

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

PORTS_APART = ("cpl_data", "db_data", "fd_data")


def endpoint_class(endpoint, kind):
    if kind == "si":
        return "scan inputs SI"
    if kind == "block":
        return "slice inputs"
    start = endpoint["startpoint"]
    if "/" not in start:
        port = re.sub(r"\[.*", "", start)
        return "input port to D: " + (port if port in PORTS_APART else "other ports")
    if start.startswith("u_slice_"):
        return "D from a slice output"
    return "other D"


def read_table(path, columns):
    if not path.is_file():
        sys.exit(f"hold_classes: no file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    missing = [column for column in columns if rows and column not in rows[0]]
    if not rows or missing:
        sys.exit(f"hold_classes: {path} has no rows or lacks {', '.join(missing)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a hold trace by endpoint class")
    parser.add_argument("trace", type=Path, help="output folder of make top-hold-trace")
    parser.add_argument("--title", default="", help="first line of the table")
    arguments = parser.parse_args()

    endpoints = {row["endpoint"]: row
                 for row in read_table(arguments.trace / "endpoints.tsv", ["endpoint", "startpoint"])}
    buffers = read_table(arguments.trace / "buffers.tsv",
                         ["endpoint", "kind", "power_w", "area_um2"])

    # Count, power and area by class
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0])
    scan_units = collections.Counter()
    for row in buffers:
        endpoint = endpoints.get(row["endpoint"])
        if not row["kind"] or row["kind"] == "none" or endpoint is None:
            name = "chain heads traced to no endpoint"
        else:
            name = endpoint_class(endpoint, row["kind"])
        entry = totals[name]
        entry[0] += 1
        entry[1] += float(row["power_w"])
        entry[2] += float(row["area_um2"])
        if name == "scan inputs SI":
            scan_units[row["endpoint"].split(".")[0]] += 1

    if arguments.title:
        print(f"# {arguments.title}")
    print(f"{'class':36s} {'buffers':>8s} {'power uW':>9s} {'area um2':>9s}")
    count = power = area = 0
    for name in sorted(totals):
        entry = totals[name]
        print(f"{name:36s} {entry[0]:8d} {entry[1] * 1e6:9.1f} {entry[2]:9.1f}")
        count += entry[0]
        power += entry[1]
        area += entry[2]
    print(f"{'total':36s} {count:8d} {power * 1e6:9.1f} {area:9.1f}")
    print("scan inputs by unit: " + ", ".join(f"{unit} {number}" for unit, number in scan_units.most_common(8)))


if __name__ == "__main__":
    main()
