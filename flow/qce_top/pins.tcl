# ============================================================================
# pins.tcl -- pin regions of qce_top by edge and interface
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc pin_group {region patterns} {
  set names [port_names $patterns]
  set_io_pin_constraint -region $region -pin_names $names
}

# ----------------------------------------------------------------------------
# Bottom edge, from the PLL toward the right
# ----------------------------------------------------------------------------
# ref_clk and rst_n stand beside the PLL's right edge, in its keep-out, so the
# reference runs a few microns into the PLL. Ingress sits left of the spine
# and egress under it and to its right, where the return chains end.
pin_group bottom:60.5-66   {ref_clk rst_n}
pin_group bottom:70-88     {test_mode scan_en scan_in* scan_out*}
pin_group bottom:88-104    {db_valid db_ready db_data* fd_valid fd_ready fd_data*}
pin_group bottom:104.5-106 {core_clk_out}
pin_group bottom:107-222   {fetch_valid fetch_ready fetch_data* msix_valid msix_ready msix_data* \
                            cqe_valid cqe_ready cqe_data*}

# ----------------------------------------------------------------------------
# Top edge
# ----------------------------------------------------------------------------
pin_group top:65-150  {cpl_valid cpl_ready cpl_data*}
pin_group top:155-195 {apb_*}
