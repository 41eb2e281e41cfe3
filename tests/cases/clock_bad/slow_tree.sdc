# ============================================================================
# slow_tree.sdc -- trunk and H-tree buffers made much slower
# ============================================================================
# Read after the functional constraints, it slows every buffer of the trunk,
# the H-tree and the leaf roots by 60% (some 200 ps at the slices), so the
# insertion limit must fail.
set_timing_derate -early 1.6 -cell_delay [get_cells clock_*]
set_timing_derate -late  1.6 -cell_delay [get_cells clock_*]
