#!/usr/bin/env python3
# ============================================================================
# ir_total.py -- static IR drop per rail summed over both levels
# ============================================================================

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*(-?[0-9.]+(?:e-?\d+)?)\s*%")


def drops(path):
    """Drop in percent of each supply net, from a sign-off report's ir check."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: {name} has no measured drop: {item.get('text', '')}")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check measured no net")
    return found


def open_reason(pending, path):
    """The reason of a pending row that leaves the ir check of the report's configuration open."""
    if not pending:
        return None
    with open(path) as stream:
        name = json.load(stream).get("name", "")
    with open(pending) as stream:
        for line in stream:
            key, _, reason = line.strip().partition(" ")
            if key == f"{name}:ir" or key.startswith(f"{name}:ir:"):
                return f"{name}: {reason.strip()}"
    return None


def main():
    parser = argparse.ArgumentParser(description="IR drop of each rail, the top's and the block's added")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--block", required=True, help="the hardened block's sign-off report.json")
    parser.add_argument("--limit", type=float, required=True, help="largest total drop, percent of the supply")
    parser.add_argument("--pll-net", action="append", default=[],
                        help="a supply of the PLL alone, which the block does not draw from")
    parser.add_argument("--pending", help="the sign-off command's pending list: a level whose ir check it "
                        "leaves open makes the sum open, not failed")
    args = parser.parse_args()

    try:
        top = drops(args.top)
        block = drops(args.block)
    except (OSError, ValueError) as error:
        reasons = []
        try:
            reasons = [reason for reason in (open_reason(args.pending, path) for path in (args.top, args.block)) if reason]
        except (OSError, ValueError) as pending_error:
            print(f"IR drop cannot be summed: {error}; pending list unreadable: {pending_error}")
            return 1
        print(f"IR drop cannot be summed: {error}")
        if reasons:
            for reason in reasons:
                print(f"pending {reason}")
            print("IR drop per rail open")
            return 0
        return 1

    failed = False
    print(f"{'net':<10} {'top_pct':>8} {'block_pct':>10} {'total_pct':>10}")
    for net in sorted(set(top) | set(block) | set(args.pll_net)):
        if net not in top:
            print(f"{net:<10} missing from the top's report")
            failed = True
            continue
        if net in args.pll_net:
            inside = 0.0
        elif net in block:
            inside = block[net]
        else:
            print(f"{net:<10} missing from the block's report")
            failed = True
            continue
        total = top[net] + inside
        over = total > args.limit
        failed |= over
        print(f"{net:<10} {top[net]:>8.3f} {inside:>10.3f} {total:>10.3f}{'  over ' + format(args.limit, 'g') + '%' if over else ''}")
    print("IR drop per rail " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
