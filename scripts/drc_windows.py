#!/usr/bin/env python3
# ============================================================================
# drc_windows.py -- distinct DRC windows over several sign-off draws
# ============================================================================
"""Counts the distinct die windows that the sign-off DRC ran on.

The sign-off reports do not list the windows. Each draw leaves one GDS clip
per window in its drc folder, and a layer that fills a clip is cut to the
window plus a halo, so its box, placed on the grid of windows by its
centre, gives the window. A clip in which no layer fills the window holds
only a few small shapes, cannot be placed, and is counted apart.
Usage: drc_windows.py DIE_W DIE_H COLUMNS ROWS DRC_FOLDER...
"""

import glob
import os
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        # only a layer that fills the clip gives its box
        if pitch_x * 0.9 <= box.width() <= pitch_x + 2.0 and pitch_y * 0.9 <= box.height() <= pitch_y + 2.0:
            key = tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top))
            counts[key] = counts.get(key, 0) + 1
    if not counts:
        return None
    left, bottom, right, top_edge = max(counts, key=lambda key: counts[key])
    column = int((left + right) / 2 // pitch_x)
    row = int((bottom + top_edge) / 2 // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: window ({column}, {row}) outside the grid")
    return column, row


def main():
    if len(sys.argv) < 6:
        print(__doc__.strip())
        return 2
    die_w, die_h = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    pitch_x, pitch_y = die_w / columns, die_h / rows
    seen = set()
    sparse = 0
    for folder in sys.argv[5:]:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"FAIL {folder}: no window clips")
            return 1
        draw = set()
        unplaced = 0
        for clip in clips:
            try:
                window = window_of(clip, pitch_x, pitch_y, columns, rows)
            except (ValueError, RuntimeError) as error:
                print(f"FAIL {error}")
                return 1
            if window is None:
                unplaced += 1
            elif window in draw:
                print(f"FAIL {clip}: window {window} placed twice in one draw")
                return 1
            else:
                draw.add(window)
        new = len(draw - seen)
        seen |= draw
        sparse += unplaced
        print(f"{folder}: {len(clips)} clips, {len(draw)} placed, {new} not in earlier draws, {unplaced} too sparse to place")
    total = columns * rows
    print(f"distinct placed windows {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%), "
          f"at most {len(seen) + sparse} ({100.0 * (len(seen) + sparse) / total:.1f}%) with the {sparse} unplaced clips")
    return 0


if __name__ == "__main__":
    sys.exit(main())
