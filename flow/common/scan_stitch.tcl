# ============================================================================
# scan_stitch.tcl -- stitch scan chains by placement
# ============================================================================

set block      [ord::get_db_block]
set max_length $::env(SCAN_MAX_LENGTH)
set dbu        [$block getDbUnitsPerMicron]

# SCAN_CHAIN_MAP gives each clock domain, by the input port or driver pin at
# the root of its tree, the scan port bits of its chains, for example
# {clk {0 1 2 3 4 5 6 7}} or {u_pll/clk_out {0 1 2 3 4 5 6 7} apb_pclk 8}.
set chain_map $::env(SCAN_CHAIN_MAP)

# Clock root of a register, through buffers, inverters and clock gates. An
# output port on a clock net (a forwarded clock) is passed by, so that the
# domain keeps the name of its source.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return [$net getName]
}

# Clock gate that drives a register, through buffers and inverters, or an
# empty name where the register is on the free clock
proc clock_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Removes cells left without loads behind a net, back to the first cell that
# still drives something else
proc remove_dead_cone {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}

# Every domain has bits of its own, and every bit listed gets a chain
set roots [lsort [dict keys $domains]]
set used  {}
foreach root $roots {
  if {![dict exists $chain_map $root]} {
    utl::error FLW 911 "Clock domain $root has no scan port bits in SCAN_CHAIN_MAP."
  }
}
dict for {root bits} $chain_map {
  if {![dict exists $domains $root]} {
    utl::error FLW 914 "SCAN_CHAIN_MAP names $root, which clocks no scan flop."
  }
  foreach bit $bits {
    if {$bit in $used} {
      utl::error FLW 915 "Scan port bit $bit is given to two chains."
    }
    if {[$block findBTerm "$::env(SCAN_IN_PORT)\[$bit\]"] eq "NULL" || [$block findBTerm "$::env(SCAN_OUT_PORT)\[$bit\]"] eq "NULL"} {
      utl::error FLW 916 "No scan port bit $bit for $root."
    }
    lappend used $bit
  }
}

# ----------------------------------------------------------------------------
# Order by place and connect
# ----------------------------------------------------------------------------

# The flops are first ordered by place. Each strip of a domain, one for each
# of its chains, starts at the spine-side edge, runs outwards through its
# upper half and back through its lower half, in columns of alternating
# direction.
#
# A shift path between flops behind different clock gates diverges at the
# root of the tree, so it carries both subtrees' skew and derate, and hold
# repair buffered almost every such scan input. The flops are therefore
# taken gate by gate, each gate's flops in their order by place and the
# gates in the order of their flops' mean position, and the chains are cut
# from that sequence in equal lengths.
set column [expr {3.0 * $dbu}]
set chains 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach root $roots {
  set points {}
  foreach inst [dict get $domains $root] {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 2 $points]
  set count  [llength $points]
  set bits   [dict get $chain_map $root]
  set parts  [llength $bits]

  # Order by place
  set located {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set strip [lrange $points $first $last]
    set half  [expr {[llength $strip] / 2}]
    foreach {range outward} [list [lrange $strip $half end] 1 [lrange $strip 0 [expr {$half - 1}]] 0] {
      set bins [dict create]
      foreach point $range {
        dict lappend bins [expr {int([lindex $point 1] / $column)}] $point
      }
      set keys [lsort -integer [dict keys $bins]]
      if {$outward} {
        set keys [lreverse $keys]
      }
      set upward [expr {!$outward}]
      foreach key $keys {
        set cells [lsort -integer -index 2 [dict get $bins $key]]
        if {!$upward} {
          set cells [lreverse $cells]
        }
        lappend located {*}$cells
        set upward [expr {!$upward}]
      }
    }
  }

  # Gate by gate
  set groups [dict create]
  set position 0
  foreach point $located {
    dict lappend groups [clock_gate [[[lindex $point 0] findITerm CLK] getNet]] [list $position $point]
    incr position
  }
  set ranks {}
  dict for {gate members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranks [list $gate [expr {double($sum) / [llength $members]}]]
  }
  set sequence {}
  foreach rank [lsort -real -index 1 $ranks] {
    foreach member [dict get $groups [lindex $rank 0]] {
      lappend sequence [lindex $member 1]
    }
  }

  for {set part 0} {$part < $parts} {incr part} {
    set chain [lindex $bits $part]
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set order [lrange $sequence $first $last]
    if {[llength $order] > $max_length} {
      utl::error FLW 912 "Chain $chain would hold [llength $order] flops, over $max_length."
    }

    set scan_in  [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
      $scan_in connect $net
    }
    set runs 0
    set previous "-"
    foreach point $order {
      set inst [lindex $point 0]
      set gate [clock_gate [[$inst findITerm CLK] getNet]]
      if {$gate ne $previous} {
        incr runs
        set previous $gate
      }
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_dead_cone $old
    $scan_out connect $net

    puts $report "chain $chain domain $root length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName] gate_runs $runs"
    incr chains
  }
}
close $report
utl::info FLW 913 "Scan stitch: $total flops in $chains chains."
