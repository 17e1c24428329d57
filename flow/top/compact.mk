# Kinglet-CAL top level, compact outline (releases 2.0 and 2.1)
#
# Every setting of the release 1.0 top, and the same hook scripts, on the
# compact lane's views. The outline follows from the lane abstract's size,
# so lanes of 160 rows give a die of 3479.52 x 1515.78 um.
LANE_GDS = build/kcal_lane_compact/results/ihp-sg13g2/kcal_lane/eco/6_final.gds
include flow/top/config.mk

# Release 1.1's function with the register-port answer of release 2.1: the
# patched copy of the sources
export VERILOG_FILES = $(subst rtl/,build/compact/src/rtl/,$(TOP_RTL))

# Hold is repaired with more margin than release 1.0's 0.05 ns, reset
# removal included (plan, Release 2.0, Margins)
export HOLD_SLACK_MARGIN = 0.1

# Repair after the clock tree, then move hold delays off the ready paths
# and give the port inputs the flat design's hold
export POST_CTS_TCL = $(TOP_FLOW)/cts_post_compact.tcl

# Spare cells in the spine after the scan chains are stitched
export SPARE_BEFORE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = flow/spares/spares.tcl
export SPARE_GROUPS = 15
export SPARE_TABLE = $(WORK_HOME)/spares_kinglet_cal.tsv
