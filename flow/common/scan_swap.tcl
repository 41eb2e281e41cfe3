# ============================================================================
# scan_swap.tcl -- replace plain flops by scan flops
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same flavour. Both store the complement at
# QN, so the function is kept and the chains invert at every stage. The
# masters differ in pin count, so each flop is made anew under its own name.
# Flops whose names match SCAN_EXCLUDE (first stages of synchronizers) stay.

set block   [ord::get_db_block]
set db      [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set enable  [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $enable
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master ($name)."
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  $scan setDoNotTouch $dont_touch
  incr swapped
}

global_connect
utl::info FLW 902 "Scan swap: $swapped flops replaced, $kept left unscanned."
