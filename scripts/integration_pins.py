#!/usr/bin/env python3
# ============================================================================
# integration_pins.py -- pin and supply tables of a routed level
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")

# DEF orientation as (x, y) -> (x', y') on the pin's own shape offsets
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def read_pins(path):
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise DefError("no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    die_box = [int(value) for value in die.groups()]

    declared, body = section(text, "PINS")
    statements = [item.strip() for item in body.split(";") if item.strip()]
    if len(statements) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(statements)} found")

    pins = []
    for statement in statements:
        head = re.match(r"^-\s+(\S+)", statement)
        if not head:
            raise DefError(f"cannot read pin statement: {statement[:60]}")
        name = head.group(1)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        shapes = re.findall(r"\+\s*LAYER\s+(\w+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        if not direction or not place or not shapes:
            raise DefError(f"pin {name} has no direction, placement or shape")
        if place.group(3) not in ORIENT:
            raise DefError(f"pin {name} has unknown orientation {place.group(3)}")
        pins.append({
            "name": name,
            "direction": direction.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "origin": (int(place.group(1)), int(place.group(2))),
            "orient": ORIENT[place.group(3)],
            "shapes": shapes,
        })
    return dbu, die_box, pins


def edge_of(pin, die_box):
    x_min, y_min, x_max, y_max = die_box
    origin_x, origin_y = pin["origin"]
    found = set()
    layers = set()
    span = []
    for layer, *corner in pin["shapes"]:
        corner = [int(value) for value in corner]
        points = [pin["orient"](corner[0], corner[1]), pin["orient"](corner[2], corner[3])]
        xs = [origin_x + point[0] for point in points]
        ys = [origin_y + point[1] for point in points]
        layers.add(layer)
        if min(xs) <= x_min:
            found.add("left")
        if max(xs) >= x_max:
            found.add("right")
        if min(ys) <= y_min:
            found.add("bottom")
        if max(ys) >= y_max:
            found.add("top")
        span.append((sum(xs) / 2, sum(ys) / 2))
    if len(found) != 1:
        raise DefError(f"pin {pin['name']} touches {len(found)} die edges, not exactly one")
    if len(layers) != 1:
        raise DefError(f"pin {pin['name']} has shapes on {len(layers)} layers")
    edge = found.pop()
    centre = span[0][0] if edge in ("bottom", "top") else span[0][1]
    return edge, layers.pop(), centre


def port_label(bus, bits):
    if bits is None:
        return bus
    if len(bits) != max(bits) - min(bits) + 1 or len(set(bits)) != len(bits):
        raise DefError(f"bus {bus} has gaps or repeated bits")
    return f"{bus}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{bus}[{bits[0]}]"


def wrap(ports, width=60):
    """Port list split into lines, continued in the table with a blank first column."""
    lines = [""]
    for index, port in enumerate(ports):
        text = port + ("," if index < len(ports) - 1 else "")
        if lines[-1] and len(lines[-1]) + 1 + len(text) > width:
            lines.append(text)
        else:
            lines[-1] = f"{lines[-1]} {text}".strip()
    return lines


def read_straps(path, layer):
    """Centre line of every strap on one layer, by supply net, in microns."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS")
    dbu = int(units.group(1))
    _, body = section(text, "SPECIALNETS")
    straps = defaultdict(list)
    for statement in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        for x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+\d+\s+\+\s*SHAPE\s+STRIPE\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[head.group(1)].append(tuple(int(value) / dbu for value in (x0, y0, x1, y1)))
    return straps


def on_strap(point, straps, tolerance=0.001):
    x, y = point
    for x0, y0, x1, y1 in straps:
        if min(x0, x1) - tolerance <= x <= max(x0, x1) + tolerance and \
           min(y0, y1) - tolerance <= y <= max(y0, y1) + tolerance:
            return True
    return False


def supply_table(config_path, def_path, pad):
    """Bumps and feed points of each supply, from the sign-off configuration."""
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise DefError(f"{config_path} has no [power] sources")
    layers = {point[0] for points in sources.values() for point in points}
    if len(layers) != 1:
        raise DefError(f"feed points on {len(layers)} layers, not exactly one")
    layer = layers.pop()
    straps = read_straps(def_path, layer)

    rows = []
    for net, points in sources.items():
        for point in points:
            if not on_strap((point[1], point[2]), straps.get(net, [])):
                raise DefError(f"feed point {net} ({point[1]}, {point[2]}) lies on no {layer} strap of {net}")

        # One bump covers the feed points of its net that share its row and
        # lie within one pad width of each other.
        bumps = []
        for _, x, y in sorted(points, key=lambda point: (point[2], point[1])):
            if bumps and bumps[-1][1] == y and x - bumps[-1][0] <= pad:
                continue
            bumps.append((x, y))
        heights = sorted({y for _, y in bumps})
        span = f"{heights[0]:.3f}" if len(heights) == 1 else f"{heights[0]:.3f} to {heights[-1]:.3f}"
        rows.append([f"``{net}``", str(len(bumps)), str(len(points)), span])
    return layer, rows


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a routed DEF by edge, layer and interface")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("--supplies", metavar="CONFIG",
                        help="print the bumps and feed points of the configuration's [power] sources instead")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um (16)")
    args = parser.parse_args()

    if args.supplies:
        try:
            layer, rows = supply_table(args.supplies, args.def_file, args.pad)
        except (OSError, DefError, tomllib.TOMLDecodeError) as error:
            print(f"integration_pins: {error}", file=sys.stderr)
            return 1
        print_table(["Net", "Bumps", "Grid feed points", "Pad rows (y, um)"], rows)
        print(f"{sum(int(row[2]) for row in rows)} feed points of {len(rows)} nets, each on a {layer} strap "
              f"of its net in {args.def_file}", file=sys.stderr)
        return 0

    try:
        dbu, die_box, pins = read_pins(args.def_file)
        groups = defaultdict(lambda: {"ports": {}, "in": 0, "out": 0, "low": None, "high": None})
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, layer, centre = edge_of(pin, die_box)
            bit = BIT.match(pin["name"])
            bus = bit.group(1) if bit else pin["name"]
            interface = bus.split("_")[0]
            group = groups[(edge, layer, interface)]
            if bit:
                group["ports"].setdefault(bus, []).append(int(bit.group(2)))
            else:
                group["ports"][bus] = None
            if pin["direction"] == "INPUT":
                group["in"] += 1
            elif pin["direction"] == "OUTPUT":
                group["out"] += 1
            else:
                raise DefError(f"pin {pin['name']} has direction {pin['direction']}")
            position = centre / dbu
            group["low"] = position if group["low"] is None else min(group["low"], position)
            group["high"] = position if group["high"] is None else max(group["high"], position)
        if not groups:
            raise DefError("no signal pins")

        # Table rows, bottom edge first, each edge from left to right or bottom to top
        edge_order = {"bottom": 0, "top": 1, "left": 2, "right": 3}
        rows = []
        for (edge, layer, interface), group in sorted(groups.items(),
                                                      key=lambda item: (edge_order[item[0][0]], item[1]["low"])):
            ports = [f"``{port_label(bus, bits)}``" for bus, bits in group["ports"].items()]
            lines = wrap(ports)
            rows.append([edge, layer, lines[0], str(group["in"]), str(group["out"]),
                         f"{group['low']:.3f}", f"{group['high']:.3f}"])
            rows.extend(["", "", more, "", "", "", ""] for more in lines[1:])
    except (OSError, DefError) as error:
        print(f"integration_pins: {args.def_file}: {error}", file=sys.stderr)
        return 1

    print_table(["Edge", "Layer", "Ports", "In", "Out", "From (um)", "To (um)"], rows)
    total_in = sum(group["in"] for group in groups.values())
    total_out = sum(group["out"] for group in groups.values())
    print(f"{total_in + total_out} signal pins, {total_in} in and {total_out} out, "
          f"on a die of {(die_box[2] - die_box[0]) / dbu:.3f} x {(die_box[3] - die_box[1]) / dbu:.3f} um",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
