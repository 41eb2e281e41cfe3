# ============================================================================
# hold_trace.tcl -- hold buffers traced to endpoints and clock branches
# ============================================================================

foreach name {TRACE_DB TRACE_SDC TRACE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "Hold trace: $name is not set."
  }
}
foreach name {TRACE_DB TRACE_SDC} {
  if {![file readable $::env($name)]} {
    utl::error FLW 991 "Hold trace: $::env($name) cannot be read."
  }
}
# Hardened blocks (TRACE_BLOCKS, master names) are told apart from the
# memories among the macros, so that a top's partitions count on their own
set ::trace_blocks [expr {[info exists ::env(TRACE_BLOCKS)] ? $::env(TRACE_BLOCKS) : ""}]
set hold_pattern [expr {[info exists ::env(TRACE_HOLD_CELLS)] ? $::env(TRACE_HOLD_CELLS) : "hold*"}]
set out $::env(TRACE_OUT)
file mkdir $out
file delete -force $out/summary.tsv

# ----------------------------------------------------------------------------
# Design, constraints and wires
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TRACE_DB)
read_sdc $::env(TRACE_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  if {![file readable $::env(TRACE_SPEF)]} {
    utl::error FLW 991 "Hold trace: $::env(TRACE_SPEF) cannot be read."
  }
  read_spef $::env(TRACE_SPEF)
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_corner fast

# Names in the database escape brackets, the timer's do not
proc key {name} {
  return [string map {\\ {}} $name]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc clock_iterm {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
        set pin [get_pins -quiet "[key [$inst getName]]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_clock]} {
          return $iterm
        }
      }
    }
    return "NULL"
  }
  return [$inst findITerm CLK]
}

# Clock branch of a pin's net: the clock gate that drives it through the
# tree's buffers, or free when the tree reaches it from the port
proc clock_branch {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getBTermCount] > 0 ? "free" : "none"}]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      return [key [$inst getName]]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return "other"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "other"
}

proc instance_branch {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return none
  }
  return [clock_branch [$iterm getNet]]
}

# Kind of a timing endpoint, from its cell and pin
proc endpoint_kind {inst pin_name} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[lsearch -exact $::trace_blocks [$master getName]] >= 0 ? "block" : "sram"}]
  }
  if {[is_register $master]} {
    switch -- $pin_name {
      D       { return d }
      SI      { return si }
      SE      { return other_scan_enable }
      default { return other_register }
    }
  }
  if {[is_clock_gate $master]} {
    return other_clock_gate
  }
  return other
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match $hold_pattern [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  utl::error FLW 992 "Hold trace: no cell named $hold_pattern in $::env(TRACE_DB), so hold repair left nothing to trace."
}
set hold_names [dict create]
foreach inst $hold_buffers {
  dict set hold_names [key [$inst getName]] 1
}

# Endpoints behind a hold buffer: its fanout, through further buffers and
# logic up to eight cells deep, to register, memory, gate and port pins
proc downstream_endpoints {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list [key [$bterm getName]] other_port NULL]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock] || [is_register $master] || [is_clock_gate $master]} {
          lappend found [list "[key [$load getName]]/$pin_name" [endpoint_kind $load $pin_name] $load]
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# ----------------------------------------------------------------------------
# Worst hold path of every endpoint at the fast corner
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9]
set unit 1e-12
set paths [dict create]
foreach path_end $path_ends {
  set endpoint [key [get_full_name [get_property $path_end endpoint]]]
  set startpoint [key [get_full_name [get_property $path_end startpoint]]]

  # Delay of each run of hold buffers on the path, from the first buffer's
  # input to the pin after the last one. Without the run the driver's wire
  # reaches that pin directly, so this is what the run adds.
  set added 0.0
  set run_start ""
  set hold_count 0
  foreach point [$path_end points] {
    set pin_name [key [get_full_name [$point pin]]]
    set inst_name [file dirname $pin_name]
    set in_buffer [dict exists $hold_names $inst_name]
    if {$in_buffer && $run_start eq ""} {
      set run_start [$point arrival]
    }
    if {$in_buffer && [string match */Y $pin_name]} {
      incr hold_count
    }
    if {!$in_buffer && $run_start ne ""} {
      set added [expr {$added + [$point arrival] - $run_start}]
      set run_start ""
    }
  }
  dict set paths $endpoint [list \
    [expr {[$path_end slack] / $unit}] \
    [expr {$added / $unit}] \
    $hold_count \
    $startpoint \
    [expr {[$path_end source_clk_latency] / $unit}] \
    [expr {[$path_end target_clk_delay] / $unit}] \
    [expr {-[$path_end clk_skew] / $unit}]]
}

# ----------------------------------------------------------------------------
# Launch branch of a startpoint, capture branch of an endpoint
# ----------------------------------------------------------------------------

