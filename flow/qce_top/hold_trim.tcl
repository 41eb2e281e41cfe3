# ============================================================================
# hold_trim.tcl -- hold buffers removed where extracted wires hold alone
# ============================================================================

# Sourced by the routed ECO (flow/common/eco_power.tcl) after its power
# recovery, on extracted wires and the unchanged constraints. The repairs
# before routing placed their hold buffers on wire estimates, and routing
# left many of them with more slack than the margin asks. A buffer is taken
# out when every path through it keeps the hold margin at every corner
# without its delay. The ECO's last repairs then time the routed result on
# extracted wires again and put hold buffers back wherever it falls short.

set trim_margin [expr {$hold_margin + $::env(HOLD_TRIM_GUARD)}]

# The core-clock inputs keep the repair's allowance for flat timing
source [file join [file dirname [info script]] input_hold.tcl]
time_inputs_early

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

proc hold_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]] \
          && ![$inst isDoNotTouch]} {
      lappend found $inst
    }
  }
  return $found
}

# Worst hold slack through the buffer's output, less the buffer's own
# delay on that path, over every corner
proc slack_without {inst} {
  set name  [$inst getName]
  set worst 1e9
  foreach corner $::corners {
    set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      continue
    }
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
    set worst [expr {min($worst, [get_property $path slack] - $delay)}]
  }
  return $worst
}

set candidates {}
foreach inst [hold_buffers] {
  set slack [slack_without $inst]
  if {$slack >= $trim_margin} {
    lappend candidates [list $slack [$inst getName]]
  }
}
log "[llength [hold_buffers]] hold buffers, [llength $candidates] with [format %.1f $trim_margin] ps or more without their delay"

# ----------------------------------------------------------------------------
# Removal, one at a time
# ----------------------------------------------------------------------------

# The slack is read again before each removal, since buffers in series
# share their paths. The ECO holds its registers and clock cells, and the
# flow the port buffers, which the resizer will not connect anew, so the
# cells on a buffer's two nets are released for its removal alone. The
# nets that join lose their wires and are routed again below.
take_fillers_out
global_route -start_incremental
set removed 0
set joined  {}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $candidate 1]
  set inst [$block findInst $name]
  if {[slack_without $inst] < $trim_margin} {
    continue
  }
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  set released {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [$other isDoNotTouch]} {
        $other setDoNotTouch 0
        lappend released $other
      }
    }
  }
  set net_names [lmap net $nets {$net getName}]

  # An empty list would strip every buffer, the clock tree's too
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    utl::error FLW 977 "Hold buffer $name not found for removal."
  }
  remove_buffers $cells
  foreach other $released {
    $other setDoNotTouch 1
  }
  if {[$block findInst $name] eq "NULL"} {
    lappend joined {*}$net_names
    incr removed
  }
}
log "$removed hold buffers removed"

set nets {}
foreach name [lsort -unique $joined] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc_trim.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
lappend rerouted {*}[lmap net $nets {$net getName}]
time_extracted
log "after the removal: [join [lmap {key value} [figures] {format "%s %.4g" $key $value}] {, }]"
