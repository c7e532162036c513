export DESIGN_NAME = dwt
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# every stage
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# synthesis
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/dwt_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# flip-flops with a constant input are kept, so that every RTL register stays in the netlist
# under its name; see synth_keepdc.tcl
export SYNTH_SCRIPT = $(FLOW_DIR)/synth_keepdc.tcl

# floorplan
export OUTLINE_UTILISATION = 0.54
export OUTLINE_ASPECT = 1.25
export KEEPOUT_SIDE = 30
export OUTLINE_MARGIN = 1.08
export MACRO_CHANNEL = 14
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# Outline from the scan netlist of the frozen RTL (RTL of commit 59960f0) as synthesis now
# builds it, with constant flip-flops kept: 21,387.2 um2 of cells with flops counted as their
# scan twins and 9,831.4 um2 of macros, at 54% utilisation plus 836.4 um2 of keep-out, at
# 1.25:1. outline.tcl computes it again and prints the utilisation that the fixed core gives,
# so a changed netlist shows.
export DIE_AREA = 0 0 273.240 218.700
export CORE_AREA = 1.080 1.080 272.160 217.620
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/power_grid.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.65
# clones, scan chains and the scan nets' buffers, ahead of the resizer's own repair
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_post.tcl
# setup repaired on the placement before the tree (place_repair.tcl)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Each memory's clock buffer hangs five tree levels above its nearest register leaf: from the
# leaf's parent (run t5) the memory was clocked about 200 ps after the gated registers that
# write it, and its inputs missed hold by 146 ps at SS (hold profile of r1's placement).
export MEMORY_CLOCK_LEVELS = 5
export FUNC_SDC = $(PROJECT_ROOT)/constraints/dwt_func.sdc
export HOLD_SLACK_MARGIN = 10
# the setup repairs after the tree and after global route work on the worst 5% of failing
# endpoints (run t5); hold repair is not limited by it, and after global route took 47 minutes (r1)
export TNS_END_PERCENT = 5

# detailed route
# slew, port skew, clock slew, far input buffers and hold, mended on the global route (route_pre.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
