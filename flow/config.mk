# ============================================================================
# config.mk   ORFS settings of the deinterleaver on ASAP7
# ============================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME            = frx_deinterleaver
export DESIGN_NICKNAME        = frx_deinterleaver
export PLATFORM               = asap7

# ============================================================================
# Sources
# ============================================================================
ifeq ($(origin VERILOG_FILES),undefined)
VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_DIR)/design.json))
endif
export VERILOG_FILES
export SDC_FILE               ?= $(PROJECT_DIR)/flow/constraints/frx_func.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# ============================================================================
# Corners
# ============================================================================
# The fakeram views are typical only, so both corners read the same file.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only by the one-corner reports of the final layout
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_HDL_FRONTEND     = slang
export ASAP7_USE_VT           = RVT LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 941.176

# ============================================================================
# Floorplan
# ============================================================================
# Margins in um: south, north, west, east. Pins sit on the south and west
# edges. Multiples of 2.16 um keep the core on both the row and M4 grids.
export PRE_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/floorplan_size.tcl
export FLOORPLAN_UTILIZATION  = 53
export FLOORPLAN_ASPECT       = 1.6
export FLOORPLAN_MARGINS      = 4.32 2.16 4.32 2.16
# Core fixed at the RTL freeze (R14), width and height in um. The sizing from
# the netlist would give 345.546 um for the RTL changed after the freeze.
export FROZEN_CORE_SIZE       = 345.708 216.000

export FOOTPRINT_TCL          = $(FLOW_SCRIPTS)/place_pins.tcl
export PIN_LISTS              = $(PROJECT_DIR)/pins/pcs_pins.txt \
                                $(PROJECT_DIR)/pins/client_pins.txt \
                                $(PROJECT_DIR)/pins/west_pins.txt
export PIN_LENGTH             = 0.192
export PIN_EDGE_INSET         = 0.5
export WEST_PIN_SPAN          = 26.0

export MACRO_PLACEMENT_TCL    = $(FLOW_SCRIPTS)/place_macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

# The scan swap rebuilds every flip-flop, which drops it from the timing
# exceptions held in memory. It runs in the tapcell step, which writes no SDC,
# so later steps read the floorplan SDC and find the cells again by name.
export PRE_TAPCELL_TCL        = $(FLOW_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL            = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE           = 25
export ROW_MIN_WIDTH          = 14

export PDN_TCL                = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_M7_PITCH           = 21.6
export PDN_M7_WIDTH           = 0.544
export PDN_M8_PITCH           = 6.4
export PDN_M8_WIDTH           = 1.6
export PDN_M9_PITCH           = 25.2
export PDN_M9_WIDTH           = 1.6
export PDN_V6_CUT_PITCH       = 0.078
export PDN_V8_CUT_PITCH       = 0.114

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/scan_enable_free.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/scan_enable_free.tcl

export PLACE_IMAGE_TCL        = $(FLOW_SCRIPTS)/place_image.tcl
export PLACE_IMAGE_DIR        = $(WORK_HOME)

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Clock tree and global route
# ============================================================================
# The SDC is read again once the tree is built, and the flow has unset
# SDC_FILE by then, so its path goes under a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_SDC_FILE           = $(PROJECT_DIR)/flow/constraints/frx_func.sdc
export CLOCK_BALANCE         ?= 0
export GATE_SPLIT_SIZE       ?= 32
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 20
export TREE_HOLD_SLACK_MARGIN ?= 20
# Largest delay (ps) in front of the output-stage clock gates, capped per
# gate by its port registers (output_gate_clocks.tcl)
export OUTPUT_GATE_DELAY_MAX ?= 28
export SKID_GATE_DELAY_MAX   ?= 56
# Enable-cell copies for every this many output-stage gates, 0 for none
export GATE_ENABLE_GROUP     ?= 0
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/port_clock_trim.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/route_global_report.tcl
export ROUTE_IMAGE_DIR        = $(WORK_HOME)

# ============================================================================
# Detailed route and final report
# ============================================================================
# repair_timing -hold can leave a few endpoints far under zero (RSZ-0064);
# they get delay buffers of their own before the router starts.
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_patch.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_picture.tcl
export SKIP_REPORT_METRICS    = 1
