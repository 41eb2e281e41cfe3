#!/usr/bin/env python3
# ============================================================================
# hold_trace.py -- tables of a hold buffer trace
# ============================================================================

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

KIND_NAMES = {
    "sram": "SRAM input",
    "block": "hardened block input",
    "d": "functional D",
    "si": "scan input SI",
}


def fail(message):
    print(f"hold trace: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def branch_class(branch, memory_gates):
    if branch in ("free", "port"):
        return branch
    if branch in memory_gates:
        return "memory gate"
    if branch in ("none", "other", "-"):
        return "other"
    return "bank gate"


def pair_class(launch, capture, memory_gates):
    launch_class = branch_class(launch, memory_gates)
    capture_class = branch_class(capture, memory_gates)
    if launch_class == capture_class == "bank gate":
        return "bank gate -> same gate" if launch == capture else "bank gate -> other gate"
    return f"{launch_class} -> {capture_class}"


def bank(gate):
    for suffix in (".u_gate.u_cell", ".u_cell"):
        if gate.endswith(suffix):
            return gate[: -len(suffix)]
    return gate


def register_skew(row):
    """Capture minus launch clock latency; a port's launch has none."""
    if row["launch"] == "port":
        return None
    return number(row["skew_ps"])


def stats(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", "-"
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description="Tables of a hold buffer trace")
    parser.add_argument("trace", type=Path, help="folder written by hold_trace.tcl")
    parser.add_argument("--min-buffers", type=int, default=1,
                        help="fewest hold buffers that the layout must hold")
    parser.add_argument("--worst", type=int, default=10, help="rows of worst skew")
    args = parser.parse_args()

    summary_path = args.trace / "summary.tsv"
    if not summary_path.is_file():
        fail(f"{summary_path} is missing, so the trace did not finish")
    summary = {}
    for line in summary_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{summary_path}: unparsed line '{line}'")
        summary[fields[0]] = fields[1]
    if summary.get("complete") != "1":
        fail(f"{summary_path} is incomplete")

    buffers = read_table(args.trace / "buffers.tsv")
    endpoints = read_table(args.trace / "endpoints.tsv")
    clock_pins = read_table(args.trace / "clock_pins.tsv")
    gates = read_table(args.trace / "clock_gates.tsv")

    count = int(summary["hold_buffers"])
    if count != len(buffers):
        fail(f"summary counts {count} hold buffers, buffers.tsv lists {len(buffers)}")
    if count < args.min_buffers:
        fail(f"{count} hold buffers, at least {args.min_buffers} expected")
    unattributed = [row for row in buffers if row["kind"] == "-"]

    memory_gates = {row["gate"] for row in gates if row["master"].startswith("ICGx8DC")}
    memory_gates |= {row["branch"] for row in clock_pins if row["kind"] == "sram"}

    # ------------------------------------------------------------------
    # Totals
    # ------------------------------------------------------------------

    area = float(summary["hold_buffer_area_um2"])
    cell_area = float(summary["standard_cell_area_um2"])
    power = float(summary["hold_buffer_power_w"])
    design_power = float(summary["design_power_w"])
    print(f"Hold buffer trace of {summary['database']}")
    print(f"wires {summary['wires']}, hold at the {summary['hold_corner']} corner, "
          f"power at the {summary['power_corner']} corner (default activity)")
    rows = [
        ["hold buffers", count],
        ["without a traced endpoint", len(unattributed)],
        ["driving more than one endpoint", sum(1 for row in buffers if number(row["fanout_endpoints"]) and float(row["fanout_endpoints"]) > 1)],
        ["cell area (um2)", f"{area:.1f}"],
        ["share of standard-cell area", f"{100 * area / cell_area:.1f}%"],
        ["power (uW)", f"{1e6 * power:.1f}"],
        ["share of power", f"{100 * power / design_power:.2f}%" if design_power else "-"],
        ["clock gates", summary["clock_gates"]],
    ]
    for key in sorted(summary):
        if key.startswith(("setup_wns", "hold_wns")):
            rows.append([key.replace("_ps_", " (ps) "), summary[key]])
    table("Totals", ["item", "value"], rows)

    # ------------------------------------------------------------------
    # By endpoint kind
    # ------------------------------------------------------------------

    by_kind = defaultdict(list)
    for row in buffers:
        if row["kind"] != "-":
            by_kind[row["kind"]].append(row)
    endpoint_rows = {row["endpoint"]: row for row in endpoints}
    rows = []
    for kind in sorted(by_kind, key=lambda name: -len(by_kind[name])):
        protected = {row["endpoint"] for row in by_kind[kind]}
        without = [number(endpoint_rows[name]["slack_without_ps"]) for name in protected if name in endpoint_rows]
        skews = [register_skew(endpoint_rows[name]) for name in protected if name in endpoint_rows]
        rows.append([KIND_NAMES.get(kind, kind.replace("_", " ")), len(by_kind[kind]), len(protected),
                     *stats(without), *stats(skews)])
    table("Hold buffers by endpoint kind (slack without the buffers and register-to-register skew at the fast corner, ps)",
          ["kind", "buffers", "endpoints", "slack min", "median", "max", "skew min", "median", "max"], rows)

    # ------------------------------------------------------------------
    # By launch and capture branch
    # ------------------------------------------------------------------

    by_pair = defaultdict(list)
    for row in buffers:
        if row["kind"] != "-":
            by_pair[(pair_class(row["launch"], row["capture"], memory_gates), row["kind"])].append(row)
    rows = []
    for (pair, kind), members in sorted(by_pair.items(), key=lambda item: -len(item[1])):
        protected = {row["endpoint"] for row in members}
        skews = [register_skew(endpoint_rows[name]) for name in protected if name in endpoint_rows]
        without = [number(endpoint_rows[name]["slack_without_ps"]) for name in protected if name in endpoint_rows]
        rows.append([pair, KIND_NAMES.get(kind, kind.replace("_", " ")), len(members), len(protected),
                     *stats(skews)[1:], stats(without)[0]])
    table("Hold buffers by launch and capture clock branch",
          ["launch -> capture", "kind", "buffers", "endpoints", "skew median", "max", "slack without min"], rows)

    # Every endpoint with hold slack, whether buffered or not, for the same pairs
    by_pair = defaultdict(list)
    for row in endpoints:
        by_pair[(pair_class(row["launch"], row["capture"], memory_gates), row["kind"])].append(row)
    rows = []
    for (pair, kind), members in sorted(by_pair.items(), key=lambda item: -len(item[1])):
        if len(members) < 10:
            continue
        buffered = sum(1 for row in members if int(row["buffers_on_path"]) > 0)
        rows.append([pair, KIND_NAMES.get(kind, kind.replace("_", " ")), len(members), buffered,
                     *stats([register_skew(row) for row in members])[1:],
                     stats([number(row["slack_without_ps"]) for row in members])[0]])
    table("Endpoints by launch and capture clock branch (10 or more)",
          ["launch -> capture", "kind", "endpoints", "buffered", "skew median", "max", "slack without min"], rows)

    # ------------------------------------------------------------------
    # Endpoints whose worst hold path starts at an input port, by port
    # ------------------------------------------------------------------

    by_port = defaultdict(list)
    for row in endpoints:
        if row["launch"] == "port":
            by_port[row["startpoint"].split("[")[0]].append(row)
    rows = []
    for port, members in sorted(by_port.items(), key=lambda item: -sum(int(row["buffers_attributed"]) for row in item[1])):
        rows.append([port, len(members), sum(1 for row in members if int(row["buffers_attributed"]) > 0),
                     sum(int(row["buffers_attributed"]) for row in members),
                     f"{statistics.mean(float(row['capture_latency_ps']) for row in members):.1f}",
                     f"{statistics.mean(float(row['slack_without_ps']) for row in members):.1f}",
                     f"{statistics.mean(float(row['slack_ps']) for row in members):.1f}"])
    table("Endpoints whose worst hold path starts at an input port, by port (means at the fast corner, ps)",
          ["port", "endpoints", "buffered", "buffers", "capture clock", "slack without", "slack"], rows)

    # ------------------------------------------------------------------
    # Clock arrival by unit
    # ------------------------------------------------------------------

    by_unit = defaultdict(list)
    for row in clock_pins:
        if row["kind"] == "register":
            by_unit[row["instance"].split(".")[0]].append(row)
    rows = []
    for unit, members in sorted(by_unit.items()):
        if len(members) < 20:
            continue
        rows.append([unit, len(members), f"{statistics.mean(float(row['early_ps']) for row in members):.1f}",
                     f"{statistics.mean(float(row['late_ps']) for row in members):.1f}"])
    table("Register clock arrival by unit of 20 registers or more (mean, ps; early at the fast corner, late at the slow)",
          ["unit", "registers", "early", "late"], rows)

    # ------------------------------------------------------------------
    # Clock arrival by branch
    # ------------------------------------------------------------------

    by_branch = defaultdict(list)
    for row in clock_pins:
        by_branch[row["branch"]].append(row)
    free_early = [float(row["early_ps"]) for row in by_branch.get("free", [])]
    free_mean = statistics.mean(free_early) if free_early else 0.0
    launched = defaultdict(int)
    captured = defaultdict(int)
    for row in buffers:
        launched[row["launch"]] += 1
        captured[row["capture"]] += 1
    gate_rows = {row["gate"]: row for row in gates}
    rows = []
    for branch in sorted(by_branch, key=lambda name: (name != "free", name)):
        early = [float(row["early_ps"]) for row in by_branch[branch]]
        gate = gate_rows.get(branch)
        rows.append([bank(branch) if branch != "free" else "free clock", len(early),
                     gate["clk_early_ps"] if gate else "-",
                     f"{min(early):.1f}", f"{statistics.mean(early):.1f}", f"{max(early):.1f}",
                     f"{statistics.mean(early) - free_mean:+.1f}", launched.get(branch, 0), captured.get(branch, 0)])
    table("Clock arrival at the fast corner by branch (ps; offset from the free flops' mean)",
          ["branch (bank)", "pins", "gate CLK", "min", "mean", "max", "offset", "buf launch", "buf capture"], rows)

    gated = [float(row["early_ps"]) for row in clock_pins
             if row["kind"] == "register" and row["branch"] not in ("free", "none", "other")]
    if free_early and gated:
        print(f"\nfree flops {len(free_early)}: mean {free_mean:.1f} ps; "
              f"gated flops {len(gated)}: mean {statistics.mean(gated):.1f} ps, "
              f"difference {statistics.mean(gated) - free_mean:+.1f} ps")

    # ------------------------------------------------------------------
    # Worst skew among buffered endpoints
    # ------------------------------------------------------------------

    buffered = [row for row in endpoints if int(row["buffers_attributed"]) > 0 and register_skew(row) is not None]
    buffered.sort(key=lambda row: -float(row["skew_ps"]))
    for kind in ("si", "sram", "block", "d"):
        rows = [[row["endpoint"], bank(row["launch"]), bank(row["capture"]), row["skew_ps"],
                 row["slack_without_ps"], row["buffers_attributed"]]
                for row in buffered if row["kind"] == kind][: args.worst]
        table(f"Buffered {KIND_NAMES[kind]} endpoints with the largest register-to-register skew "
              "(capture later than launch, ps)",
              ["endpoint", "launch", "capture", "skew", "slack without", "buffers"], rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
