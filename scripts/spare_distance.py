#!/usr/bin/env python3
# ============================================================================
# spare_distance.py -- distance from every register to its nearest spares
# ============================================================================

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_check import def_units, statements

# Base names of the kit's cells
FUNCTIONS = {
    "inverter": re.compile(r"INVx\d+$"),
    "nand2": re.compile(r"NAND2x\d+$"),
    "nor2": re.compile(r"NOR2x\d+$"),
}
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*$")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


PLACED = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path, sizes, units):
    """Centre of every placed component, in um, by instance name."""
    cells = {}
    for statement in statements(path, "COMPONENTS"):
        match = PLACED.match(statement)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    return cells


def driven_pins(path, names):
    """Instances of NAMES whose output pin Y is on a net."""
    driven = set()
    for statement in statements(path, "NETS"):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if pin == "Y" and instance in names:
                driven.add(instance)
    return driven


def base_name(master):
    return SUFFIX.sub("", master)


def main():
    parser = argparse.ArgumentParser(description="largest distance from a register to the nearest unused spare of each function")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell LEFs")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a block's abstract")
    parser.add_argument("--limit", type=float, required=True, help="largest distance, um")
    parser.add_argument("--prefix", default="spare_", help="instance name prefix of the spares")
    parser.add_argument("--name", default=None, help="level name in the report")
    args = parser.parse_args()
    name = args.name or os.path.splitext(os.path.basename(args.def_file))[0]

    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef
        sizes = read_sizes(lefs)
        units = def_units(args.def_file)
        cells = components(args.def_file, sizes, units)
    except (OSError, ValueError) as error:
        print(f"SPARES {name} cannot read the layout: {error}")
        print(f"SPARES {name} FAIL")
        return 1

    # Registers and unused spares
    registers = [(instance, x, y) for instance, (master, x, y) in cells.items()
                 if REGISTER.match(base_name(master))]
    spares = {instance: cell for instance, cell in cells.items() if instance.startswith(args.prefix)}
    used = driven_pins(args.def_file, set(spares))
    failed = False
    if not registers:
        print(f"SPARES {name} no registers in {args.def_file}")
        failed = True

    # Largest distance per function
    print(f"{'level':<12} {'function':<9} {'spares':>6} {'used':>5} {'largest um':>10} {'limit um':>8}  register")
    for function, pattern in FUNCTIONS.items():
        free = [(x, y) for instance, (master, x, y) in spares.items()
                if pattern.match(base_name(master)) and instance not in used]
        taken = sum(1 for instance, (master, _, _) in spares.items()
                    if pattern.match(base_name(master)) and instance in used)
        if not free or not registers:
            print(f"{name:<12} {function:<9} {len(free):>6} {taken:>5} {'-':>10} {args.limit:>8.1f}  -  FAIL")
            failed = True
            continue
        worst, worst_register = -1.0, None
        for instance, x, y in registers:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in free)
            if nearest > worst:
                worst, worst_register = nearest, instance
        verdict = "pass" if worst <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        register = worst_register.replace("\\", "")
        print(f"{name:<12} {function:<9} {len(free):>6} {taken:>5} {worst:>10.1f} {args.limit:>8.1f}  {register}  {verdict}")

    print(f"SPARES {name} {len(registers)} registers, {len(spares)} spare cells  {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
