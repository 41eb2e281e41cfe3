# ============================================================================
# top_parts.tcl -- layout tool settings kept in the top's database
# ============================================================================

# Repairs would also sharpen every net into or over a slice against
# crosstalk, which no limit asks for; at this top that put in some 15,000
# buffers at global routing and overflowed the spine.
set_signoff_parts -noise_cures 0
