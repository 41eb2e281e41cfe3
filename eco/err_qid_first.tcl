# ============================================================================
# err_qid_first.tcl -- ECO on the routed top: ERR_QID keeps the first drop
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_REPORTS)
file mkdir $out

proc fail {message} {
  utl::error FLW 961 "ECO: $message"
}

proc log {message} {
  utl::info FLW 962 "ECO: $message"
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc registers {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

# Cells of the cone behind a net, down to registers, a set depth deep
proc cone {net depth} {
  set cells {}
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach each $front {
      set inst [driver $each]
      if {$inst eq "NULL" || [$inst isBlock]} {
        continue
      }
      lappend cells $inst
      if {![[$inst getMaster] isSequential]} {
        lappend next {*}[input_nets $inst]
      }
    }
    set front $next
  }
  return $cells
}

proc reaches {net pattern depth} {
  foreach inst [cone $net $depth] {
    if {[regexp $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Nets of a port's buffer tree, as {net inverted} pairs. Repair strings
# inverter pairs as well as buffers.
proc port_tree {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set seen  [list [$bterm getNet]]
  set tree  [list [list [$bterm getNet] 0]]
  set front $tree
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|HB[0-9])} [master $inst]]} {
          set flip $inverted
        } elseif {[regexp {^(INV|CKINV)} [master $inst]]} {
          set flip [expr {!$inverted}]
        } else {
          continue
        }
        set out [pin_net $inst Y]
        if {[lsearch -exact $seen $out] < 0} {
          lappend seen $out
          lappend next [list $out $flip]
          lappend tree [list $out $flip]
        }
      }
    }
    set front $next
  }
  return $tree
}

proc nets_of {tree inverted} {
  set nets {}
  foreach entry $tree {
    if {[lindex $entry 1] == $inverted} {
      lappend nets [lindex $entry 0]
    }
  }
  return $nets
}

proc common {lists} {
  set result [lindex $lists 0]
  foreach list [lrange $lists 1 end] {
    set kept {}
    foreach item $result {
      if {[lsearch -exact $list $item] >= 0} {
        lappend kept $item
      }
    }
    set result $kept
  }
  return [lsort -unique $result]
}

# ----------------------------------------------------------------------------
# ERR_QID and its load enable
# ----------------------------------------------------------------------------

# Each ERR_QID bit is a scan flop whose D input is an and-or of the new
# qid, the held value and the load enable, which all eleven share with the
# reset and its own inverse. The enable is the shared net that is driven by
# other than an inverter and whose cone holds the error handshake.
set err_qid [registers {^u_apb\.err_qid\\\[[0-9]+\\\]}]
if {[llength $err_qid] != 11} {
  fail "found [llength $err_qid] ERR_QID registers, not 11"
}
set per_bit [lmap flop $err_qid {input_nets [driver [pin_net $flop D]]}]
set load_enable NULL
foreach net [common $per_bit] {
  set inst [driver $net]
  if {$inst ne "NULL" && ![regexp {^INV} [master $inst]] \
        && [reaches $net {^u_apb\.error_acknowledge} 6]} {
    if {$load_enable ne "NULL"} {
      fail "load enable is not unique"
    }
    set load_enable $net
  }
}
if {$load_enable eq "NULL"} {
  fail "no load enable found on the ERR_QID registers"
}
set enable_driver [driver $load_enable]

# The enable is the error take or the reset. The take's input is the one
# whose cone holds the handshake's acknowledge.
set take_pin NULL
foreach iterm [$enable_driver getITerms] {
  if {[$iterm isInputSignal] && [reaches [$iterm getNet] {^u_apb\.error_acknowledge} 5]} {
    if {$take_pin ne "NULL"} {
      fail "take input of [$enable_driver getName] is not unique"
    }
    set take_pin $iterm
  }
}
if {$take_pin eq "NULL"} {
  fail "no take input on [$enable_driver getName]"
}
set take [$take_pin getNet]
log "load enable [$load_enable getName] from [$enable_driver getName] ([master $enable_driver]),\
  take [$take getName] on pin [[$take_pin getMTerm] getName]"

