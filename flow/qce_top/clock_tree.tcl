# ============================================================================
# clock_tree.tcl -- core clock trunk, H-tree and leaf roots
# ============================================================================

# The trunk and the H-tree are built here from placed buffers, and the tree
# builder then grows only the leaf trees below the nets listed in CTS_ARGS.
# Every slice clock pin hangs on a row tap of the H-tree. Every leaf root
# starts beside a row tap too, so that the leaves see the same trunk delay;
# clock_balance.tcl later delays them to match the slices' insertion.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set tech   [ord::get_db_tech]
set ::qce_clock_groups [dict create]
set ::qce_clock_slice_rows [dict create]

set trunk_cell   BUFx16f_ASAP7_75t_R
set leaf_cell    BUFx4f_ASAP7_75t_R
set trunk_step   100.0
set pll_keepout  10.0

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Places a clock buffer at x y (um) on the input net and returns its output
# net, which carries the clock rule when a rule is given
proc clock_buffer {name master_name x y input {rule ""}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  set width  [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[um $x] - $width / 2}] [expr {[um $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  if {$rule ne ""} {
    $output setNonDefaultRule $rule
    lappend ::qce_clock_cells $name
    lappend ::qce_clock_nets ${name}_clk
  }
  return $output
}

set ::qce_clock_cells {}
set ::qce_clock_nets  {}

# ----------------------------------------------------------------------------
# Source and sinks
# ----------------------------------------------------------------------------

set pll     [lindex [instances_of qce_pll] 0]
set clk_out [$pll findITerm clk_out]
set root    [$clk_out getNet]
set source  [iterm_xy $clk_out]

# core_clk_out leaves through its port buffer. Its input waits on the bottom
# band's leaf root until clock_balance.tcl moves it to the leaf net whose
# registers lie nearest the pin.
set port_buffer ""
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
    set output [$inst findITerm Y]
    if {[[$output getNet] getBTermCount] > 0 && [[lindex [[$output getNet] getBTerms] 0] getName] eq "core_clk_out"} {
      set port_buffer $inst
    }
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 951 "core_clk_out has no port buffer on the core clock net [$root getName]"
}
[$port_buffer findITerm A] disconnect

# Slice clock pins by row, and every other sink by region: the bottom band
# in two halves, the top band, and the spine beside each row with the
# channel above it. One tree for the whole bottom band was a level deeper
# than the station leaves at times (142 ps against 120), and it sets the
# target to which every other leaf is delayed. The band's registers are
# therefore split by x into leaves of at most band_leaf_sinks each. Halves
# at the die's middle gave leaves of 407 and 560 in release 1.2; on the
# 227.772 um die they held 396 and 962, and the larger tree came out a
# level deeper and 73 ps later than the station leaves.
set slice_ys    [lsort -real -unique [lmap inst [instances_of qce_slice] {expr {[lindex [$inst getLocation] 1] / double($dbu)}}]]
set bottom_band [lindex $slice_ys 0]
set row_pitch   [expr {[lindex $slice_ys 1] - [lindex $slice_ys 0]}]
set slice_h  [expr {[[[lindex [instances_of qce_slice] 0] getMaster] getHeight] / double($dbu)}]
set top_band [expr {$bottom_band + 3 * $row_pitch + $slice_h}]
set slice_pins [dict create]
set band_sinks {}
set band_leaf_sinks 560
set leaves     [dict create]
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $pll} {
    continue
  }
  if {[[$inst getMaster] getName] eq "qce_slice"} {
    regexp {u_slice_([0-7])$} [$inst getName] -> index
    dict lappend slice_pins [expr {$index / 2}] $iterm
    continue
  }
  lassign [iterm_xy $iterm] x y
  if {$y < $bottom_band} {
    lappend band_sinks [list $x $iterm]
    continue
  } elseif {$y >= $top_band} {
    set region top
  } else {
    set region row[expr {min(3, int(($y - $bottom_band) / $row_pitch))}]
  }
  dict lappend leaves $region $iterm
}
set band_sinks  [lsort -real -index 0 $band_sinks]
set band_leaves [expr {max(2, int(ceil([llength $band_sinks] / double($band_leaf_sinks))))}]
set band_index  0
foreach sink $band_sinks {
  dict lappend leaves bottom[expr {$band_index * $band_leaves / [llength $band_sinks]}] [lindex $sink 1]
  incr band_index
}
set band_regions [lmap leaf [lsort -dictionary [dict keys $leaves]] {
  if {![string match bottom* $leaf]} continue
  set leaf
}]
dict for {region iterms} $leaves {
  utl::info FLW 952 "core clock leaf $region: [llength $iterms] sinks"
}

