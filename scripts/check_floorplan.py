#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py -- floorplan and scan targets of a placed block
# ============================================================================

import argparse
import glob
import os
import re
import sys

# Stream prefixes along the spine-side edge, top to bottom
STREAMS = ["cpl_", "cmd_", "db_", "fd_", "control", "fetch_", "cqe_", "msix_", "err_"]
CONTROL = {"rst_n", "ready", "scan_en", "clk"}
TAP = re.compile(r"^TAPCELL_")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append(tuple([row.group(1)] + [int(value) for value in row.groups()[1:]]))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        use = re.search(r"\+\s+USE\s+(\S+)", match.group(3))
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", match.group(3))
        design["pins"][match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            connections.append((inst.replace("\\", ""), pin.replace("\\", "")))
        design["nets"][match.group(1).replace("\\", "")] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)):
            design["wire_layers"].add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)):
            design["special_layers"].add(layer)
    return design


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def cell_area(design, cells, select):
    total = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in cells:
            raise SystemExit(f"error: no LEF for {master} ({name})")
        if select(name, master, cells[master]):
            width, height = cells[master]["size"]
            total += width * height
    return total


def row_area(design, cells):
    total = 0.0
    dbu = design["dbu"]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width = count_x * step_x / dbu
        height = 0.270 if step_y == 0 else count_y * step_y / dbu
        total += width * height
    return total


def core_box(design):
    xs = [row[1] for row in design["rows"]] + [row[1] + row[3] * row[5] for row in design["rows"]]
    ys = [row[2] for row in design["rows"]]
    dbu = design["dbu"]
    return (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu + 0.270)


def is_logic(name, master, cell):
    return cell["class"].startswith("CORE") and not TAP.match(master) and not FILL.match(master)


def is_block(name, master, cell):
    return cell["class"].startswith("BLOCK")


def box_of(component, cell, dbu):
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = component["x"] / dbu
    y0 = component["y"] / dbu
    return (x0, y0, x0 + width, y0 + height)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def pin_index(design):
    loads = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault((inst, pin), net)
    return loads


def trace_chain(design, cells, net_of, start_net, end_pin, limit):
    flops = []
    net = start_net
    seen = set()
    while net is not None and len(flops) <= limit + 1:
        if net in seen:
            return flops, "loop"
        seen.add(net)
        frontier = [net]
        found = []
        ends = False
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    if pin == end_pin:
                        ends = True
                    continue
                master = design["components"][inst]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(inst)
                elif BUFFER.match(master) and pin == "A":
                    following = net_of.get((inst, "Y"))
                    if following:
                        frontier.append(following)
        if ends and not found:
            return flops, None
        if len(found) != 1 or ends:
            return flops, f"branch of {len(found)} scan inputs{' and the scan output' if ends else ''}"
        flops.append(found[0])
        net = net_of.get((found[0], "QN"))
    return flops, "no end" if net is None else "too long"


def clock_root(design, net_of, inst):
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = None
        for name, pin in design["nets"].get(net, []):
            if name == "PIN":
                return pin
            master = design["components"][name]["master"]
            if pin in ("Y", "GCLK"):
                driver = (name, master)
        if driver is None:
            return net
        name, master = driver
        if master.startswith("ICG"):
            net = net_of.get((name, "CLK"))
        elif BUFFER.match(master):
            net = net_of.get((name, "A"))
        else:
            return name
    return net


def chain_owners(text):
    """Scan port bit to clock root, from a map such as 'clk {0 1 2 3}'."""
    words = re.findall(r"\{[^}]*\}|\S+", text)
    owners = {}
    for root, bits in zip(words[0::2], words[1::2]):
        for bit in bits.strip("{}").split():
            owners[int(bit)] = root
    return owners


