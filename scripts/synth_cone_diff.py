#!/usr/bin/env python3
# ============================================================================
# synth_cone_diff.py -- cell count change of two netlists by register cone
# ============================================================================
"""Compares two synthesized netlists of one design by register fan-in cones.

Prints the cell count change by cell type, the combinational cone of the
registers that match --registers in each netlist, and the change in the
cells outside those cones.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL = re.compile(r"\n\s+(\w+)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def parse(path):
    cells = {}
    for match in CELL.finditer(open(path).read()):
        kind, name, body = match.groups()
        cells[name] = (kind, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"synth_cone_diff: no cells read from {path}")
    return cells


def is_register(kind):
    return kind.startswith(("DFF", "SDF", "ASYNC"))


def cone(cells, pattern):
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    seen = set()
    roots = [name for name, (kind, _) in cells.items() if is_register(kind) and re.search(pattern, name)]
    if not roots:
        sys.exit(f"synth_cone_diff: no register matches {pattern}")
    for root in roots:
        stack = [cells[root][1].get("D", "")]
        while stack:
            gate = driver.get(stack.pop())
            if gate is None or gate in seen or is_register(cells[gate][0]):
                continue
            seen.add(gate)
            stack.extend(net for pin, net in cells[gate][1].items() if pin not in OUTPUT_PINS)
    return seen, len(roots)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--registers", required=True, help="regular expression for the changed registers")
    args = parser.parse_args()

    before, after = parse(args.before), parse(args.after)
    types_before = collections.Counter(kind for kind, _ in before.values())
    types_after = collections.Counter(kind for kind, _ in after.values())
    changed = {kind: types_after[kind] - types_before[kind]
               for kind in types_before | types_after if types_after[kind] != types_before[kind]}
    print(f"cells              {len(before):7d} {len(after):7d} {len(after) - len(before):+6d}")
    cone_before, count = cone(before, args.registers)
    cone_after, _ = cone(after, args.registers)
    print(f"cone of {count:3d} regs   {len(cone_before):7d} {len(cone_after):7d} {len(cone_after) - len(cone_before):+6d}")
    outside_before = len(before) - len(cone_before)
    outside_after = len(after) - len(cone_after)
    print(f"outside the cone   {outside_before:7d} {outside_after:7d} {outside_after - outside_before:+6d}")
    print("by cell type:", ", ".join(f"{kind} {delta:+d}" for kind, delta in
                                     sorted(changed.items(), key=lambda item: -abs(item[1]))))


if __name__ == "__main__":
    main()
