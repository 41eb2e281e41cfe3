#!/usr/bin/env python3
# ============================================================================
# strip_assertions.py -- RTL copies without concurrent assertions
# ============================================================================
"""Copy RTL files into a folder with every 'assert property (...);' blanked.

The proofs check only their own property, and the formal front end cannot
read some of the functions that the design's assertions use. Blanked text
keeps its line breaks, so line numbers stay those of the RTL.
"""

import os
import re
import sys

START = re.compile(r"\bassert\s+property\s*\(")


def blank(text, begin, end):
    return text[:begin] + re.sub(r"[^\n]", " ", text[begin:end]) + text[end:]


def strip(text, name):
    position = 0
    count = 0
    while True:
        match = START.search(text, position)
        if not match:
            return text, count
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        tail = re.match(r"\s*;", text[index + 1:])
        if depth != 0 or not tail:
            sys.exit(f"strip_assertions: unterminated assertion in {name}")
        end = index + 1 + tail.end()
        text = blank(text, match.start(), end)
        position = end
        count += 1


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_assertions.py OUT_DIR FILE...")
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    names = set()
    for path in sys.argv[2:]:
        name = os.path.basename(path)
        if name in names:
            sys.exit(f"strip_assertions: two files named {name}")
        names.add(name)
        with open(path) as handle:
            text, count = strip(handle.read(), path)
        if "assert" in re.sub(r"//.*", "", text):
            sys.exit(f"strip_assertions: an assertion of another form is left in {path}")
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write(text)
        print(path if count == 0 else f"{path}: {count} assertions blanked")


if __name__ == "__main__":
    main()
