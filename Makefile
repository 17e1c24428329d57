# Kinglet-CAL build and sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD := build
SIGNOFF_JOBS ?= 8

# Flags of the full sign-off runs. A development run records its figures in
# runs/signoff.csv; a release gives SIGNOFF_FLAGS=--release alone, which
# compares its figures with that record and refuses to write it.
SIGNOFF_FLAGS ?= --record

.PHONY: all bench mutants coverage test check-floorplan-lane check-floorplan-fault early-lane signoff clean

all: bench

# Level flows
include flow/digest.mk
-include flow/lane/rules.mk
-include flow/top/rules.mk
-include tests/netlist/rules.mk
-include tests/netlist/spares.mk
-include flow/checks/rules.mk
-include flow/handoff/rules.mk
-include flow/eco1/rules.mk
-include flow/eco1/checks.mk
-include flow/compact/rules.mk
-include flow/compact/checks.mk
-include tests/regport/rules.mk

# Testbench on the RTL
bench:
	signoff run signoff/kinglet_cal.toml --only lock,design,bench --out $(BUILD)/signoff/bench -j $(SIGNOFF_JOBS)

# Mutants and coverage
mutants:
	signoff run signoff/kinglet_cal.toml --only mutants --out $(BUILD)/signoff/mutants -j $(SIGNOFF_JOBS)

coverage:
	signoff run signoff/kinglet_cal.toml --only coverage --out $(BUILD)/signoff/coverage -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/*

# Floorplan and scan targets of the placed lane, and the same check on a
# deliberately damaged copy, which must fail
LANE_PLACED = $(LANE_RESULTS)/3_place.odb

check-floorplan-lane: lane-place
	LEVEL=kcal_lane ODB=$(LANE_PLACED) CONFIG=flow/lane/config.mk openroad -exit -no_init flow/checks/check_floorplan.tcl

check-floorplan-fault: lane-place
	ODB=$(LANE_PLACED) BAD_ODB=build/checks/bad_lane.odb bash -c 'mkdir -p build/checks && openroad -exit -no_init flow/checks/break_floorplan.tcl'
	! LEVEL=kcal_lane ODB=build/checks/bad_lane.odb CONFIG=flow/lane/config.mk openroad -exit -no_init flow/checks/check_floorplan.tcl

# Constraints and taps of the placed lane
early-lane: lane-place
	signoff run signoff/kcal_lane.toml --early $(LANE_PLACED) --out $(BUILD)/signoff/early_kcal_lane -j $(SIGNOFF_JOBS)

# Continuous integration: the benches of releases 1.0 and 1.1, the bench,
# mutants and coverage of the delivered sources (release 2.1), the register
# port's reset race with its fault case, the 1.0 lane through placement with
# its floorplan and constraint checks and the 1.0 top's constraints on its
# stand-in netlist, and both compact levels: the lane through placement with
# its floorplan and early checks, the top's early checks on its stand-in
# netlist
test:
	$(MAKE) -k bench eco1-bench compact-bench compact-mutants compact-coverage regport-skew regport-skew-fault \
	  check-floorplan-lane check-floorplan-fault early-lane top-early \
	  compact-lane-place compact-floorplan-lane compact-early-lane compact-early-top

# Every level from a clean checkout to GDS, ECOs included, then sign-off, the
# project's own checks of what sign-off does not measure, the power of the
# three workloads and the hand-off views
signoff:
	$(MAKE) lane-eco lane-views
	@mkdir -p $(BUILD)/signoff
	$(MAKE) -j2 signoff-lane top-eco
	$(MAKE) signoff-top
	$(MAKE) -k flat-timing clock-tree clock-tree-fault netlist-checks netlist-faults top-tm2 top-tm2-gds top-tm2-gds-fault \
	  check-floorplan-lane check-floorplan-fault worst-paths worst-paths-fault power-workloads power-table-fault \
	  handoff-check handoff-fault top-ir-map
	tail -n 1 $(BUILD)/signoff/kcal_lane.log | grep -q "^SIGNOFF PASS"
	tail -n 1 $(BUILD)/signoff/kinglet_cal.log | grep -q "^SIGNOFF PASS"

# Release 1.1 from a clean checkout: both levels of release 1.0 and its
# sign-off, the ECO on the released top, sign-off of the ECO'd top, the
# netlist power check and workloads of release 1.0 (whose table needs the
# first and whose runs the stale-file fault of release 1.1 reads), every own
# check of release 1.1 and its hand-off views. It passes
# only on SIGNOFF PASS of the lane, of release 1.0's top and of the ECO'd top.
.PHONY: signoff-eco1 signoff-top signoff-top-eco1
signoff-eco1:
	$(MAKE) lane-eco lane-views eco1-source
	@mkdir -p $(BUILD)/signoff
	$(MAKE) -j2 signoff-lane top-eco1
	$(MAKE) -j2 signoff-top signoff-top-eco1 SIGNOFF_JOBS=7
	$(MAKE) netlist-power
	$(MAKE) power-workloads
	$(MAKE) -k eco1-checks
	tail -n 1 $(BUILD)/signoff/kcal_lane.log | grep -q "^SIGNOFF PASS"
	tail -n 1 $(BUILD)/signoff/kinglet_cal.log | grep -q "^SIGNOFF PASS"
	tail -n 1 $(BUILD)/signoff/kinglet_cal-eco1.log | grep -q "^SIGNOFF PASS"

signoff-top:
	signoff run signoff/kinglet_cal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kinglet_cal -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/kinglet_cal.log 2>&1 || true
	cat $(BUILD)/signoff/kinglet_cal.log

signoff-top-eco1: eco1-source
	signoff run signoff/kinglet_cal_eco1.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kinglet_cal-eco1 -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/kinglet_cal-eco1.log 2>&1 || true
	cat $(BUILD)/signoff/kinglet_cal-eco1.log

# The lane's sign-off runs beside the top's ECO, which needs only the lane's
# views, with fewer jobs so that both fit the machine's cores
SIGNOFF_LANE_JOBS ?= 6
.PHONY: signoff-lane
signoff-lane:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/kcal_lane.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kcal_lane -j $(SIGNOFF_LANE_JOBS) > $(BUILD)/signoff/kcal_lane.log 2>&1 || true