set branch_cache [dict create]
proc pin_branch {pin_name} {
  global block branch_cache
  set inst_name [file dirname $pin_name]
  if {$inst_name eq "."} {
    return port
  }
  if {[dict exists $branch_cache $inst_name]} {
    return [dict get $branch_cache $inst_name]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set branch [expr {$inst eq "NULL" ? "none" : [instance_branch $inst]}]
  dict set branch_cache $inst_name $branch
  return $branch
}

# ----------------------------------------------------------------------------
# Buffers, area and power
# ----------------------------------------------------------------------------

set power_corner [expr {[lsearch -exact $::env(CORNERS) typ] >= 0 ? "typ" : $hold_corner}]
set corner_object [sta::find_corner $power_corner]
set design_power [lindex [sta::design_power $corner_object] 3]

set dbu [$block getDbUnitsPerMicron]
set buffer_file [open $out/buffers.tsv w]
puts $buffer_file [join {buffer master area_um2 power_w fanout_endpoints endpoint kind launch capture slack_ps added_ps slack_without_ps skew_ps} \t]
set total_area 0.0
set total_buffer_power 0.0
set protected [dict create]
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  set power [lindex [sta::instance_power [sta::find_instance [key [$inst getName]]] $corner_object] 3]
  set total_buffer_power [expr {$total_buffer_power + $power}]

  # The buffer protects the endpoint with the worst hold slack behind it
  set endpoints [downstream_endpoints $inst]
  set chosen ""
  set chosen_slack 1e30
  foreach endpoint $endpoints {
    set name [lindex $endpoint 0]
    if {[dict exists $paths $name]} {
      set slack [lindex [dict get $paths $name] 0]
      if {$slack < $chosen_slack} {
        set chosen $endpoint
        set chosen_slack $slack
      }
    } elseif {$chosen eq ""} {
      set chosen $endpoint
    }
  }
  if {$chosen eq ""} {
    puts $buffer_file [join [list [key [$inst getName]] [$master getName] [format %.4f $area] $power 0 - none - - - - - -] \t]
    continue
  }
  lassign $chosen name kind
  dict incr protected $name
  if {[dict exists $paths $name]} {
    lassign [dict get $paths $name] slack added hold_count startpoint launch_latency capture_latency skew
    set launch [pin_branch $startpoint]
    set capture [pin_branch $name]
    puts $buffer_file [join [list [key [$inst getName]] [$master getName] [format %.4f $area] $power \
      [llength $endpoints] $name $kind $launch $capture [format %.1f $slack] [format %.1f $added] \
      [format %.1f [expr {$slack - $added}]] [format %.1f $skew]] \t]
  } else {
    puts $buffer_file [join [list [key [$inst getName]] [$master getName] [format %.4f $area] $power \
      [llength $endpoints] $name $kind - [pin_branch $name] - - - -] \t]
  }
}
close $buffer_file

# ----------------------------------------------------------------------------
# Endpoints with their paths
# ----------------------------------------------------------------------------

set endpoint_file [open $out/endpoints.tsv w]
puts $endpoint_file [join {endpoint kind buffers_attributed buffers_on_path slack_ps added_ps slack_without_ps startpoint launch capture launch_latency_ps capture_latency_ps skew_ps} \t]
dict for {name record} $paths {
  lassign $record slack added hold_count startpoint launch_latency capture_latency skew
  set inst_name [file dirname $name]
  if {$inst_name eq "."} {
    set kind other_port
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    set kind [expr {$inst eq "NULL" ? "other" : [endpoint_kind $inst [file tail $name]]}]
  }
  set attributed [expr {[dict exists $protected $name] ? [dict get $protected $name] : 0}]
  puts $endpoint_file [join [list $name $kind $attributed $hold_count [format %.1f $slack] [format %.1f $added] \
    [format %.1f [expr {$slack - $added}]] $startpoint [pin_branch $startpoint] [pin_branch $name] \
    [format %.1f $launch_latency] [format %.1f $capture_latency] [format %.1f $skew]] \t]
}
close $endpoint_file

# ----------------------------------------------------------------------------
# Clock arrival at every register and memory clock pin
# ----------------------------------------------------------------------------

# The early arrival is the fast corner's, the late one the slow corner's
set clock_file [open $out/clock_pins.tsv w]
puts $clock_file [join {instance branch kind x_um y_um early_ps late_ps} \t]
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $master]} {
    lappend gates $inst
  }
  if {![$master isBlock] && ![is_register $master]} {
    continue
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet "[key [$inst getName]]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    continue
  }
  set box [$inst getBBox]
  puts $clock_file [join [list [key [$inst getName]] [clock_branch [$iterm getNet]] \
    [expr {[$master isBlock] ? [endpoint_kind $inst CLK] : "register"}] \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [format %.1f [get_property $pin arrival_min_rise]] [format %.1f [get_property $pin arrival_max_rise]]] \t]
}
close $clock_file

# Clock gates: place, input arrival and the gate's own branch
set gate_file [open $out/clock_gates.tsv w]
puts $gate_file [join {gate master x_um y_um clk_early_ps gclk_early_ps parent} \t]
foreach gate $gates {
  set box [$gate getBBox]
  set name [key [$gate getName]]
  puts $gate_file [join [list $name [[$gate getMaster] getName] \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    [format %.1f [get_property [get_pins $name/CLK] arrival_min_rise]] \
    [format %.1f [get_property [get_pins $name/GCLK] arrival_min_rise]] \
    [clock_branch [[$gate findITerm CLK] getNet]]] \t]
}
close $gate_file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set core_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$inst getName]] || [string match TAP* [$inst getName]]} {
    continue
  }
  set core_area [expr {$core_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $out/summary.tsv w]
puts $summary "database\t$::env(TRACE_DB)"
puts $summary "wires\t$wires"
puts $summary "hold_corner\t$hold_corner"
puts $summary "power_corner\t$power_corner"
puts $summary "hold_buffers\t[llength $hold_buffers]"
puts $summary "hold_buffer_area_um2\t[format %.3f $total_area]"
puts $summary "standard_cell_area_um2\t[format %.3f $core_area]"
puts $summary "hold_buffer_power_w\t$total_buffer_power"
puts $summary "design_power_w\t$design_power"
puts $summary "clock_gates\t[llength $gates]"
foreach corner $::env(CORNERS) {
  puts $summary "setup_wns_ps_$corner\t[format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "hold_wns_ps_$corner\t[format %.1f [worst_slack -min -corner $corner]]"
}
puts $summary "complete\t1"
close $summary
utl::info FLW 993 "Hold trace: [llength $hold_buffers] hold buffers traced to [dict size $protected] endpoints in $out."
