include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan
# The same tiers in a core of 500 sites of 0.432 um by 80 rows of 2.16 um.
# The utilization band is the level's own, derived in the specification.
export DIE_AREA = 0 0 220.32 177.12
export CORE_AREA = 2.16 2.16 218.16 174.96
export CQE_UTILIZATION_TARGET = 70.0
export CQE_BAND_SPLIT = rows
export CQE_REGION_DENSITY_MAX = 76

# The pins keep release 1.1's order and layer, spread over the narrower edge,
# so their places are held to this level's own abstract.
export CQE_REFERENCE_LEF = views/cqe_compact/cqe.lef
export CQE_PIN_PLACES = abstract

# placement
# Timing-driven global placement buffers nets for its own timing estimate, and
# those buffers stay in the placement that the floorplan check measures. The
# repair after the tree adds only those that the routed timing needs.
export GPL_TIMING_DRIVEN = 0

# A target density of 0.05 above the lowest spreads the lanes' accumulator
# banks into the lane band. At 0.20 they gathered under the combine unit and
# the south band placed at 77.4%.
export PLACE_DENSITY_LB_ADDON = 0.05
export PRE_RESIZE_TCL = $(CQE_FLOW_DIR)/resize_pre.tcl
