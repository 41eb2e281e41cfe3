# ============================================================================
# cts_pre.tcl -- memory clock pins off the tree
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
