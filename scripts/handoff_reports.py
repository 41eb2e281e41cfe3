#!/usr/bin/env python3
# ============================================================================
# handoff_reports.py -- sign-off verdicts, IR drop and power per level
# ============================================================================

import argparse
import json
import os
import sys


def check_text(level, report, name, title):
    """A sign-off check's items, figures and notes as a text report."""
    check = report.get("checks", {}).get(name)
    if check is None:
        raise ValueError(f"{level}: the sign-off report has no {name} check")
    if name in report.get("not_run", []) or not check.get("items"):
        raise ValueError(f"{level}: the {name} check did not run or measured nothing")
    lines = [f"{level} {title}, from the sign-off report (check {name}: {check.get('status', 'unknown')})", ""]
    width = max(len(item.get("name", "")) for item in check["items"])
    lines.append(f"{'item':<{width}}  status  result")
    for item in check["items"]:
        lines.append(f"{item.get('name', ''):<{width}}  {item.get('status', ''):<6}  {item.get('text', '')}")
    figures = check.get("figures", {})
    if figures:
        lines.append("")
        width = max(len(key) for key in figures)
        lines.append(f"{'figure':<{width}}  value")
        for key, figure in figures.items():
            value = figure.get("value") if isinstance(figure, dict) else figure
            lines.append(f"{key:<{width}}  {value:.6g}" if isinstance(value, float) else f"{key:<{width}}  {value}")
    notes = check.get("notes", [])
    if notes:
        lines.append("")
        lines.append("notes:")
        lines.extend(f"  {note}" for note in notes)
    return "\n".join(lines) + "\n"


def pending_rows(path):
    """Rows of the sign-off command's pending list: key and reason."""
    rows = {}
    if not path:
        return rows
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def open_reason(rows, level, name):
    """The reason of a pending row that leaves the level's check open, if any."""
    for key in (f"{level}:{name}", f"{level}:{name}:*"):
        if key in rows:
            return rows[key]
    for key, reason in rows.items():
        if key.startswith(f"{level}:{name}:"):
            return reason
    return None


def verdict_line(level, report, log):
    """The command's last verdict line in the sign-off step's log, matched with its report."""
    try:
        with open(log) as stream:
            found = [line.rstrip() for line in stream if line.startswith("SIGNOFF ")]
    except OSError as error:
        raise ValueError(f"{level}: no sign-off log ({error})")
    if not found:
        raise ValueError(f"{level}: {log} holds no verdict line")
    line = found[-1]
    words = line.split()
    verdict = report.get("verdict")
    if len(words) < 3 or words[1] != verdict or words[2].rstrip(":") != report.get("name"):
        raise ValueError(f"{level}: {log} says '{line}', but its report says {verdict} for {report.get('name')}")
    return line


def main():
    parser = argparse.ArgumentParser(description="write the sign-off verdicts, IR drop and power of each level")
    parser.add_argument("--out", required=True, help="reports folder of the hand-off")
    parser.add_argument("--pending", help="the sign-off command's pending list: a check of a level that it "
                        "leaves open is written as open with the row's reason, not as a problem")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=REPORT,LOG",
                        help="level name, its sign-off report.json and the log of its sign-off step")
    args = parser.parse_args()

    problems = []
    verdicts = []
    outputs = {}
    try:
        rows = pending_rows(args.pending)
    except OSError as error:
        print(f"REPORTS no pending list ({error})")
        return 1
    for item in args.levels:
        level, _, paths = item.partition("=")
        report_path, _, log = paths.partition(",")
        if not level or not report_path or not log:
            problems.append(f"unreadable level: {item}")
            continue
        try:
            with open(report_path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            problems.append(f"{level}: no sign-off report ({error})")
            continue
        for name, folder, title in (("ir", "ir", "static IR drop"), ("power", "power", "power")):
            try:
                outputs[f"{folder}/{level}.{name}.txt"] = check_text(level, report, name, title)
            except ValueError as error:
                reason = open_reason(rows, report.get("name", level), name)
                if reason is None:
                    problems.append(str(error))
                else:
                    outputs[f"{folder}/{level}.{name}.txt"] = (
                        f"{level} {title}: open, not measured by sign-off ({error})\n"
                        f"pending: {reason}\n")
        try:
            verdicts.append(verdict_line(level, report, log))
        except ValueError as error:
            problems.append(str(error))

    if verdicts:
        outputs["signoff/verdicts.txt"] = "\n".join(verdicts) + "\n"
    for name, text in outputs.items():
        path = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)

    for problem in problems:
        print(f"REPORTS {problem}")
    for line in verdicts:
        print(f"REPORTS {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