def read_pending(path, prefix):
    items = {}
    if not path:
        return items
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0].startswith(prefix):
                items[fields[0][len(prefix):]] = fields[1].strip() if len(fields) > 1 else ""
    return items


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and scan swap")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed block")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--pending", help="open items, a row 'floorplan:NAME:ITEM reason' each")
    parser.add_argument("--name", default="qce_slice")
    args = parser.parse_args()

    failures = []
    listed = read_pending(args.pending, f"floorplan:{args.name}:")
    opened = set()

    def check(ok, text, item=None):
        if not ok and item in listed:
            print(f"OPEN  {text} (listed: {listed[item]})")
            opened.add(item)
            return
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    config = read_config(args.config)
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.lef_dir, "fakeram_256x128.lef"), os.path.join(args.lef_dir, "fakeregfile_128x64.lef")]
    cells = read_lefs(lefs)
    start = read_def(args.floorplan)
    placed = read_def(args.placed)
    dbu = placed["dbu"]
    die = tuple(value / dbu for value in placed["die"])

    # Utilization by the plan's definition, and sign-off's figure beside it
    logic = cell_area(start, cells, is_logic)
    rows = row_area(start, cells)
    plan = 100.0 * logic / rows if rows else 0.0
    check(abs(plan - args.target) <= args.tolerance,
          f"starting utilization {plan:.1f}% (cells {logic:.0f} um2 over rows {rows:.0f} um2; target {args.target:.0f}%)",
          "starting_utilization")
    core = core_box(placed)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    everything = cell_area(placed, cells, lambda n, m, c: not FILL.match(m))
    placed_logic = cell_area(placed, cells, is_logic)
    print(f"info  placed utilization {100.0 * placed_logic / row_area(placed, cells):.1f}% by the plan's definition, "
          f"{100.0 * everything / core_area:.1f}% by sign-off's (cells, taps and macros over the core)")

    # Outline
    wanted = [float(value) for value in config.get("DIE_AREA", "").split()]
    check(len(wanted) == 4 and all(abs(a - b) < 0.001 for a, b in zip(wanted, die)),
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um as configured")

    # Macros: orientation, place, halo
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    macros = {name: c for name, c in placed["components"].items() if is_block(name, c["master"], cells[c["master"]])}
    rams = [name for name, c in macros.items() if c["master"] == "fakeram_256x128"]
    regfiles = [name for name, c in macros.items() if c["master"] == "fakeregfile_128x64"]
    check(len(rams) == 1 and len(regfiles) == 2, f"{len(rams)} context RAM and {len(regfiles)} pointer macros")
    boxes = {}
    for name, component in macros.items():
        box = box_of(component, cells[component["master"]], dbu)
        boxes[name] = box
        check(component["status"] == "FIXED" and component["orient"] == "FN",
              f"{name} fixed and mirrored (MY, pins toward the logic): {component['status']} {component['orient']}")
        check(core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001 and core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001,
              f"{name} inside the core")
    if len(rams) == 1 and len(regfiles) == 2:
        ram = boxes[rams[0]]
        check(abs(ram[0] - core[0]) < 0.06, f"context RAM at the outer (west) core edge, x {ram[0]:.3f}")
        for name in regfiles:
            check(boxes[name][0] >= ram[2] and boxes[name][0] - ram[2] <= 2 * halo_x + 0.06,
                  f"{name} in the second column, {boxes[name][0] - ram[2]:.3f} um from the context RAM")
    names = list(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1], f"{first} clear of {second}")

    # Keep-outs: no cell in a macro's halo, every cell inside the core
    intruders = []
    outside = []
    for name, component in placed["components"].items():
        cell = cells[component["master"]]
        if not cell["class"].startswith("CORE") or component["x"] is None:
            continue
        box = box_of(component, cell, dbu)
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001 or box[3] > core[3] + 0.001:
            outside.append(name)
        for macro in boxes.values():
            if box[0] < macro[2] + halo_x - 0.001 and box[2] > macro[0] - halo_x + 0.001 and \
               box[1] < macro[3] + halo_y - 0.001 and box[3] > macro[1] - halo_y + 0.001:
                intruders.append(name)
    check(not intruders, f"no cell within the macro halos ({len(intruders)} found{': ' + ', '.join(intruders[:3]) if intruders else ''})")
    check(not outside, f"every cell inside the core ({len(outside)} outside)")
    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Pins: spine-side edge, layers, streams in order, clock in the middle
    signal = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    low = config.get("MIN_ROUTING_LAYER", "M2")
    high = config.get("MAX_ROUTING_LAYER", "M6")
    allowed = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]
    off_edge = [n for n, p in signal.items() if p["x"] is None or abs(p["x"] / dbu - die[2]) > 0.1]
    check(not off_edge, f"all {len(signal)} signal ports on the spine-side (east) edge ({len(off_edge)} elsewhere{': ' + ', '.join(off_edge[:3]) if off_edge else ''})")
    bad_layer = [n for n, p in signal.items() if p["layer"] not in allowed]
    check(not bad_layer, f"port layers within {low} to {high} ({len(bad_layer)} outside)")

    def stream(name):
        if name in CONTROL or name.startswith("scan_"):
            return "control"
        for prefix in STREAMS:
            if name.startswith(prefix):
                return prefix
        return None

    placed_pins = [n for n in signal if signal[n]["y"] is not None]
    order = sorted(placed_pins, key=lambda n: -signal[n]["y"])
    sequence = []
    for name in order:
        current = stream(name)
        if not sequence or sequence[-1] != current:
            sequence.append(current)
    check(sequence == STREAMS, f"streams in order along the edge: {' '.join(s or '?' for s in sequence)}")
    if "clk" in signal and signal["clk"]["y"] is not None:
        middle = (die[1] + die[3]) / 2
        check(abs(signal["clk"]["y"] / dbu - middle) <= 0.05 * (die[3] - die[1]),
              f"clock pin at {signal['clk']['y'] / dbu:.2f} um, middle of the edge {middle:.2f} um")

    # Routing layers of the configuration and of the supply grid
    check(high == "M6" and LAYERS.index(low) >= 1, f"signal routing on {low} to {high}")
    above = sorted(layer for layer in placed["special_layers"] | placed["wire_layers"] if LAYERS.index(layer) > LAYERS.index("M6"))
    check(not above, f"no wire above M6 ({' '.join(above) or 'none'})")

    # Scan chains, each on the port bits that the map gives its clock domain
    chains = int(config.get("SCAN_CHAINS", "0"))
    limit = int(config.get("SCAN_MAX_LENGTH", "0"))
    owner = chain_owners(config.get("SCAN_CHAIN_MAP", ""))
    check(sorted(owner) == list(range(chains)), f"scan chain map covers bits 0 to {chains - 1}: {sorted(owner)}")
    net_of = pin_index(placed)
    scan_flops = {n for n, c in placed["components"].items() if SCAN_FLOP.match(c["master"]) and not SPARE.match(n)}
    plain_flops = [n for n, c in placed["components"].items() if PLAIN_FLOP.match(c["master"]) and not SPARE.match(n)]
    stitched = set()
    for chain in range(chains):
        start_pin = f"scan_in[{chain}]"
        end_pin = f"scan_out[{chain}]"
        if start_pin not in placed["pins"] or end_pin not in placed["pins"]:
            check(False, f"chain {chain}: ports {start_pin} and {end_pin}")
            continue
        flops, fault = trace_chain(placed, cells, net_of, placed["pins"][start_pin]["net"], end_pin, limit)
        roots = {clock_root(placed, net_of, flop) for flop in flops}
        check(fault is None and 0 < len(flops) <= limit and roots == {owner.get(chain)},
              f"chain {chain}: {len(flops)} flops, clocks {' '.join(sorted(str(r) for r in roots)) or 'none'}"
              f" (mapped to {owner.get(chain)}){', ' + fault if fault else ''}")
        stitched.update(flops)
    extra = [p for p in placed["pins"] if re.match(r"scan_in\[(\d+)\]", p) and int(re.match(r"scan_in\[(\d+)\]", p).group(1)) >= chains]
    check(not extra, f"{chains} chains declared, no further scan ports")
    check(stitched == scan_flops, f"every scan flop on a chain ({len(scan_flops - stitched)} left off)")
    unscanned = [n for n in plain_flops if "first_stage" not in n]
    check(not unscanned, f"only first synchronizer stages unscanned ({len(unscanned)} others{': ' + ', '.join(unscanned[:3]) if unscanned else ''})")
    first = [n for n in stitched if "first_stage" in n]
    check(not first, f"no first synchronizer stage on a chain ({len(first)} found)")

    # A listed item that passes must leave the list
    for item in sorted(set(listed) - opened):
        print(f"FAIL  floorplan:{args.name}:{item} is listed as open but passes or does not exist")
        failures.append(item)

    print(f"{len(failures)} failed, {len(opened)} open")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
