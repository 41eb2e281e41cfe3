# ============================================================================
# eco_power.tcl -- power recovery and last timing fixes, routed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set out   $::env(ECO_REPORTS)
file mkdir $out

# Power recovery stops at ECO_SETUP_MARGIN, else at the flow's own margin;
# power is read at the typical corner where the session has one
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
} else {
  set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
}
set hold_margin  [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set power_corner typ
set corners      [lmap scene [sta::scenes] {$scene name}]

proc log {message} {
  utl::info FLW 981 "ECO: $message"
}

# ----------------------------------------------------------------------------
# Extracted wires, constraints counted from the built tree
# ----------------------------------------------------------------------------

# The timer sees extracted wires only through a SPEF, read for each corner.
# The constraints are read after it, so that the port delays count from the
# mean register arrival on these wires, as at sign-off.
define_process_corner -ext_model_index 0 X

proc time_extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/extracted.spef
  foreach corner $::corners {
    read_spef -corner $corner $::out/extracted.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# Slack per corner and power by group at the power corner, as a flat list
# of keys and values
proc figures {} {
  set result {}
  foreach corner $::corners {
    lappend result setup_$corner [worst_slack -max -corner $corner]
    lappend result hold_$corner  [worst_slack -min -corner $corner]
    lappend result setup_tns_$corner [total_negative_slack -max -corner $corner]
    lappend result hold_tns_$corner  [total_negative_slack -min -corner $corner]
  }
  if {[lsearch -exact $::corners $::power_corner] >= 0} {
    sta::redirect_string_begin
    report_power -corner $::power_corner -digits 4
    set report [sta::redirect_string_end]
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $report -> leakage total]} {
        utl::error FLW 982 "ECO: no $group row in the power report"
      }
      lappend result leakage_$group $leakage power_$group $total
    }
  }
  return $result
}

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}

proc missed {figures setup_target hold_target} {
  set setup 0
  set hold  0
  foreach corner $::corners {
    if {[dict get $figures setup_$corner] < $setup_target} {
      set setup 1
    }
    if {[dict get $figures hold_$corner] < $hold_target} {
      set hold 1
    }
  }
  return [list $setup $hold]
}

time_extracted
set before [figures]
set limits_before [limit_violations]
log "before: [join [lmap {key value} $before {format "%s %.4g" $key $value}] {, }]"

# ----------------------------------------------------------------------------
# Cells kept as they are
# ----------------------------------------------------------------------------

# Registers, clock gates and every cell of the clock networks are held by
# dont_touch for the length of the ECO. Cells that already had it, such as
# the spares, keep it afterwards.
proc net_of_name {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [$::block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [file tail $name]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set clock_cells {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [net_of_name [get_full_name $source]]
    if {$net ne "NULL"} {
      lappend front $net
    }
  }
}
set seen [lsort -unique $front]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      lappend clock_cells $inst
      foreach output [$inst getITerms] {
        set load [$output getNet]
        if {[$output isOutputSignal] && $load ne "NULL" && [lsearch -exact $seen $load] < 0} {
          lappend seen $load
          lappend next $load
        }
      }
    }
  }
  set front $next
}
set clock_cells [lsort -unique $clock_cells]

set held {}
foreach inst $clock_cells {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isDoNotTouch] && ([$master isSequential] || [regexp {^ICG} [$master getName]])} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
log "[llength $clock_cells] clock network cells, [llength $held] cells held"

# The flow's excluded cells stay out, and no cell becomes SLVT, so that the
# share of SLVT cells can only fall
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

proc master_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

set masters [master_names]

# ----------------------------------------------------------------------------
# Routing of the changed cells
# ----------------------------------------------------------------------------

