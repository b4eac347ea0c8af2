export DESIGN_NAME = cqe
export DESIGN_NICKNAME = cqe
export PLATFORM = asap7

export CQE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CQE_ROOT := $(abspath $(CQE_FLOW_DIR)/..)

# design
export VERILOG_FILES = $(sort $(wildcard $(CQE_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(CQE_ROOT)/constraints/func.sdc

# Each stage reads the SDC that the last one wrote, with the clock arrivals of
# before the tree, so the clock-tree hook reads the source again from here.
export CQE_SDC_FILE ?= $(SDC_FILE)

# cells, RVT and LVT only, and no DFFHQx4, which has no scan twin
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R

# macros
export CQE_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(CQE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export CQE_MACRO_LIBS = $(foreach m,$(CQE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LIBS = $(CQE_MACRO_LIBS)

# corners, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CQE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CQE_MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(CQE_FLOW_DIR)/rc.tcl

# floorplan
# The core holds the macros and the placed cells at 66% utilization, and the
# die is 1.25 wide to 1 high. The core's height is a multiple of 2.16 um, where
# rows (0.27 um) and M4 and M5 tracks (0.048 um) meet, and its width one of
# 0.432 um, where sites (0.054 um) and M5 tracks meet.
export DIE_AREA = 0 0 226.8 181.44
export CORE_AREA = 2.16 2.16 224.64 179.28
# M5 supply straps (width, spacing, pitch, offset), which the pins keep clear of
export CQE_M5_STRAPS = 0.12 0.072 2.7 0.3
export IO_CONSTRAINTS = $(CQE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(CQE_FLOW_DIR)/scan_replace.tcl

# macros, taps and the supply grid
export MACRO_PLACEMENT_TCL = $(CQE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(CQE_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(CQE_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(CQE_FLOW_DIR)/scan_stitch.tcl
# The lockup latch's exception holds only once the chains are stitched, and
# the later placement steps load the floorplan's SDC, so each reads the
# constraints again before it times anything.
export PRE_RESIZE_TCL = $(CQE_SDC_FILE)
export PRE_DETAIL_PLACE_TCL = $(CQE_SDC_FILE)
export POST_DETAIL_PLACE_TCL = $(CQE_FLOW_DIR)/place_report.tcl

# With five accumulator banks the speed grade placed at 68.0% in release
# 1.0's outline, over its band of 66% +/- 2, so it places as cqe_compact
# does: global placement without the buffers of its own timing estimate, and
# the repair before detailed placement holding every net to 64 loads.
ifeq ($(CQE_GRADE),fast)
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = $(CQE_FLOW_DIR)/resize_pre.tcl
endif

# clock tree
# LVT tree buffers take about 70 ps off the 340 ps insertion delay at SS, and
# with it a fifth of the derate that the unshared part of each path carries.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CQE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(CQE_FLOW_DIR)/cts_post.tcl

# Repair margins in ps, on top of the SDC's uncertainty and derates. The
# sign-off extraction read fast-corner hold 1 to 3 ps worse than the flow's.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing, with M8 and M9 kept for the supply
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(CQE_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(CQE_FLOW_DIR)/grt_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(CQE_FLOW_DIR)/route_pre.tcl
export CQE_SHIFT_SDC_FILE ?= $(CQE_ROOT)/constraints/shift.sdc

# The kit has no antenna rules, so antenna repair finds nothing. Its only
# density rule asks for 15% of M5 in every 20 um window, and the supply straps
# and signal wires alone leave 8% over the macros. M5 fill stands one and a
# half tracks clear of all other metal.
export USE_FILL = 1
export FILL_CONFIG = $(CQE_FLOW_DIR)/fill.json

# final report and views
export POST_FINAL_REPORT_TCL = $(CQE_FLOW_DIR)/final_report.tcl
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CQE_MACRO_LIBS)
