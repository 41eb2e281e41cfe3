#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py -- cells of the assembled GDS
# ============================================================================

import argparse
import struct
import sys
from collections import Counter, defaultdict

# GDSII record types
HEADER, ENDLIB, STRNAME, ENDSTR = 0x00, 0x04, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, NODE, BOX = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D
ENDEL, SNAME, COLROW = 0x11, 0x12, 0x13
SHAPES = (BOUNDARY, PATH, BOX, NODE)


class Library:
    def __init__(self, path):
        self.elements = {}
        self.references = defaultdict(Counter)
        with open(path, "rb") as stream:
            data = stream.read()
        if len(data) < 4 or data[2] != HEADER:
            raise ValueError(f"{path} is not a GDSII stream")
        position = 0
        cell = None
        reference = None
        ended = False
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4 or position + length > len(data):
                raise ValueError(f"{path}: broken record at byte {position}")
            body = data[position + 4:position + length]
            if kind == STRNAME:
                cell = body.rstrip(b"\0").decode("ascii")
                if cell in self.elements:
                    raise ValueError(f"{path}: cell {cell} defined twice")
                self.elements[cell] = Counter()
            elif kind == ENDSTR:
                cell = None
            elif kind in SHAPES or kind == TEXT:
                self.elements[cell][kind] += 1
            elif kind in (SREF, AREF):
                self.elements[cell][kind] += 1
                reference = [None, 1]
            elif kind == SNAME and reference is not None:
                reference[0] = body.rstrip(b"\0").decode("ascii")
            elif kind == COLROW and reference is not None:
                columns, rows = struct.unpack(">hh", body[:4])
                reference[1] = columns * rows
            elif kind == ENDEL and reference is not None:
                if reference[0] is None:
                    raise ValueError(f"{path}: reference without a cell name in {cell}")
                self.references[cell][reference[0]] += reference[1]
                reference = None
            if kind == ENDLIB:
                ended = True
                break
            position += length
        if not ended:
            raise ValueError(f"{path}: no end of library, the file is cut short")

    def shapes(self, cell):
        return sum(self.elements[cell][kind] for kind in SHAPES)

    def tops(self):
        used = {name for counts in self.references.values() for name in counts}
        return sorted(set(self.elements) - used)

    def unresolved(self):
        return sorted({name for counts in self.references.values() for name in counts} - set(self.elements))


def main():
    parser = argparse.ArgumentParser(description="check the assembled GDS: top cell, merged blocks and empty cells")
    parser.add_argument("gds", help="the assembled GDS")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--block", required=True, help="hardened block whose layout must be merged")
    parser.add_argument("--count", type=int, required=True, help="instances of the block in the top cell")
    parser.add_argument("--block-gds", required=True, help="the block's own GDS, which the merged cell must match")
    parser.add_argument("--empty", action="append", default=[], help="cell that must be present without shapes")
    parser.add_argument("--unresolved", action="append", default=[],
                        help="cell that may stay a bare reference, such as a memory without layout in the kit")
    args = parser.parse_args()

    try:
        assembly = Library(args.gds)
        block = Library(args.block_gds)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"GDS cannot be read: {error}")
        return 1

    problems = []

    # Top cell
    tops = assembly.tops()
    if tops != [args.top]:
        problems.append(f"top cells {', '.join(tops) or 'none'}, not {args.top} alone")

    # Merged block
    if args.block not in assembly.elements:
        problems.append(f"{args.block} is not merged: the cell is missing")
    elif assembly.shapes(args.block) == 0:
        problems.append(f"{args.block} is not merged: the cell holds no shapes")
    placed = assembly.references[args.top][args.block]
    if placed != args.count:
        problems.append(f"{placed} instances of {args.block} in {args.top}, not {args.count}")
    if block.tops() != [args.block]:
        problems.append(f"{args.block_gds}: top cells {', '.join(block.tops()) or 'none'}, not {args.block} alone")
    elif args.block in assembly.elements and assembly.elements[args.block] != block.elements[args.block]:
        problems.append(f"{args.block} in {args.gds} differs from {args.block_gds} "
                        f"({assembly.shapes(args.block)} and {block.shapes(args.block)} shapes)")

    # Empty cells
    for name in args.empty:
        if name not in assembly.elements:
            problems.append(f"{name} is missing: no cell of that name, only a reference" if
                            name in assembly.unresolved() else f"{name} is missing")
            continue
        contents = sum(assembly.elements[name].values())
        if contents:
            problems.append(f"{name} is not empty: {contents} elements")
        if assembly.references[args.top][name] == 0:
            problems.append(f"{name} is not placed in {args.top}")

    # References left without a cell
    for library in (assembly, block):
        for name in library.unresolved():
            if name not in args.unresolved and name not in args.empty:
                problems.append(f"reference to {name}, which has no cell")

    for problem in problems:
        print(f"GDS {problem}")
    print(f"GDS {args.top}: {placed} of {args.block}, "
          f"{assembly.shapes(args.block) if args.block in assembly.elements else 0} shapes each, "
          f"empty cells {' '.join(args.empty) or 'none'}  {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
