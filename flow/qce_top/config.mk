# ============================================================================
# config.mk -- layout settings of qce_top
# ============================================================================

QCE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QCE_TOP    := $(QCE_ROOT)/flow/qce_top
QCE_COMMON := $(QCE_ROOT)/flow/common

export DESIGN_NAME     = qce_top
export DESIGN_NICKNAME = qce_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
export VERILOG_FILES     = $(QCE_ROOT)/rtl/qce_pkg.sv \
                           $(sort $(wildcard $(QCE_ROOT)/rtl/common/*.sv)) \
                           $(sort $(wildcard $(QCE_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES  = qce_slice qce_pll
export SDC_FILE          = $(QCE_ROOT)/constraints/qce_top.func.sdc

# The slice views come from the slice's own layout run.
QCE_SLICE_VIEWS ?= $(QCE_ROOT)/build/qce_slice/views
QCE_PLL_VIEWS   ?= $(QCE_ROOT)/views
QCE_SLICE_LEF   ?= $(QCE_SLICE_VIEWS)/qce_slice.lef
QCE_SLICE_SLOW  ?= $(QCE_SLICE_VIEWS)/qce_slice_ss.lib
QCE_SLICE_FAST  ?= $(QCE_SLICE_VIEWS)/qce_slice_ff.lib
QCE_PLL_LEF     ?= $(QCE_PLL_VIEWS)/qce_pll.lef
QCE_PLL_SLOW    ?= $(QCE_PLL_VIEWS)/qce_pll_ss.lib
QCE_PLL_FAST    ?= $(QCE_PLL_VIEWS)/qce_pll_ff.lib
QCE_SLICE_GDS   ?= $(wildcard $(QCE_ROOT)/build/qce_slice/final/qce_slice.gds)

export ADDITIONAL_LEFS = $(QCE_SLICE_LEF) $(QCE_PLL_LEF)
export ADDITIONAL_LIBS = $(QCE_SLICE_SLOW) $(QCE_PLL_SLOW)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(QCE_SLICE_SLOW) $(QCE_PLL_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(QCE_SLICE_FAST) $(QCE_PLL_FAST)

# DFFHQx4 has no scan twin, and SDFL and DFFL are falling-edge flops. The
# platform sets this list after the design, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline derived in floorplan.tcl. Rows fill the die; the slices and the PLL
# stand flush with its edges.
export DIE_AREA            = 0 0 227.772 477.36
export CORE_AREA           = 0 0 227.772 477.36
export MACRO_PLACEMENT_TCL = $(QCE_TOP)/floorplan.tcl
# The macro step puts a soft blockage of this halo round every macro. The
# station registers belong right at the slices' pins, so it is kept small.
export MACRO_PLACE_HALO    = 1.08 1.08
export TAPCELL_TCL         = $(QCE_TOP)/tapcell.tcl
export PDN_TCL             = $(QCE_TOP)/pdn.tcl
export POST_PDN_TCL        = $(QCE_TOP)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own flops form chains 7:0 (core), 8 (APB) and 9 (reference);
# the slices' chains pass through on bits 73:10 as the RTL connects them.
# Synchronizer first stages stay out, and the reset synchronizers' flops
# have an asynchronous reset, which no scan flop has.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAIN_MAP   = u_pll/clk_out {0 1 2 3 4 5 6 7} apb_pclk 8 ref_clk 9
export SCAN_MAX_LENGTH  = 1000
export SCAN_EXCLUDE    ?= *.first_stage*

export POST_FLOORPLAN_TCL            = $(QCE_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QCE_COMMON)/scan_stitch.tcl

# Pins are placed after the first global placement, within the regions that
# pins.tcl sets.
export IO_CONSTRAINTS      = $(QCE_TOP)/pins.tcl
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks -exclude left:* -exclude right:*

export LAYER_PARASITICS_FILE = $(QCE_COMMON)/wire_rc.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL         = $(QCE_TOP)/fastroute.tcl
# After timing repair: slew and load repair on the scan_en and test_mode
# trees too, which the constraints hold constant
export POST_GLOBAL_ROUTE_TCL = $(QCE_TOP)/grt_post.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(QCE_COMMON)/spares.tcl

# Spare gates, about 1% of the cells. Every register has an unused spare
# inverter, NAND2 and NOR2 within SPARE_DISTANCE (um, Manhattan) on the
# routed layout, a reach that the netlist's weakest cells drive within the
# slew limit at SS. Clusters are placed SPARE_MARGIN closer, for
# legalization and the later moves of registers.
export SPARE_SHARE           = 0.01
export SPARE_DISTANCE        = 30
export SPARE_MARGIN          = 4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_tree.tcl builds the trunk and H-tree and names the leaf nets for the
# tree builder. clock_balance.tcl reads the constraints again, delays the
# station and band leaves, the slice branches (by the slices' own insertion)
# and the reference leaf to the latest of them, and repairs timing on the
# built tree. SLICE_CLOCK_LATENCY stands in for a slice view that gives no
# clock tree delay.
# QCE_SDC_FILE carries the constraints' path, since SDC_FILE is unset there.
export QCE_SDC_FILE          ?= $(SDC_FILE)
export QCE_SLICE_SLOW
export QCE_PLL_SLOW
export SLICE_CLOCK_LATENCY   = 250
export PRE_CTS_TCL           = $(QCE_TOP)/clock_tree.tcl
export POST_CTS_TCL          = $(QCE_TOP)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Hold at FF came out at 7.9 ps in release 1.1 with a margin of 8 ps. The
# repairs keep 15 ps so that sign-off and flat timing keep a margin.
export HOLD_SLACK_MARGIN     = 15
# Hold of the core-clock inputs is repaired this much earlier than the
# constraints set them (input_hold.tcl), since flat timing's reference
# register leads the top's own at the fast corner.
export INPUT_HOLD_EARLY      = 15
export TNS_END_PERCENT       = 100

# ----------------------------------------------------------------------------
# Routing and hand-off
# ----------------------------------------------------------------------------
# Power recovery after routing (flow/common/eco_power.tcl) downsizes cells
# until setup slack at SS reaches ECO_SETUP_MARGIN (ps). It is left out,
# since it may take sign-off's setup slack no lower than 40 ps and then has
# less than 1% of the top's power to save (specification, section 8.2.1).
# The stage still times the routed top on extracted wires.
export ECO_RECOVER_POWER     = 0
export ECO_SETUP_MARGIN      = 40

# The repairs before routing place hold buffers on wire estimates, and
# routing leaves many of them needless. The ECO takes out each one whose
# paths keep the hold margin and HOLD_TRIM_GUARD (ps) more without it.
export ECO_HOLD_TRIM_TCL     = $(QCE_TOP)/hold_trim.tcl
export HOLD_TRIM_GUARD       = 2

# The PLL is a black box without a layout, and so are the fake memories
# inside the slices' layout. The slices' layout is merged when it exists;
# until then they are left empty too.
export ADDITIONAL_GDS        = $(QCE_SLICE_GDS)
export GDS_ALLOW_EMPTY       = qce_pll|fake.*$(if $(strip $(QCE_SLICE_GDS)),,|qce_slice)
export PRE_FINAL_REPORT_TCL  = $(QCE_TOP)/layer_rc.tcl