# ----------------------------------------------------------------------------
# Drop flags, the ERR write strobe and the write data
# ----------------------------------------------------------------------------

# A flag is held when it is set and not cleared by this cycle's ERR write.
# Synthesis builds each bit's clear from the write data bit and one write
# strobe. For bits 2 to 5 that is a NAND of the two.
set flops  {}
set data   {}
set strobe {}
foreach bit {2 3 4 5 6 7} {
  set flop [registers [format {^u_apb\.err_flags\\\[%d\\\]} $bit]]
  if {[llength $flop] != 1} {
    fail "no single ERR bit $bit register"
  }
  set tree [port_tree "apb_pwdata\[$bit\]"]
  set direct [nets_of $tree 0]
  set gate NULL
  foreach inst [cone [pin_net $flop D] 3] {
    if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} [master $inst]]} {
      continue
    }
    foreach net [input_nets $inst] {
      if {[lsearch -exact $direct $net] >= 0} {
        set gate $inst
        set bit_data $net
      }
    }
  }
  if {$gate eq "NULL"} {
    fail "no write data bit $bit in the cone of ERR bit $bit"
  }
  set others [lsort -unique [lsearch -all -inline -not -exact [input_nets $gate] $bit_data]]
  if {$bit <= 5 && (![regexp {^NAND2} [master $gate]] || [llength $others] != 1)} {
    fail "clear of ERR bit $bit is [master $gate], not a two-input NAND"
  }
  lappend strobe $others
  lappend flops $flop
  lappend data $bit_data
}
set write_err [common $strobe]
if {[llength $write_err] != 1} {
  fail "write strobe of ERR is not unique: [lmap net $write_err {$net getName}]"
}
set write_err [lindex $write_err 0]

# The strobe's own inverter is weak and already drives the clear of every
# bit, so the spare gates take its input and invert it again
set strobe_driver [driver $write_err]
if {![regexp {^INV} [master $strobe_driver]]} {
  fail "ERR write strobe [$write_err getName] is not driven by an inverter"
}
set write_err_n [pin_net $strobe_driver A]
log "ERR write strobe [$write_err getName], inverted [$write_err_n getName]"

# ----------------------------------------------------------------------------
# Spare gates nearest the load enable's driver
# ----------------------------------------------------------------------------

set anchor [$enable_driver getLocation]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}
log "[llength $spares] spare gates"

proc distance {inst} {
  lassign [$inst getLocation] x y
  lassign $::anchor ax ay
  return [expr {abs($x - $ax) + abs($y - $ay)}]
}

