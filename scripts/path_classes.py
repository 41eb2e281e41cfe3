#!/usr/bin/env python3
# ============================================================================
# path_classes.py -- worst setup slack by path class from endpoint lists
# ============================================================================

"""Reads one or more lists written by endpoint_slacks.tcl (slack in ps,
startpoint, endpoint per line) and counts each endpoint once, in the class
of its worst path. A class is named by what launches the path and what
captures it: a port by its name without the bit, a slice pin by its name,
an SRAM pin by its kind, and a register by the first level of its instance
name. The table gives, for each class and list, the worst slack, and for the
first list the endpoints, those within the margin, and the worst path."""

import argparse
import re
import sys

SRAM_PINS = {"wdata_in": "SRAM write data", "addr_in": "SRAM address", "raddr_in": "SRAM read address",
             "waddr_in": "SRAM write address", "we_in": "SRAM write enable", "ce_in": "SRAM enable",
             "w_mask_in": "SRAM write mask", "rd_out": "SRAM read data", "rdata_out": "SRAM read data"}


def side(name, launch):
    base = re.sub(r"\[\d+\]", "", name)
    if "/" not in name and "." not in name and "$" not in name:
        return f"{base} {'input' if launch else 'output'}"
    slice_pin = re.match(r"(u_slice_\d+)/([A-Za-z_]+)(\[\d+\])?$", name)
    if slice_pin:
        return f"slice {slice_pin.group(2)}"
    macro = re.search(r"/(\w+?)(\[\d+\])?$", name)
    if macro and macro.group(1) in SRAM_PINS:
        return SRAM_PINS[macro.group(1)]
    unit = re.match(r"(gen_\w+\[\d+\]|u_\w+)", name)
    if unit:
        return unit.group(1)
    return "top registers"


def read(path):
    endpoints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            if end not in endpoints or slack < endpoints[end][0]:
                endpoints[end] = (slack, start)
    if not endpoints:
        raise ValueError(f"{path}: no endpoint")
    return endpoints


def classes(endpoints, margin):
    table = {}
    for end, (slack, start) in endpoints.items():
        name = f"{side(start, True)} to {side(end, False)}"
        entry = table.setdefault(name, {"count": 0, "within": 0, "worst": None})
        entry["count"] += 1
        entry["within"] += slack < margin
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="NAME=FILE, the first one sets the order")
    parser.add_argument("--margin", type=float, default=50.0, help="slack in ps counted as within")
    parser.add_argument("--most", type=int, default=25, help="classes listed, worst first")
    args = parser.parse_args()
    tables = []
    try:
        for item in args.lists:
            name, _, path = item.partition("=")
            tables.append((name, classes(read(path), args.margin)))
    except (OSError, ValueError) as error:
        print(f"CLASSES cannot run: {error}")
        return 1
    first = tables[0][1]
    order = sorted(first, key=lambda key: first[key]["worst"][0])[:args.most]
    header = ["class"] + [name for name, _ in tables] + ["endpoints", f"within {args.margin:g} ps", "worst path"]
    print("\t".join(header))
    for key in order:
        row = [key]
        for _, table in tables:
            row.append(f"{table[key]['worst'][0]:+.1f}" if key in table else "none")
        slack, start, end = first[key]["worst"]
        row += [str(first[key]["count"]), str(first[key]["within"]), f"{start} to {end}"]
        print("\t".join(row))
    return 0


if __name__ == "__main__":
    sys.exit(main())
