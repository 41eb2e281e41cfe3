# ============================================================================
# pre_cts.tcl -- port ties and clock preparation before the tree
# ============================================================================

source [file dirname [info script]]/port_ties.tcl
source [file dirname [info script]]/../common/cts_pre.tcl
