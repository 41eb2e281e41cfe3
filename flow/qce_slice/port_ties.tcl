# ============================================================================
# port_ties.tcl -- one tie cell for each constant output port
# ============================================================================

# Synthesis drives every constant output from one tie cell, so those ports
# share one net inside the slice. At the top each port is a net of its own,
# and the shared net reads there as a short between them. Every port after
# the first on such a net gets a net and a tie cell of its own, placed on the
# first tie and legalized with the clock tree's detailed placement. This
# runs before the tree, since placement's repair merges the ports' nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set split 0

foreach net [$block getNets] {
  set ports [$net getBTerms]
  if {[llength $ports] < 2} {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set master [$tie getMaster]

  # The port that names the net keeps it, so that no port shares its name
  # with a net on another port
  set kept [lindex $ports 0]
  foreach port $ports {
    if {[$port getName] eq [$net getName]} {
      set kept $port
    }
  }
  foreach port $ports {
    if {$port eq $kept} {
      continue
    }
    set port_net [odb::dbNet_create $block "port_tie_net_$split"]
    $port disconnect
    $port connect $port_net
    set inst [odb::dbInst_create $block $master "port_tie_$split"]
    [$inst findITerm $pin] connect $port_net
    $inst setLocation {*}[$tie getLocation]
    $inst setPlacementStatus PLACED
    incr split
  }
}

global_connect
utl::info FLW 970 "port ties: $split ports given a tie cell of their own"
