# ============================================================================
# config.mk -- layout settings of the hardened slice
# ============================================================================

export DESIGN_NAME     = qce_slice
export DESIGN_NICKNAME = qce_slice
export PLATFORM        = asap7

PROJECT_DIR           ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW             = $(PROJECT_DIR)/flow/qce_slice
COMMON_FLOW            = $(PROJECT_DIR)/flow/common
BUILD_DIR             ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Sources, netlist and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(PROJECT_DIR)/rtl/qce_pkg.sv \
                             $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                             $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/qce_slice/synth/qce_slice.v

# The layout's own constraints source the functional ones and leave the scan
# enable free. FLOW_SDC is read again once the clock tree is built.
export FUNC_SDC            ?= $(PROJECT_DIR)/constraints/qce_slice.func.sdc
export FLOW_SDC             = $(SLICE_FLOW)/qce_slice.flow.sdc
export SDC_FILE             = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Libraries: three flavours, slow and fast corners, memories in both
# ----------------------------------------------------------------------------

export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
MEMORY_LIBS            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, SDFL and DFFL are falling-edge flops, and the
# clock gates stay as the RTL instantiates them. The platform sets this list
# after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core in um, from the scan netlist's 3,096 um2 of cells at 54%,
# which need 5,733 um2 of rows beside the memories and their halos. All 332
# rows reach the east edge, so each site of width adds 332 x 0.0146 =
# 4.84 um2. The 1,988-site core of release 1.2 held 7,082 um2 (43.7%), and
# 279 sites fewer leave 5,732 um2:
#   core  1,709 sites x 0.054         = 92.286 um, rows 5,732 um2, 54.0%
#   die   92.286 + 2 x 1.08           = 94.446 um, 8,670 um2
# The height and the 1.08 um margin (4 rows, 20 sites) on every side stay;
# the core holds 332 rows of 1,709 sites.
export DIE_AREA          ?= 0 0 94.446 91.800
export CORE_AREA         ?= 1.080 1.080 93.366 90.720
export MACRO_ROWS_HALO_X  = 2.160
export MACRO_ROWS_HALO_Y  = 1.080
export MACRO_PLACE_HALO   = 2.160 1.080
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export TAPCELL_TCL         = $(COMMON_FLOW)/tapcell.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/wire_rc.tcl

# Signal layers; M6 also carries the supply pins
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_CHAINS      = 8
export SCAN_CHAIN_MAP   = clk {0 1 2 3 4 5 6 7}
export SCAN_MAX_LENGTH  = 1000
export SCAN_EXCLUDE    ?= *.first_stage*

export POST_FLOORPLAN_TCL            = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(SLICE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export PLACE_DENSITY         = 0.62
export TNS_END_PERCENT       = 100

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

# A tree of BUFx12f in LVT on M5 wires. The memories' clock pins are taken
# off their gates while the tree is built, so that the gates are leaves of
# the register tree, and each gate is sized up to MEMORY_CLOCK_GATE to drive
# its memory's 25 fF clock pin. CTS_TOOL_ARGS adds the tree builder's own
# bounds on slew and skew (tools/flow.mk), since the port registers must lie
# within 30 ps of the mean arrival and clock pins within 60 ps of slew.
export PRE_CTS_TCL       = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL      = $(COMMON_FLOW)/cts_post.tcl
export MEMORY_CLOCK_GATE   = ICGx8DC_ASAP7_75t_L
export REGISTER_CLOCK_GATE = ICGx4_ASAP7_75t_L
export CTS_ARGS          = -buf_list BUFx12f_ASAP7_75t_L \
                           -root_buf BUFx16f_ASAP7_75t_L \
                           -repair_clock_nets \
                           $(CTS_TOOL_ARGS)

# Timing is repaired after the tree in POST_CTS_TCL, once the port budgets
# count from the built tree, and again at global routing. Hold on the
# extracted layout reads about 7 ps below the global route's, and hold
# inside a slice reads a few ps worse in the flat assembly than alone, so
# the repairs keep 20 ps.
#
# Where no endpoint misses the setup margin at global routing, that repair
# sizes cells down until the worst path is about 16 ps over the margin, and
# sign-off reads some 11 ps more. The setup margin is 30 ps, since 10 ps left
# 36.6 ps at sign-off that way (release 1.3).
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 30
export HOLD_SLACK_MARGIN      = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing waits for a global route without overflow whose setup
# slack is at least GRT_SETUP_FLOOR and hold slack at least GRT_HOLD_FLOOR (ps)
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/grt_judge.tcl
export GRT_SETUP_FLOOR       = -20
export GRT_HOLD_FLOOR        = 0

# Power recovery after routing (flow/common/eco_power.tcl) downsizes cells
# until setup slack at SS reaches ECO_SETUP_MARGIN (ps). It is left out,
# since it may take sign-off's setup slack no lower than 40 ps and then has
# less than 1% of the slice's power to save (specification, section 8.2.1).
# The stage still times the routed slice on extracted wires.
export ECO_RECOVER_POWER     = 0
export ECO_SETUP_MARGIN      = 40

# The stages' own metrics reports are left out; make's stage reports time
# each stage at both corners (flow/common/report_stage.tcl)
export SKIP_REPORT_METRICS   = 1
