#!/usr/bin/env python3
# ============================================================================
# layout_check.py -- channel widths and routing layers of a layout
# ============================================================================

import argparse
import re
import sys


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def statements(path, section):
    """Yields the statements (text up to ';') of one DEF section."""
    inside = False
    buffer = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not inside:
                if re.match(rf"{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(buffer)
                buffer = []
    if not inside:
        raise ValueError(f"{path} has no {section} section")


def def_units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise ValueError(f"{path} has no UNITS")


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

def macro_size(lef, master):
    with open(lef) as stream:
        text = stream.read()
    match = re.search(rf"MACRO\s+{master}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.DOTALL)
    if not match:
        raise ValueError(f"{lef} has no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def channels(args):
    units = def_units(args.def_file)
    width, height = macro_size(args.lef, args.master)
    blocks = []
    for statement in statements(args.def_file, "COMPONENTS"):
        match = re.match(rf"-\s+(\S+)\s+{args.master}\b.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            name, x, y, orient = match.groups()
            w, h = (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)
            blocks.append((name, int(x) / units, int(y) / units, w, h))
    if len(blocks) < 2:
        print(f"found {len(blocks)} instances of {args.master}; nothing to measure")
        return 1

    # Blocks that share a column (overlapping x ranges) are paired bottom to top
    failed = False
    print(f"{'lower':<12} {'upper':<12} {'channel_um':>10}")
    measured = 0
    for name, x, y, w, h in sorted(blocks, key=lambda block: (block[1], block[2])):
        above = [other for other in blocks
                 if other[0] != name and other[1] < x + w and x < other[1] + other[3] and other[2] >= y]
        if not above:
            continue
        upper = min(above, key=lambda other: other[2])
        gap = upper[2] - (y + h)
        bad = gap < 0 or gap > args.limit
        failed |= bad
        measured += 1
        print(f"{name:<12} {upper[0]:<12} {gap:>10.3f}{'  over ' + format(args.limit, 'g') + ' um' if gap > args.limit else ''}"
              f"{'  overlap' if gap < 0 else ''}")
    if measured == 0:
        print("no two blocks share a column")
        failed = True
    print("channels " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

def lef_vias(paths):
    """Metal layers of each via that a LEF defines."""
    vias = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
                elif name and len(words) >= 2 and words[0] == "LAYER" and layer_number(words[1].rstrip(";")):
                    vias[name].add(words[1].rstrip(";"))
    return vias


def def_vias(path):
    vias = {}
    try:
        for statement in statements(path, "VIAS"):
            match = re.match(r"-\s+(\S+)", statement)
            if match:
                vias[match.group(1)] = {word for word in statement.split() if layer_number(word)}
    except ValueError:
        pass
    return vias


def layers(args):
    vias = lef_vias(args.lef)
    vias.update(def_vias(args.def_file))
    failed = False
    highest = {}
    over = []

    # Signal nets, their wires and vias
    for statement in statements(args.def_file, "NETS"):
        name = statement.split()[1]
        used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement))
        for token in re.findall(r"\)\s+([A-Za-z_][\w\[\]./-]*)", statement):
            used |= vias.get(token, set())
        for via in re.findall(r"\+\s+VIA\s+(\S+)", statement):
            used |= vias.get(via, set())
        for layer in used:
            highest[layer] = highest.get(layer, 0) + 1
        top = max((layer_number(layer) for layer in used), default=0)
        if top > layer_number(args.top_signal):
            over.append((name, f"M{top}"))

    # Pins of the design
    for statement in statements(args.def_file, "PINS"):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        for layer in re.findall(r"LAYER\s+(M\d+)", statement):
            if layer_number(layer) > layer_number(args.top_signal):
                over.append((f"pin {name}", layer))

    # Supply-only layers carry supply nets alone
    supply_only = [f"M{n}" for n in range(layer_number(args.top_signal) + 1, 10)]
    for statement in statements(args.def_file, "SPECIALNETS"):
        name = statement.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        for layer in set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)", statement)):
            if layer in supply_only:
                over.append((f"special net {name}", layer))

    print("signal nets by layer: " + ", ".join(f"{layer} {count}" for layer, count in
                                                 sorted(highest.items(), key=lambda item: layer_number(item[0]))))
    if not highest:
        print(f"{args.def_file} holds no routed signal net")
        failed = True
    for name, layer in over[:20]:
        print(f"  {name} on {layer}, above {args.top_signal}")
    if over:
        print(f"{len(over)} signal nets or pins above {args.top_signal}")
        failed = True
    print("routing layers " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Channel widths and routing layers of a DEF layout")
    commands = parser.add_subparsers(dest="command", required=True)

    channel = commands.add_parser("channels", help="gaps between blocks of one column")
    channel.add_argument("--def", dest="def_file", required=True)
    channel.add_argument("--lef", required=True, help="LEF of the block")
    channel.add_argument("--master", default="qce_slice")
    channel.add_argument("--limit", type=float, required=True, help="widest channel, um")
    channel.set_defaults(run=channels)

    layer = commands.add_parser("layers", help="signal routing only up to a layer")
    layer.add_argument("--def", dest="def_file", required=True)
    layer.add_argument("--lef", nargs="+", required=True, help="technology LEF and any LEF with vias")
    layer.add_argument("--top-signal", required=True, help="highest signal layer, such as M7")
    layer.set_defaults(run=layers)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError) as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
