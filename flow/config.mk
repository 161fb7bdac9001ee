# ----------------------------------------------------------------------------
# config.mk    ORFS design configuration of erigeron_roi
# ----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = erigeron_roi
export DESIGN_NICKNAME = erigeron_roi
export PLATFORM        = asap7

# The RTL file list is design.json's, in its order.
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc
# ORFS unsets SDC_FILE after synthesis, so clock_post.tcl reads the SDC again under this name.
export FLOW_SDC_FILE   = $(SDC_FILE)

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

# The fakeregfile has no layout, so the GDS merge must accept it empty.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Synthesis maps at the slow corner. From the floorplan on, timing repair sees slow and fast
# together, with the macros' typical view in both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ASAP7_USE_VT          = LVT SLVT
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        :=
export ABC_AREA              = 0
# ABC maps against 650 ps rather than the 1000 ps clock: its delay model has no
# wires or fanout, and at 1000 ps it chose ripple carries that missed by up to
# 160 ps once placed.
export ABC_CLOCK_PERIOD_IN_PS = 650

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the outline that flow/outline.tcl derives from the netlist.
FLOW_OUTLINE ?= $(WORK_HOME)/outline.mk
-include $(FLOW_OUTLINE)

export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_ASPECT      = 2.0
export FLOORPLAN_MARGIN      = 2.16

export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macro_place.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 2.16
export BANK_CHANNEL_WIDTH    = 12.96

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_connect.tcl
export SCAN_CHAINS           = 16
export SCAN_RING_CHAIN       = 15
export SCAN_SYNC_FIRST_STAGE = *sync*stage_0*

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
# Layer settings of the global route; clock_post.tcl routes with them too, to balance the clock
# on global-route parasitics.
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_layers.tcl
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_post.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Built without insertion delays, clock_post.tcl then balances the gates by measurement. With
# them, the tree builder spread the unit gates' clock pins over 390 to 555 ps at SS.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -buf_list {$(CTS_BUF_LIST)}
# Repair margins on global-route parasitics, from signoff-4's extraction of the routed design:
# hold came out -5.1 ps where the repair had left +5, setup -17.4 ps where it had left +0.06,
# and data slew up to 447 ps against 320. A hold, slew or port-skew miss after the route costs
# an ECO that routes the whole design again (5,853 s), while a setup miss alone is mended by
# threshold-voltage swaps on the routed wires. At 20 ps of hold margin the repair after the tree
# met 11,777 hold ends, most of them scan inputs, against about 2,400 at 0 ps.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 10
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS   = 1
