# DESIGN
export DESIGN_NAME = pfc
export DESIGN_NICKNAME = pfc
export PLATFORM = asap7

export PFC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PFC_FLOW := $(PFC_ROOT)/flow

export VERILOG_FILES := $(addprefix $(PFC_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PFC_ROOT)/design.json"))["files"]))'))
export SDC_FILE = $(PFC_ROOT)/constraints/func.sdc
export PFC_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# MACROS
PFC_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(PFC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PFC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macros have only a typical view, so the same file serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# DONT_USE_CELLS is given on make's command line in mk/flow.mk, because the platform overwrites it here.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PFC_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export PFC_CLOCK_GATE = ICGx1_ASAP7_75t_L
export PFC_CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# The die outline is the one fixed at RTL freeze, 1.486 to 1. The core is the die less five sites on the west and east
# and three rows on the south and north, which brings it to 1.498 to 1. Three rows on every side gave 1.491 to 1 but
# a starting utilization of 56.1% on release 1.8's synthesized area (run full-6066dc7); this core gives 55.9%.
PFC_DIE_WIDTH = 234.32
PFC_DIE_HEIGHT = 157.68
PFC_MARGIN_X = 0.27
PFC_MARGIN_Y = 0.81
export DIE_AREA := 0 0 $(PFC_DIE_WIDTH) $(PFC_DIE_HEIGHT)
export CORE_AREA := $(PFC_MARGIN_X) $(PFC_MARGIN_Y) $(shell python3 -c 'print(round($(PFC_DIE_WIDTH) - $(PFC_MARGIN_X), 3), round($(PFC_DIE_HEIGHT) - $(PFC_MARGIN_Y), 3))')
export POST_FLOORPLAN_TCL = $(PFC_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PFC_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PFC_FLOW)/pdn.tcl
export SKIP_REPORT_METRICS = 1

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PFC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PFC_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PFC_FLOW)/check_place.tcl
export PRE_RESIZE_TCL = $(PFC_FLOW)/slew_limit.tcl
export POST_DETAIL_PLACE_TCL = $(PFC_FLOW)/check_supply.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PFC_FLOW)/pre_cts.tcl
export CTS_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL -macro_clustering_max_diameter 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PFC_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Setup lost 60 ps between global-route parasitics and extraction in run full-07751bd, and 110 pins ended over
# the slew limit, so repair works to a margin.
export SETUP_SLACK_MARGIN = 50
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PFC_FLOW)/slew_limit.tcl
export POST_GLOBAL_ROUTE_TCL = $(PFC_FLOW)/check_supply.tcl
export PRE_FINAL_REPORT_TCL = $(PFC_FLOW)/layer_rc.tcl
