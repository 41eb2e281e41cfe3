#!/usr/bin/env python3
# ============================================================================
# port_register_distance.py -- distance from input pins to their registers
# ============================================================================
"""Distance from each bit of an input bus to the register that takes it.

Reads a routed DEF and, for each PORT=REGISTER pair given, matches bit i of
the port bus with the register instance REGISTER[i] (any suffix that
synthesis gave it), and prints the Manhattan distance from the pin to the
register's origin. Fails when the DEF lacks a section, or when a pair
matches no bit.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"port register distance: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[start:end]


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path)
    parser.add_argument("pairs", nargs="+", metavar="PORT=REGISTER",
                        help="input bus and register base name, such as db_data=u_db_ingress.u_skid.head_data")
    args = parser.parse_args()

    if not args.def_file.is_file():
        fail(f"{args.def_file} is missing")
    text = args.def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{args.def_file} has no distance units")
    dbu = int(units.group(1))

    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET [^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "PINS", args.def_file)):
        pins[unescape(match.group(1))] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    registers = {}
    for match in re.finditer(r"- (\S+) \S+[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             section(text, "COMPONENTS", args.def_file)):
        name = unescape(match.group(1))
        bit = re.match(r"(.*)\[(\d+)\]", name)
        if bit:
            registers[(bit.group(1), int(bit.group(2)))] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)

    print(f"{'port':<12} {'bits':>5} {'pins x from':>12} {'to':>7} {'median um':>10} {'max um':>8}")
    for pair in args.pairs:
        if "=" not in pair:
            fail(f"'{pair}' is not PORT=REGISTER")
        port, register = pair.split("=", 1)
        distances = []
        xs = []
        for name, (x, y) in pins.items():
            bit = re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)
            if not bit:
                continue
            xs.append(x)
            key = (register, int(bit.group(1)))
            if key in registers:
                rx, ry = registers[key]
                distances.append(abs(x - rx) + abs(y - ry))
        if not distances:
            fail(f"no bit of {port} meets a register {register}[i]")
        print(f"{port:<12} {len(distances):>5} {min(xs):>12.1f} {max(xs):>7.1f} "
              f"{statistics.median(distances):>10.1f} {max(distances):>8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
