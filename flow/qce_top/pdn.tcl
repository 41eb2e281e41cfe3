# ============================================================================
# pdn.tcl -- supply grid and bumps of qce_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD    -inst_pattern {.*} -pin_pattern {^VDD$}    -power
add_global_connection -net VSS    -inst_pattern {.*} -pin_pattern {^VSS$}    -ground
add_global_connection -net VDDPLL -inst_pattern {.*} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {.*} -pin_pattern {^VSSPLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDPLL VSSPLL}

# Instance patterns for the macro grids, anchored since they are matched as
# regular expressions
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc patterns_of {master_name} {
  return [lmap inst [instances_of $master_name] {format {^%s$} [$inst getName]}]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps between the slices, M8 and M9 meshes over
# the whole die. M5 also reaches M8 directly where the two cross, so the top's
# own logic needs no M7 strap. The via stack from M5 to M8 leaves an M6 pad
# as tall as its array of cuts, and M6, drawn along x, takes at most 640 nm
# across (rule M6.W.2): a full 1.6 um crossing gave 1.57 um pads. Six rows
# of cuts at 80 nm keep the pad under 0.46 um.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.3   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 2.0   -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 2.0   -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices' supply pins are M6 straps. Short M7 straps over each slice land
# the M8 mesh on them; M7 is otherwise left to signals.
define_pdn_grid -name slice -macro -instances [patterns_of qce_slice] \
  -voltage_domains CORE -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid slice -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

# ----------------------------------------------------------------------------
# PLL supply
# ----------------------------------------------------------------------------
# VDDPLL and VSSPLL come from their own bumps over the PLL, on M9 straps that
# join the PLL's M5 pins through M8. The core mesh stays clear of the PLL.
# The stacks keep six rows of cuts, as in the core grid.
define_pdn_grid -name pll -macro -instances [patterns_of qce_pll] \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid pll -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -nets {VDDPLL VSSPLL}
add_pdn_stripe  -grid pll -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -nets {VDDPLL VSSPLL}
add_pdn_connect -grid pll -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
