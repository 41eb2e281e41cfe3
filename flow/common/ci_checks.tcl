# ============================================================================
# ci_checks.tcl -- constraints, macros and supplies of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0
set report   [open $::env(REPORTS_DIR)/ci_checks.rpt w]

proc verdict {ok text} {
  upvar failures failures report report
  set line "[expr {$ok ? {pass} : {FAIL}}]  $text"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints as written: every name matches, every endpoint is timed
# ----------------------------------------------------------------------------

sta::redirect_string_begin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [sta::redirect_string_end]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict [expr {!$read_error}] "constraints read [expr {$read_error ? "with an error: $message" : ""}]"
verdict [expr {[llength $unmatched] == 0}] "every constraint matches an object ([llength $unmatched] do not)"
foreach line [lrange $unmatched 0 9] {
  puts $report "      $line"
}

sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $setup_log]
verdict [expr {$warnings == 0}] "check_setup clean, unconstrained endpoints included ($warnings warnings)"
puts $report $setup_log

# ----------------------------------------------------------------------------
# Macros: placed, fixed, inside the core, apart, never turned by 90 degrees
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name fixed ([$inst getPlacementStatus])"
  verdict [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name not turned by 90 degrees ([$inst getOrient])"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  lassign [$inst getLocation] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    verdict $apart "[[lindex $macros $i] getName] clear of [[lindex $macros $j] getName]"
  }
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on a supply net, and a whole grid
# ----------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $loose] == 0}] "every supply pin connected ([llength $loose] loose[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}])"
foreach net {VDD VSS} {
  set whole [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict $whole "grid of $net connected"
}

close $report
if {$failures > 0} {
  utl::error FLW 951 "$failures checks failed; see $::env(REPORTS_DIR)/ci_checks.rpt"
}
