# Kinglet-CAL lane partition, compact outline (releases 2.0 and 2.1)
#
# Every setting of the release 1.0 lane, and the same hook scripts, with
# the derivative's outline, hold margin and spare cells. The two wide
# macros side by side keep the width (1599.36 um); the core is 160 rows of
# 3.78 um (604.8 um) high, so the die is 1599.36 x 612.36 um.
include flow/lane/config.mk

export DIE_AREA = 0 0 1599.36 612.36
export CORE_AREA = 4.80 3.78 1594.56 608.58

# Hold is repaired with more margin than release 1.0's 0.05 ns, so that
# the lane keeps at least 0.03 ns at sign-off and in flat timing with the
# top (plan, Release 2.0, Margins)
export HOLD_SLACK_MARGIN = 0.1

# Spare cells after global placement, spread over the logic band's rows
export POST_GLOBAL_PLACE_TCL = flow/spares/spares.tcl
export SPARE_GROUPS = 20
export SPARE_TABLE = $(WORK_HOME)/spares_kcal_lane.tsv
