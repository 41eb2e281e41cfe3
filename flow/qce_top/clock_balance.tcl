# ============================================================================
# clock_balance.tcl -- leaf delays, core_clk_out and repair after the tree
# ============================================================================

# Port budgets count from the clock tree as built, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(QCE_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold of the core-clock inputs is repaired with flat timing's allowance
source [file join [file dirname [info script]] input_hold.tcl]
time_inputs_early

# Delays are balanced on placement estimates. Balanced on global routes
# instead, one delay buffer read up to 80 ps where detours of the crowded
# spine took it.
estimate_parasitics -placement

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set delay_cell  BUFx2_ASAP7_75t_R
set groups      $::qce_clock_groups

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Slice insertion
# ----------------------------------------------------------------------------

# The slice's timing view gives its clock tree as max_clock_tree_path on its
# clk pin, a rising-edge table over the pin's slew, which is read at the
# slew that the pins see. A view without it (one written before the
# slice's tree was built) leaves the planned value.
proc liberty_tree_delay {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first max_clock_tree_path $text]
  if {$start < 0} {
    return ""
  }
  set body [string range $text $start [expr {$start + 2000}]]
  if {![regexp {cell_rise\s*\(\s*(\w*)\s*\)} $body -> template] ||
      ![regexp {values\s*\(([^)]*)\)} $body -> numbers]} {
    return ""
  }
  set values [regexp -all -inline {[-0-9.eE]+} $numbers]
  set index {}
  set at [string first "lu_table_template($template)" [string map {" " ""} $text]]
  set compact [string map {" " ""} $text]
  if {$at >= 0 && [regexp {index_1\("([^"]*)"} [string range $compact $at [expr {$at + 500}]] -> points]} {
    set index [split $points ,]
  }
  if {[llength $index] != [llength $values]} {
    return [expr {[lindex $values 0] * $scale}]
  }
  set nearest 0
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {abs([lindex $index $i] * $scale - $slew) < abs([lindex $index $nearest] * $scale - $slew)} {
      set nearest $i
    }
  }
  return [expr {[lindex $values $nearest] * $scale}]
}

