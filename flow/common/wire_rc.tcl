# ============================================================================
# wire_rc.tcl -- wire estimates for placement and clock trees
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets route on M5, whose resistance is about a third of the
# platform's clock estimate
set_wire_rc -clock -layer M5
