# ============================================================================
# synth.tcl -- gatesyn synthesis of one level
# ============================================================================

# Settings from the make include
set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_SOURCES)
set sdc_files  $env(SYNTH_SDC)
set out_dir    $env(SYNTH_OUT)
set platform   $env(PLATFORM_DIR)
set vts        [expr {[info exists env(SYNTH_VT)] ? $env(SYNTH_VT) : "R L SL"}]
set macro_libs [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : ""}]
set boxes      [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set resets     [expr {[info exists env(SYNTH_RESETS)] ? $env(SYNTH_RESETS) : ""}]
set sdc_dir    [expr {[info exists env(SYNTH_SDC_DIR)] ? $env(SYNTH_SDC_DIR) : "/opt/signoff"}]
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. The first flavour gives the time unit (ps) and is the
# preferred one; macros come last, since their Liberty is in ns.
foreach vt $vts {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Flops must map to DFFHQN, which has a scan twin (SDFH). Scan flops are
# swapped in after the floorplan, so none is used here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach box $boxes {
  read_rtl -blackbox $box
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $top -ignore_assertions {*}$sources

if {[llength $resets] > 0} {
  set_reset_inputs $resets
}

# Registers stay as written so that the register-level checks follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach sdc $sdc_files {
  read_sdc -read_dir $sdc_dir $sdc
}

# Clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
