# ============================================================================
# clock_segments.tcl -- core clock insertion by segment across both levels
# ============================================================================

# Reads the assembly as clock_check.tcl does, one mode and corner a session,
# and splits the late rising arrival from u_pll/clk_out into segments: the
# trunk from the PLL to the H-tree's centre, the H-tree to each row tap, the
# slice branch from the row tap to each slice's clock pin, and the slice's
# own tree behind its pin to its registers and memories; for the top's
# leaves, the leaf from its row tap to its registers. Each line gives the
# arrival at the segment's end and the segment's own delay.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "SEGMENTS cannot run: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "SEGMENTS cannot run: $path is missing"
    exit 1
  }
  return $path
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out    [setting FLAT_OUT]
file mkdir $out

foreach library [setting [expr {$corner eq "slow" ? "FLAT_SLOW_LIBS" : "FLAT_FAST_LIBS"}]] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting FLAT_SLICE_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design qce_top
read_spef [need_file [setting FLAT_TOP_SPEF]]
foreach cell [get_cells -filter "ref_name == qce_slice" *] {
  read_spef -path [get_full_name $cell] [need_file [setting FLAT_SLICE_SPEF]]
}
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
}

set source [get_full_name [get_pins u_pll/clk_out]]
set origin [get_property [get_pins u_pll/clk_out] arrival_max_rise]

proc arrival {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    puts "SEGMENTS cannot run: no single pin $pin_name"
    exit 1
  }
  set value [get_property $pins arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "SEGMENTS cannot run: $pin_name has no arrival"
    exit 1
  }
  return [expr {$value - $::origin}]
}

# Clock sinks below a pin of the top's tree, through buffers, inverters and
# clock gates
proc sinks_below {pin_name} {
  set sinks {}
  set frontier [list [get_pins $pin_name]]
  while {[llength $frontier] > 0} {
    set pin [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set type [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|CKINV|HB)} $type]} {
        lappend frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {[string match ICG* $type]} {
        lappend frontier {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif {$type ne "qce_slice"} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc summary {pins} {
  set times [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $::origin}}]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set lines {}
proc line {segment end arrival own} {
  lappend ::lines [format "%-26s %-44s %9.1f %9.1f" $segment $end $arrival $own]
}
lappend lines [format "%-26s %-44s %9s %9s" segment end arrival_ps own_ps]

# Trunk, centre, halves and rows
set previous 0.0
set trunk [lsort -dictionary [lmap pin [get_pins clock_trunk_*/Y] {get_full_name $pin}]]
foreach pin $trunk {
  set time [arrival $pin]
  line trunk $pin $time [expr {$time - $previous}]
  set previous $time
}
set centre [arrival clock_centre/Y]
line "H-tree centre" clock_centre/Y $centre [expr {$centre - $previous}]
for {set half 0} {$half < 2} {incr half} {
  set half_time [arrival clock_half_$half/Y]
  line "H-tree half $half" clock_half_$half/Y $half_time [expr {$half_time - $centre}]
  for {set row [expr {2 * $half}]} {$row < 2 * $half + 2} {incr row} {
    set row_time [arrival clock_row_$row/Y]
    line "H-tree row $row" clock_row_$row/Y $row_time [expr {$row_time - $half_time}]
    # A branch buffer of the row's slices stood at the row tap up to release
    # 1.4; from 1.5 the slices hang on the row tap itself
    if {[llength [get_pins -quiet clock_slices_$row/Y]] == 1} {
      set slices_time [arrival clock_slices_$row/Y]
      line "slice branch $row" clock_slices_$row/Y $slices_time [expr {$slices_time - $row_time}]
    } else {
      set slices_time $row_time
    }
    foreach pin [lsort [lmap pin [get_pins u_slice_*/clk] {get_full_name $pin}]] {
      regexp {u_slice_([0-7])/} $pin -> index
      if {$index / 2 != $row} {
        continue
      }
      # The slice's clock pin is hierarchical in the flat netlist, so its
      # arrival is read at the first cells inside on the pin's net
      set entry {}
      foreach load [get_pins -quiet -of_objects [get_nets u_slice_$index/clk] -filter "direction == input"] {
        lappend entry [expr {[get_property $load arrival_max_rise] - $::origin}]
      }
      if {[llength $entry] == 0} {
        puts "SEGMENTS cannot run: no cell inside u_slice_$index on its clock net"
        exit 1
      }
      set pin_time [tcl::mathfunc::min {*}$entry]
      line "slice entry" "u_slice_$index/clk, first cells" $pin_time [expr {$pin_time - $slices_time}]
      set registers {}
      set memories {}
      foreach sink [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $sink]
        if {![string match u_slice_$index/* $name]} {
          continue
        }
        set type [get_property [get_cells -of_objects $sink] ref_name]
        if {[string match fake* $type]} {
          lappend memories $sink
        } elseif {![string match ICG* $type]} {
          lappend registers $sink
        }
      }
      lassign [summary $registers] count least mean most
      lappend lines [format "%-26s %-44s %9.1f %9.1f  (%d flops, %.1f to %.1f, mean own %.1f)" "slice tree, flops" "u_slice_$index flops, latest" $most [expr {$most - $pin_time}] $count $least $most [expr {$mean - $pin_time}]]
      if {[llength $memories] > 0} {
        lassign [summary $memories] count least mean most
        lappend lines [format "%-26s %-44s %9.1f %9.1f  (%d memory pins, %.1f to %.1f)" "slice tree, memories" "u_slice_$index memories, latest" $most [expr {$most - $pin_time}] $count $least $most]
      }
    }
  }
}

# The top's leaves: from the leaf's first buffer to its registers
foreach pin [lsort -dictionary [lmap pin [get_pins clock_leaf_*/Y] {get_full_name $pin}]] {
  regexp {clock_leaf_(\w+)/Y} $pin -> region
  if {$region eq "reference"} {
    continue
  }
  set start [arrival $pin]
  set sinks [sinks_below $pin]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [summary $sinks] count least mean most
  lappend lines [format "%-26s %-44s %9.1f %9.1f  (%d sinks, %.1f to %.1f, mean %.1f)" "leaf $region" "latest sink" $most [expr {$most - $start}] $count $least $most $mean]
}

set report [join $lines "\n"]
puts $report
set channel [open $out/$mode.$corner.segments.rpt w]
puts $channel $report
close $channel
puts "SEGMENTS $mode $corner written to $out/$mode.$corner.segments.rpt"
