# ============================================================================
# cts_pre.tcl -- memory clock pins off the tree, gates sized
# ============================================================================

# The tree builder gives macro clock pins a tree of their own, which reaches
# them well before the registers. Each memory clock pin is therefore taken
# off its clock gate while the tree is built, so that the gate is a leaf of
# the register tree and balanced with the flops, and put back afterwards
# (cts_post.tcl). The hooks run inside a procedure, so the list is global.
#
# The gates in the netlist are ICGx1, which drive a memory clock pin of
# 25 fF with a slew of about 400 ps. Each is sized up to MEMORY_CLOCK_GATE
# and legalized with the tree.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net   [$iterm getNet]
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect

    set gate [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
      $gate swapMaster $gate_master
    }
  }
}
utl::info FLW 961 "Clock tree: [llength $::memory_clock_pins] memory clock pins taken off their gates."

# The register banks' gates are ICGx1 too. Each drives a subtree of up to
# 232 flops, and at that size its own delay and slew added a level to the
# subtree and about 50 ps to the slice's insertion, so each is sized up to
# REGISTER_CLOCK_GATE.
if {[info exists ::env(REGISTER_CLOCK_GATE)]} {
  set register_gate_master [[ord::get_db] findMaster $::env(REGISTER_CLOCK_GATE)]
  set sized 0
  foreach gate [[ord::get_db_block] getInsts] {
    set master [$gate getMaster]
    if {[string match ICG* [$master getName]] && $master ne $gate_master} {
      $gate swapMaster $register_gate_master
      incr sized
    }
  }
  utl::info FLW 963 "Clock tree: $sized register bank clock gates sized up to $::env(REGISTER_CLOCK_GATE)."
}
