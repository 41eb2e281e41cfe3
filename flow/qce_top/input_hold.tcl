# ============================================================================
# input_hold.tcl -- core-clock inputs timed early for hold repair
# ============================================================================

# Flat timing counts the input budgets from the mean arrival of both levels'
# registers, which at the fast corner leads the top's own, because the
# slices' trees are mostly cells and the top's mostly wire while the repairs
# see the slices through their views. On the routed top the lead was 11.5 ps
# on the completion inputs. The repairs and the routed ECO therefore time
# the core-clock inputs INPUT_HOLD_EARLY ps earlier than the constraints,
# while sign-off reads them unchanged. Each input keeps its own minimum
# delay, read back from the timer, less the allowance.
proc time_inputs_early {} {
  set file [file join $::env(RESULTS_DIR) input_hold_delays.sdc]
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $file

  set pattern {^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -min .*\[get_ports \{(.+)\}\]$}
  set ports [dict create]
  foreach line $lines {
    if {[regexp $pattern $line -> delay port]} {
      dict lappend ports [expr {$delay - $::env(INPUT_HOLD_EARLY)}] $port
    }
  }

  set count 0
  set reference [at_mean_arrival core_clk]
  dict for {delay names} $ports {
    set_input_delay {*}$reference -min $delay [get_ports $names]
    incr count [llength $names]
  }
  if {$count == 0} {
    utl::error FLW 975 "No minimum input delay on core_clk was found to time early."
  }
  utl::info FLW 976 "$count core-clock inputs timed $::env(INPUT_HOLD_EARLY) ps early for hold"
}
