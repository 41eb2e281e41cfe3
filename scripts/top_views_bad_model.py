#!/usr/bin/env python3
# ============================================================================
# top_views_bad_model.py -- timing model with one arc scaled
# ============================================================================

import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    sys.exit("bad model: unbalanced braces")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    pin = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(args.pin), text)
    if not pin:
        sys.exit(f"bad model: no pin {args.pin}")
    timing = re.compile(r'\btiming\(\)\s*\{').search(text, pin.end(), group_end(text, pin.end() - 1))
    if not timing:
        sys.exit(f"bad model: pin {args.pin} has no timing group")
    end = group_end(text, timing.end() - 1)

    def scale_table(match):
        values = [float(value) * args.scale for value in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)

    group = text[timing.start():end]
    scaled, count = re.subn(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{[^}]*?values\(")([^"]*)("\))',
                            scale_table, group)
    if count == 0:
        sys.exit(f"bad model: pin {args.pin} has no delay table")
    with open(args.out, "w") as handle:
        handle.write(text[:timing.start()] + scaled + text[end:])
    print(f"bad model: {count} delay tables of {args.pin} scaled by {args.scale}")


if __name__ == "__main__":
    main()
