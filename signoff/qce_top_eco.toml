# ============================================================================
# qce_top_eco.toml -- sign-off of the release 1.1 ECO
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
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 1.1 is an ECO on the 1.0 database with the spare gates that the 1.0 flow placed. Two inverters take the places of two decap fillers of their width beside ERR bits 6 and 7, whose registers have no true output that can drive the way to the spares within the slew limit, so the base layers change there"

# Two cells are added, in the places of two fillers, and none is moved
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_moved"
max    = 0