foreach iterm [$root getITerms] {
  if {$iterm ne $clk_out} {
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set rows {}
for {set row 0} {$row < 4} {incr row} {
  set pins [dict get $slice_pins $row]
  set xs [lmap pin $pins {lindex [iterm_xy $pin] 0}]
  set ys [lmap pin $pins {lindex [iterm_xy $pin] 1}]
  lappend rows [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]
}
set spine_x  [lindex $rows 0 0]
set halves   [list [expr {([lindex $rows 0 1] + [lindex $rows 1 1]) / 2}] \
                   [expr {([lindex $rows 2 1] + [lindex $rows 3 1]) / 2}]]
set centre_y [expr {([lindex $halves 0] + [lindex $halves 1]) / 2}]

# ----------------------------------------------------------------------------
# Trunk: from the PLL's right edge along the bottom band to the spine, then
# up the spine to the tree centre
# ----------------------------------------------------------------------------

set pll_box [$pll getBBox]
set start_x [expr {[$pll_box xMax] / double($dbu) + $pll_keepout + 1.0}]
set trunk_y [lindex $source 1]

if {[$tech findNonDefaultRule clock_trunk] eq "NULL" && [$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width *2 -spacing *2
}
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  set rule [$tech findNonDefaultRule clock_trunk]
}

# Buffers stand at most trunk_step apart along the path
set points [list [list $start_x $trunk_y]]
set x $start_x
while {$spine_x - $x > $trunk_step} {
  set x [expr {$x + $trunk_step}]
  lappend points [list $x $trunk_y]
}
lappend points [list $spine_x $trunk_y]
set y $trunk_y
set rise [expr {$centre_y - $trunk_y}]
set steps [expr {int(ceil($rise / $trunk_step))}]
for {set step 1} {$step < $steps} {incr step} {
  lappend points [list $spine_x [expr {$trunk_y + $rise * $step / $steps}]]
}

set net $root
$net setSigType CLOCK
$net setNonDefaultRule $rule
set index 0
foreach point $points {
  set net [clock_buffer clock_trunk_$index $trunk_cell {*}$point $net $rule]
  incr index
}

# ----------------------------------------------------------------------------
# H-tree: centre, halves, rows
# ----------------------------------------------------------------------------

set centre [clock_buffer clock_centre $trunk_cell $spine_x $centre_y $net $rule]
set leaf_roots  {}
set leaf_starts {}
for {set half 0} {$half < 2} {incr half} {
  set half_net [clock_buffer clock_half_$half $trunk_cell $spine_x [lindex $halves $half] $centre $rule]
  for {set row [expr {2 * $half}]} {$row < 2 * $half + 2} {incr row} {
    lassign [lindex $rows $row] row_x row_y
    set row_net [clock_buffer clock_row_$row $trunk_cell $row_x $row_y $half_net $rule]

    # The slices of a row hang on the row tap itself. Their arrival sets the
    # target to which every leaf is delayed, so they never need delay of
    # their own, and a branch buffer of their own (release 1.4) added 31 to
    # 33 ps to every sink of both levels.
    foreach pin [dict get $slice_pins $row] {
      $pin connect $row_net
    }
    dict set ::qce_clock_slice_rows slices$row [lmap pin [dict get $slice_pins $row] {
      format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]

    # The station leaf starts at the row tap, and each band's leaf at the tap
    # of the row beside it. The bottom band then shares the H-tree with the
    # stations, whose routed delay up the spine exceeds its placement
    # estimate by some 60 ps, which left a leaf taken from the trunk early.
    set regions [list row$row]
    if {$row == 0} {
      lappend regions {*}$band_regions
    }
    if {$row == 3} {
      lappend regions top
    }
    # A band leaf's first buffer drives the long wire down to its second
    # buffer over the band's registers, so it is of the trunk's size.
    foreach region $regions {
      if {[dict exists $leaves $region]} {
        set cell [expr {$region in [concat $band_regions top] ? $trunk_cell : $leaf_cell}]
        lappend leaf_starts [list $region [clock_buffer clock_leaf_$region $cell $row_x $row_y $row_net]]
      }
    }
  }
}

# A band's second buffer stands over the band's registers
foreach start $leaf_starts {
  lassign $start region leaf_net
  set sinks [dict get $leaves $region]
  if {$region in [concat $band_regions top]} {
    set xs [lmap pin $sinks {lindex [iterm_xy $pin] 0}]
    set ys [lmap pin $sinks {lindex [iterm_xy $pin] 1}]
    set mid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set leaf_net [clock_buffer clock_band_$region $trunk_cell $mid_x $mid_y $leaf_net]
  }
  foreach pin $sinks {
    $pin connect $leaf_net
  }
  if {$region eq "bottom0"} {
    [$port_buffer findITerm A] connect $leaf_net
  }
  lappend leaf_roots [$leaf_net getName]
  dict set ::qce_clock_groups $region [$leaf_net getName]
}

global_connect
set_dont_touch $::qce_clock_cells
set_dont_touch [concat [list [$root getName]] $::qce_clock_nets]

# ----------------------------------------------------------------------------
# APB and reference clocks
# ----------------------------------------------------------------------------

# The reference port feeds the PLL directly beside its pin. Its registers get
# a buffer of their own, so that their tree keeps the PLL's reference pin
# out of it.
set reference [[$block findBTerm ref_clk] getNet]
set reference_loads {}
foreach iterm [$reference getITerms] {
  if {[$iterm getInst] ne $pll && [$iterm isInputSignal]} {
    lappend reference_loads $iterm
  }
}
set reference_leaf [clock_buffer clock_leaf_reference $leaf_cell [expr {$start_x + 2.0}] \
  [lindex [iterm_xy [$pll findITerm ref_clk]] 1] $reference]
foreach iterm $reference_loads {
  $iterm disconnect
  $iterm connect $reference_leaf
}
global_connect
lappend leaf_roots [$reference_leaf getName]
dict set ::qce_clock_groups reference [$reference_leaf getName]
lappend leaf_roots [[[$block findBTerm apb_pclk] getNet] getName]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The leaves are balanced against each other by clock_balance.tcl, so each
# leaf tree only keeps its own skew. At 25 ps the builder gave the bottom
# band's leaves a fourth level of BUFx24 (0.5 mW) to balance them inside.
set ::env(CTS_ARGS) [list -clk_nets $leaf_roots -root_buf $trunk_cell -max_skew 55]
utl::info FLW 953 "core clock trunk of [llength $points] buffers, H-tree of 7, leaf roots: $leaf_roots"
