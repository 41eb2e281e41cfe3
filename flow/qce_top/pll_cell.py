#!/usr/bin/env python3
# ============================================================================
# pll_cell.py -- empty qce_pll structure in the assembled GDS
# ============================================================================
"""The PLL has no layout here: its GDS comes from the clocking team. The
merge leaves its reference without a structure, which some readers reject,
so the top GDS gets an empty structure of that name in its place."""

import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
cell = layout.cell("qce_pll")
if cell is None:
    sys.exit(f"{path}: no reference to qce_pll")
if not cell.is_empty():
    sys.exit(f"{path}: qce_pll holds shapes")
top = layout.top_cells()
if len(top) != 1 or top[0].name != "qce_top":
    sys.exit(f"{path}: top cells {[c.name for c in top]}")
if top[0].parent_cells() != 0 or not any(inst.cell.name == "qce_pll" for inst in top[0].each_inst()):
    sys.exit(f"{path}: qce_top places no qce_pll")
cell.ghost_cell = False
layout.write(path)
print(f"{path}: qce_pll written as an empty structure")
