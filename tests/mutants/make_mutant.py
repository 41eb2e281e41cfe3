#!/usr/bin/env python3
# ============================================================================
# make_mutant.py -- one-line RTL mutant in a copy of its file
# ============================================================================
"""Copy a source file with one line changed, and optionally its module renamed.

Fails unless the text to replace occurs exactly once, so that a changed RTL
line stops the proof instead of proving the unchanged design.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--old", required=True, help="text of the original line")
    parser.add_argument("--new", required=True, help="text that replaces it")
    parser.add_argument("--rename", nargs=2, metavar=("MODULE", "NEW_NAME"))
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    count = text.count(args.old)
    if count != 1:
        sys.exit(f"make_mutant: '{args.old}' occurs {count} times in {args.source}, expected once")
    text = text.replace(args.old, args.new)

    if args.rename:
        pattern = re.compile(r"^module\s+" + re.escape(args.rename[0]) + r"\b", re.MULTILINE)
        text, renamed = pattern.subn("module " + args.rename[1], text)
        if renamed != 1:
            sys.exit(f"make_mutant: module {args.rename[0]} found {renamed} times in {args.source}")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
