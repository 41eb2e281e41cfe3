# ============================================================================
# qce_top_eco.toml -- sign-off of the release 1.1 metal-only ECO
# ============================================================================

include  = ["signoff/qce_top.limits.toml", "signoff/qce_top.common.toml"]
name     = "qce_top_eco"
design   = "designs/qce_top_eco.json"
patience = 4

# The ECO netlist is compared with the patched RTL synthesized again, and
# its layout with the routed 1.0 top
[files]
synth = "build/eco/synth/qce_top.v"
def   = "build/eco/final/qce_top.def"
gds   = "build/eco/final/qce_top.gds"

[frozen]
start  = "build/qce_top/final/qce_top.def"
keep   = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is a metal-only change on the 1.0 database, made with the spare gates that the 1.0 flow placed"

# No cell is added and none is moved: the ECO only rewires spare gates
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