set slice_slew [tcl::mathfunc::max {*}[lmap pin [get_pins u_slice_*/clk] {get_property $pin slew_max}]]
set ::slice_latency [liberty_tree_delay $::env(QCE_SLICE_SLOW) $slice_slew]
if {$::slice_latency eq ""} {
  set ::slice_latency $::env(SLICE_CLOCK_LATENCY)
  utl::warn FLW 961 "The slice view has no clock tree delay, so the planned $::slice_latency ps stand in."
}
set slice_latency $::slice_latency

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Register and macro clock pins below a net, through the tree's buffers
proc clock_pins_of {net_name} {
  set pins {}
  set nets [get_nets $net_name]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The registers of a slice follow its clock pin by the slice's insertion,
# so a slice branch counts by its pins plus that. The latest group sets the
# target, and every other group is delayed to it.
#
# In shift mode the scan clock enters at ref_clk and reaches the core tree
# through the PLL's bypass arc, while the reference registers take it from
# the port directly. Their leaf therefore counts from the PLL output: less
# the wire to the PLL's reference pin and the bypass arc, which this mode
# does not time and is read from the PLL's slow Liberty.
proc bypass_delay {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set at [string first {when : "bypass"} $text]
  if {$at < 0 || ![regexp {cell_rise[^"]*"\s*([0-9.]+)} [string range $text $at [expr {$at + 400}]] -> delay]} {
    utl::error FLW 965 "No bypass arc from ref_clk to clk_out in $file"
  }
  return $delay
}
set ::reference_offset [expr {[get_property [get_pins u_pll/ref_clk] arrival_max_rise] + [bypass_delay $::env(QCE_PLL_SLOW)]}]

proc group_arrival {region pins} {
  set arrival [mean_arrival $pins]
  if {[string match slices* $region]} {
    set arrival [expr {$arrival + $::slice_latency}]
  } elseif {$region eq "reference"} {
    set arrival [expr {$arrival - $::reference_offset}]
  }
  return $arrival
}

set arrivals [dict create]
dict for {region net_name} $groups {
  dict set arrivals $region [group_arrival $region [clock_pins_of $net_name]]
}
# The slices hang on the row taps, so each row's pair is a group of its own
# pins, which sets the target and is never delayed
set slice_groups [dict create]
dict for {region names} $::qce_clock_slice_rows {
  set pins [get_pins $names]
  dict set slice_groups $region $pins
  dict set arrivals $region [group_arrival $region $pins]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set slice_pins [get_pins u_slice_*/clk]
utl::info FLW 962 [format "slice clock pins at %.1f ps, slice insertion %.1f ps, target %.1f ps" \
  [mean_arrival $slice_pins] $slice_latency $target]

# ----------------------------------------------------------------------------
# Group delays
# ----------------------------------------------------------------------------

# The group's net keeps its name, which the report below looks up again.
# Buffer insertion may leave that name on either side.
proc take_out_buffer {name net_name} {
  set block   [ord::get_db_block]
  set buffer  [$block findInst $name]
  set input   [[$buffer findITerm A] getNet]
  set output  [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  if {[$output getName] eq $net_name} {
    lassign [list $output $input] keep other
  } else {
    lassign [list $input $output] keep other
  }
  foreach iterm [$other getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $other
}

# Each group is brought to the target by buffers put in at its root, which
# move all of its registers alike. One buffer is put in first to learn its
# delay there, then the rest, then single steps while the group is still
# more than half a step early.
dict for {region net_name} $groups {
  set pins [clock_pins_of $net_name]
  set net  [$block findNet $net_name]
  lassign [iterm_xy [$net getFirstOutput]] x y
  set chain {}
  set before [group_arrival $region $pins]
  set step 0.0
  for {set round 0} {$round < 40} {incr round} {
    set now  [group_arrival $region $pins]
    set miss [expr {$target - $now}]
    if {[llength $chain] > 0} {
      set step [expr {($now - $before) / [llength $chain]}]
    }
    if {$miss < 0 || ($step > 0 && $miss < $step / 2) || ($step == 0 && $miss < 5.0)} {
      break
    }
    set count 1
    if {$step > 0} {
      set count [expr {max(1, int(round($miss / $step)))}]
    }
    for {set added 0} {$added < $count} {incr added} {
      set name clock_delay_${region}_[llength $chain]
      set buffer [insert_buffer -buffer_cell $delay_cell -net $net_name -buffer_name $name \
        -net_name ${name}_clk -location [list $x $y]]
      lappend chain [get_full_name $buffer]
    }
    estimate_parasitics -placement

    # A slice pair's net is long and carries two large pins, so one buffer
    # there can add three times what the group lacks (82 ps for 24 ps). A
    # first buffer that leaves the group further from the target is taken
    # out again.
    set after [group_arrival $region $pins]
    if {$round == 0 && abs($target - $after) > abs($miss)} {
      take_out_buffer [lindex $chain 0] $net_name
      set chain {}
      estimate_parasitics -placement
      utl::info FLW 967 [format "group %s: one buffer would take it from %.1f to %.1f ps against %.1f ps, left out" \
        $region $now $after $target]
      break
    }
  }
  if {[llength $chain] > 0} {
    set_dont_touch $chain
  }
  lassign [spread $pins] early late
  utl::info FLW 963 [format "group %-8s %5d pins: %.1f ps before, %.1f ps after %d buffers (pins %.1f to %.1f)" \
    $region [llength $pins] $before [group_arrival $region $pins] [llength $chain] $early $late]
}

# ----------------------------------------------------------------------------
# core_clk_out
# ----------------------------------------------------------------------------

# The port buffer moves to the bottom band's leaf net whose registers lie
# nearest the pin, so that the pin follows the port registers' mean
# arrival by the buffer's own delay.
set port      [$block findBTerm core_clk_out]
set port_net  [$port getNet]
set port_cell [[$port_net getFirstOutput] getInst]
lassign [iterm_xy [$port_cell findITerm Y]] pin_x pin_y
set best ""
set best_distance 1e9
set nets [lmap region [lsort -dictionary [dict keys $groups bottom*]] {$block findNet [dict get $groups $region]}]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {$inst ne $port_cell} {
      incr registers
    }
  }
  if {$registers > 0} {
    lassign [iterm_xy [$net getFirstOutput]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
}
[$port_cell findITerm A] disconnect
[$port_cell findITerm A] connect $best
set_dont_touch [list [$port_cell getName]]
utl::info FLW 964 [format "core_clk_out from %s, %.1f um from the port buffer" [$best getName] $best_distance]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Port buffering leaves some inputs on logic gates: the repair merged the
# buffer of apb_presetn into its first gate. Every input that still meets a
# cell other than a buffer or inverter gets a buffer beside its pin, kept
# out of later repair.
set port_cell BUFx4f_ASAP7_75t_R
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "CORE" && ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
  set box  [$port getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell $port_cell -net [$net getName] -buffer_name port_buffer_$name \
    -net_name ${name}_buffered -location [list $x $y]]
  set_dont_touch [list [get_full_name $buffer]]
  utl::info FLW 966 "[$port getName] buffered by [get_full_name $buffer]"
}

# The repair below removes buffers it finds needless, and on the 1.3 die it
# took the port buffers of apb_paddr[1:0] out, which left both inputs on an
# OR gate. Every buffer or inverter on a signal port's net is therefore kept
# out of the repair.
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] \
          && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
utl::info FLW 968 "$kept port buffers kept out of the repair"

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

# With no setup miss to fix, this repair only resizes, and it took some 800
# cells on paths that met to SLVT. SLVT is left to the later repairs.
detailed_placement
estimate_parasitics -placement
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines [list [format "%-12s %8s %10s %10s %10s %12s" group pins early_ps mean_ps late_ps registers_ps]]
lappend lines [format "%-12s %8s %10s %10s %10s %12.1f" target "" "" "" "" $target]
dict for {region pins} $slice_groups {
  lassign [spread $pins] early late
  lappend lines [format "%-12s %8d %10.1f %10.1f %10.1f %12.1f" $region [llength $pins] $early \
    [mean_arrival $pins] $late [group_arrival $region $pins]]
}
dict for {region net_name} $groups {
  set pins [clock_pins_of $net_name]
  lassign [spread $pins] early late
  lappend lines [format "%-12s %8d %10.1f %10.1f %10.1f %12.1f" $region [llength $pins] $early \
    [mean_arrival $pins] $late [group_arrival $region $pins]]
}
lappend lines [format "%-12s %8s %10s %10.1f" core_clk_out "" "" [get_property [get_ports core_clk_out] arrival_max_rise]]
set report [join $lines "\n"]
puts $report
set file [open $::env(REPORTS_DIR)/clock_tree.rpt w]
puts $file $report
close $file