set used {}
proc take_spare {cell} {
  set best NULL
  foreach inst $::spares {
    if {[master $inst] ne "${cell}_ASAP7_75t_R" || [lsearch -exact $::used $inst] >= 0} {
      continue
    }
    if {$best eq "NULL" || [distance $inst] < [distance $best]} {
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    fail "no spare $cell left"
  }
  lappend ::used $best
  return $best
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Nets that lose a pin are routed again from scratch. Those that only gain
# one keep their wires, and the router goes on from them.
set lost   [list $take]
set gained {}

# Inputs leave the spare's tie net; dont-touch is lifted for the rewiring
# and set again after it.
proc wire_spare {cell name inputs} {
  set inst [take_spare $cell]
  $inst setDoNotTouch 0
  set pins [lsort [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]]
  if {[llength $pins] != [llength $inputs]} {
    fail "$cell has pins $pins, not [llength $inputs] inputs"
  }
  foreach pin $pins net $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    lappend ::lost $tie
    lappend ::gained $net
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  log [format "%-8s %-16s at (%.3f, %.3f) um drives %s" $cell [$inst getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $name]
  lappend ::patch [list [$inst getName] $cell $x $y $name]
  return $net
}

# A flag's true output is taken from the inverter on its QN where
# synthesis left one. A flag without one gets an inverter in the place of a
# decap filler of the same width beside its register: QN is weak and
# already loaded, and over the way to the spare gates it breaks the slew
# limit.
set added   {}
set removed {}
proc flag_output {flop bit} {
  set qn [pin_net $flop QN]
  foreach iterm [$qn getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INV} [master $inst]]} {
      return [pin_net $inst Y]
    }
  }
  set cell [$::db findMaster INVx2_ASAP7_75t_R]
  set best NULL
  lassign [$flop getLocation] fx fy
  foreach inst [$::block getInsts] {
    if {[master $inst] ne "DECAPx1_ASAP7_75t_R"} {
      continue
    }
    lassign [$inst getLocation] x y
    set far [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "NULL" || $far < $nearest} {
      set best $inst
      set nearest $far
    }
  }
  if {$best eq "NULL" || [[$best getMaster] getWidth] != [$cell getWidth]} {
    fail "no filler of an inverter's width near ERR bit $bit"
  }
  set place  [$best getLocation]
  set orient [$best getOrient]
  lappend ::removed [list [$best getName] DECAPx1 {*}$place]
  odb::dbInst_destroy $best
  set inst [odb::dbInst_create $::block $cell eco_err_invert_$bit]
  $inst setLocation {*}$place
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $qn
  set net [odb::dbNet_create $::block eco_err_flag_$bit]
  [$inst findITerm Y] connect $net
  lappend ::gained $qn
  lappend ::added [list [$inst getName] INVx2 {*}$place [$net getName]]
  log [format "INVx2    %-16s at (%.3f, %.3f) um in the place of filler %s drives %s" [$inst getName] \
    [expr {double([lindex $place 0]) / $::dbu}] [expr {double([lindex $place 1]) / $::dbu}] \
    [lindex $::removed end 0] [$net getName]]
  return $net
}

set patch {}
global_route -start_incremental

# not held = not set, or cleared by the write: NAND of the flag and the
# inverted clear
set write_err_near [wire_spare INVx2 eco_err_write [list $write_err_n]]
set free {}
foreach bit {2 3 4 5 6 7} flop $flops bit_data $data {
  set flag  [flag_output $flop $bit]
  set clear [wire_spare NAND2x1 eco_err_keep_$bit [list $write_err_near $bit_data]]
  lappend free [wire_spare NAND2x1 eco_err_free_$bit [list $flag $clear]]
}
global_connect

# none held, and the take
set held_23 [wire_spare NAND2x1 eco_err_held_23 [lrange $free 0 1]]
set held_45 [wire_spare NAND2x1 eco_err_held_45 [lrange $free 2 3]]
set held_67 [wire_spare NAND2x1 eco_err_held_67 [lrange $free 4 5]]
set free_2345  [wire_spare NOR2x1 eco_err_free_2345 [list $held_23 $held_45]]
set take_2345  [wire_spare NAND2x1 eco_err_take_2345 [list $free_2345 $take]]
set first_take [wire_spare NOR2x1 eco_err_qid_take [list $take_2345 $held_67]]

$take_pin disconnect
$take_pin connect $first_take

set lost [lsort -unique $lost]
foreach net $lost {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[regexp {^spare_[0-9]+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set touched [lsort -unique [concat $lost $gained [lmap row [concat $patch $added] {$block findNet [lindex $row 4]}]]]
global_route -end_incremental
log "[llength $touched] nets rewired"

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ----------------------------------------------------------------------------
# Records and database
# ----------------------------------------------------------------------------

set file [open $out/eco_cells.txt w]
puts $file "change  instance  cell  x_um  y_um  drives"
foreach {change rows} [list spare $patch added $added removed $removed] {
  foreach row $rows {
    lassign $row name cell x y net
    puts $file [format "%s %s %s %.3f %.3f %s" $change $name $cell \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$net eq "" ? "-" : $net}]]
  }
}
close $file

set file [open $out/eco_nets.txt w]
foreach net $touched {
  puts $file [$net getName]
}
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