# A new flavour of a cell has the same layout, so its wires stay. A cell of
# another size or place has other pin shapes, and its nets are routed anew.
proc same_layout {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

# Only cells that are new or changed their master since the round began may
# move. Every other cell is locked for the legalization and gets its status
# back afterwards.
proc route_changes {round start} {
  set changed {}
  set locked  {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set locations {}
  foreach inst $changed {
    dict set locations [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    set name  [$inst getName]
    set moved [expr {[dict get $locations $name] ne [$inst getLocation]}]
    if {[dict exists $start $name] && !$moved \
          && [same_layout [dict get $start $name] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  log "round $round: [llength $changed] cells changed or added, [llength $nets] nets routed again"
  lappend ::rerouted {*}[lmap net $nets {$net getName}]

  detailed_route -output_drc $::out/eco_route_drc_$round.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  time_extracted
}

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Hold is kept at the flow's margin, or at the routed design's own worst
# hold slack where that was already below it
set hold_target $hold_margin
foreach corner $corners {
  set hold_target [expr {min($hold_target, [dict get $before hold_$corner])}]
}
log [format "setup margin %.1f ps, hold target %.1f ps" $setup_margin $hold_target]

# Rerouting moves hold by fractions of a picosecond, and a hold repair on
# the routed design then pads hundreds of ends. A loss of up to 1 ps is
# accepted after routing.
set hold_floor [expr {$hold_target - 1.0}]

# Fillers come out so that grown cells can be placed. The global routes are
# kept open, so that the nets whose pins change are routed again.
set rerouted {}
set fillers_out 0
proc take_fillers_out {} {
  if {!$::fillers_out} {
    remove_fillers
    set ::fillers_out 1
  }
}

# Power recovery runs only where ECO_RECOVER_POWER is 1
if {[env_var_exists_and_non_empty ECO_RECOVER_POWER] && $::env(ECO_RECOVER_POWER)} {
  take_fillers_out
  global_route -start_incremental
  set start [master_names]
  repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_target
  set recovered [figures]
  log "after recovery: [join [lmap {key value} $recovered {format "%s %.4g" $key $value}] {, }]"
  if {[lindex [missed $recovered $setup_margin $hold_target] 1]} {
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_margin
  }
  route_changes 1 $start
} else {
  foreach corner $corners {
    set setup_margin [expr {min($setup_margin, [dict get $before setup_$corner])}]
  }
  log [format "power recovery left out, setup kept at %.1f ps" $setup_margin]
}

# ----------------------------------------------------------------------------
# Hold buffers that the routed wires do not need
# ----------------------------------------------------------------------------

# A level whose flow names a script for it in ECO_HOLD_TRIM_TCL
if {[env_var_exists_and_non_empty ECO_HOLD_TRIM_TCL]} {
  source $::env(ECO_HOLD_TRIM_TCL)
}

# ----------------------------------------------------------------------------
# Last repairs on extracted wires
# ----------------------------------------------------------------------------

# Routing the changed nets moves setup by some picoseconds, so timing is
# repaired on the extracted wires and routed again, for at most three rounds
set round 1
while {1} {
  lassign [missed [figures] $setup_margin $hold_floor] setup_missed hold_missed
  if {!$setup_missed && !$hold_missed && [limit_violations] <= $limits_before} {
    break
  }
  if {$round == 4} {
    utl::error FLW 983 "ECO: timing or limits still missed after [expr {$round - 1}] rounds"
  }
  incr round
  take_fillers_out
  global_route -start_incremental
  set start [master_names]
  if {[limit_violations] > $limits_before} {
    repair_design
  }
  if {$setup_missed} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  }
  if {$hold_missed} {
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_margin
  }
  route_changes $round $start
}

# ----------------------------------------------------------------------------
# Fillers, supplies, held cells released
# ----------------------------------------------------------------------------

if {$fillers_out} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

foreach inst $held {
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

time_extracted
set after [figures]
set limits_after [limit_violations]
file delete $out/extracted.spef

# Fillers were taken out and laid anew, so they are left out of the count
set final [master_names]
set swaps   {}
set changed {}
set added   {}
set removed {}
set file [open $out/eco_cells.txt w]
puts $file [format "%-8s %-48s %-24s %s" change instance old new]
foreach name [lsort [dict keys $final]] {
  set new [dict get $final $name]
  if {$new in $::env(FILL_CELLS)} {
    continue
  }
  if {![dict exists $masters $name]} {
    lappend added $name
    puts $file [format "%-8s %-48s %-24s %s" added $name - $new]
  } elseif {[dict get $masters $name] ne $new} {
    set old [dict get $masters $name]
    lappend changed $name
    dict incr swaps "$old $new"
    puts $file [format "%-8s %-48s %-24s %s" resized $name $old $new]
  }
}
foreach name [lsort [dict keys $masters]] {
  set old [dict get $masters $name]
  if {![dict exists $final $name] && $old ni $::env(FILL_CELLS)} {
    lappend removed $name
    puts $file [format "%-8s %-48s %-24s %s" removed $name $old -]
  }
}
close $file
set rerouted [lsort -unique $rerouted]

set file [open $out/eco_summary.rpt w]
puts $file "Cells resized by old and new master"
foreach pair [lsort [dict keys $swaps]] {
  puts $file [format "  %-28s %-28s %5d" {*}$pair [dict get $swaps $pair]]
}
puts $file [format "  %-57s %5d" "resized" [llength $changed]]
puts $file [format "  %-57s %5d" "added" [llength $added]]
puts $file [format "  %-57s %5d" "removed" [llength $removed]]
puts $file [format "  %-57s %5d" "rounds of routing" $round]
puts $file [format "  %-57s %5d" "nets routed again" [llength $rerouted]]
puts $file ""
puts $file [format "%-28s %12s %12s" "" before after]
foreach corner $corners {
  foreach kind {setup hold setup_tns hold_tns} {
    set key ${kind}_$corner
    puts $file [format "%-28s %12.1f %12.1f" "$key (ps)" [dict get $before $key] [dict get $after $key]]
  }
}
if {[dict exists $before power_Total]} {
  foreach group {Sequential Combinational Clock Macro Total} {
    foreach kind {leakage power} {
      set key ${kind}_$group
      puts $file [format "%-28s %12.4e %12.4e" "$key (W)" [dict get $before $key] [dict get $after $key]]
    }
  }
  puts $file [format "%-28s %12s" "power corner" $power_corner]
} else {
  puts $file "No library of the corner $power_corner was read, so power is not reported."
}
puts $file [format "%-28s %12d %12d" "limit violations" $limits_before $limits_after]
close $file
log "summary:\n[exec cat $out/eco_summary.rpt]"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
