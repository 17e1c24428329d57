# Own checks of the compact outline (releases 2.0 and 2.1)

# Files of the compact build: both levels' results, sign-off runs (folders below
# SIGNOFF_RUNS) and configurations, the lane's views and design description
COMPACT_LANE_BASE = $(COMPACT_LANE_RESULTS)/base
COMPACT_LANE_FINAL = $(COMPACT_LANE_RESULTS)/eco
COMPACT_TOP_BASE = $(COMPACT_TOP_RESULTS)/base
COMPACT_TOP_FINAL = $(COMPACT_TOP_RESULTS)/eco
COMPACT_LANE_VIEWS = $(COMPACT_LANE_WORK)/views
COMPACT_LANE_RUN := kcal_lane-compact
COMPACT_TOP_RUN := kinglet_cal-compact
COMPACT_LANE_CONFIG := signoff/kcal_lane_compact.toml
COMPACT_TOP_CONFIG := signoff/kinglet_cal_compact.toml
COMPACT_OUT := build/compact
COMPACT_CHECKS_OUT = $(COMPACT_OUT)/checks
COMPACT_NETLIST_OUT = $(COMPACT_OUT)/netlist_checks

# Function of release 1.1 with the register-port answer of release 2.1: the
# patched sources, and the ID of release 1.1
COMPACT_SOURCE = $(COMPACT_SRC)
COMPACT_ID := 4b434c02

# Scan chain lengths of the compact build, chain 0 first. The lane's chains
# keep their 1.0 lengths, the top's stitch by the compact placement puts the
# 18 flops of release 1.1 into chains 12 and 13, and the two register-port
# flops of release 2.1 join chain 14.
COMPACT_LANE_SCAN_LENGTHS := 646 646 646
COMPACT_TOP_SCAN_LENGTHS := $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11,646) 735 736 63

# Spare-cell tables that the spare placement writes and runs/ keeps
COMPACT_SPARES_LANE := runs/spares_kcal_lane.tsv
COMPACT_SPARES_TOP := runs/spares_kinglet_cal.tsv

# Outline and area goals, and the utilization of the placed lane
COMPACT_LANE_AREA := 980000
COMPACT_TOP_AREA := 5280000
COMPACT_LANE_UTILIZATION := 64.0 68.0
COMPACT_TOP_ASPECT := 1.7 2.3

# The floorplan check counts the spine from the die's width less these
# margins. The top's west and east margins are 120.48 um each.
COMPACT_TOP_SPINE_MARGINS := 240.96

# Margin floors of every level and of flat timing
COMPACT_SETUP_FLOOR := 0.05
COMPACT_HOLD_FLOOR := 0.03

COMPACT_RELEASE_VARS = NETLIST_PACKAGE=$(COMPACT_SOURCE)/rtl/kcal_pkg.sv TOP_ID=$(COMPACT_ID) \
  LANE_SCAN_LENGTHS="$(COMPACT_LANE_SCAN_LENGTHS)" TOP_SCAN_LENGTHS="$(COMPACT_TOP_SCAN_LENGTHS)" \
  LANE_SPARES=$(COMPACT_SPARES_LANE) TOP_SPARES=$(COMPACT_SPARES_TOP)
COMPACT_NETLIST_VARS = $(COMPACT_RELEASE_VARS) NETLIST_CHECKS=$(COMPACT_NETLIST_OUT) \
  LANE_FINAL_NETLIST=$(COMPACT_LANE_FINAL)/6_final.v TOP_FINAL_NETLIST=$(COMPACT_TOP_FINAL)/6_final.v \
  LANE_NETLIST=$(COMPACT_LANE_FINAL)/6_final.v LANE_SPEF=$(COMPACT_LANE_FINAL)/6_final.spef \
  TOP_SPEF=$(COMPACT_TOP_FINAL)/6_final.spef
COMPACT_FLAT_VARS = CHECKS_OUT=$(COMPACT_CHECKS_OUT) FLAT_TOP_RUN=$(SIGNOFF_RUNS)/$(COMPACT_TOP_RUN) \
  FLAT_LANE_RUN=$(SIGNOFF_RUNS)/$(COMPACT_LANE_RUN) FLAT_SETUP_FLOOR=$(COMPACT_SETUP_FLOOR) \
  FLAT_HOLD_FLOOR=$(COMPACT_HOLD_FLOOR)
COMPACT_HANDOFF_VARS = HANDOFF=$(COMPACT_OUT)/handoff \
  HANDOFF_LANE_ODB=$(COMPACT_LANE_FINAL)/6_final.odb HANDOFF_TOP_ODB=$(COMPACT_TOP_FINAL)/6_final.odb \
  HANDOFF_LANE_GDS=$(COMPACT_LANE_FINAL)/6_final.gds HANDOFF_TOP_GDS=$(COMPACT_TOP_FINAL)/6_final.gds \
  HANDOFF_LANE_SIGNOFF=$(SIGNOFF_RUNS)/$(COMPACT_LANE_RUN) HANDOFF_TOP_SIGNOFF=$(SIGNOFF_RUNS)/$(COMPACT_TOP_RUN) \
  HANDOFF_TOP_CONFIG=$(COMPACT_TOP_CONFIG) HANDOFF_LANE_VIEWS=$(COMPACT_LANE_VIEWS)
COMPACT_POWER_LANE_RUNS = $(COMPACT_OUT)/signoff/power_$(COMPACT_LANE_RUN)
COMPACT_POWER_TOP_RUNS = $(COMPACT_OUT)/signoff/power_$(COMPACT_TOP_RUN)
COMPACT_POWER_VARS = CHECKS_OUT=$(COMPACT_CHECKS_OUT) \
  POWER_CONFIG_kcal_lane=$(COMPACT_LANE_CONFIG) POWER_CONFIG_kinglet_cal=$(COMPACT_TOP_CONFIG) \
  POWER_LANE_RUNS=$(COMPACT_POWER_LANE_RUNS) POWER_TOP_RUNS=$(COMPACT_POWER_TOP_RUNS) \
  POWER_LANE_NAME=$(COMPACT_LANE_RUN) POWER_TOP_NAME=$(COMPACT_TOP_RUN) \
  POWER_LANE_DATABASE=$(COMPACT_LANE_FINAL)/6_final.odb POWER_TOP_DATABASE=$(COMPACT_TOP_FINAL)/6_final.odb \
  POWER_LANE_DESIGN=$(COMPACT_LANE_DESIGN) NETLIST_POWER_LOG=$(COMPACT_NETLIST_OUT)/power-kinglet_cal/power.log

.PHONY: compact-checks compact-floorplan-lane compact-floorplan-top compact-floorplan-fault
.PHONY: compact-flat-timing compact-flat-timing-cts compact-clock-tree compact-clock-tree-fault
.PHONY: compact-netlist-checks compact-netlist-faults compact-netlist-spares compact-netlist-spares-fault
.PHONY: compact-worst-paths compact-worst-paths-fault
.PHONY: compact-power-workloads compact-power-table compact-power-table-fault compact-tm2-gds compact-tm2-gds-fault
.PHONY: compact-handoff compact-handoff-check compact-handoff-fault compact-ir-map compact-stale-fault
.PHONY: compact-stale-fault-builds compact-stale-views

# Floorplan and scan targets of the placed levels
FLOORPLAN_CHECK = openroad -exit -no_init -threads 1 flow/checks/check_floorplan.tcl
COMPACT_LANE_FLOORPLAN = LEVEL=kcal_lane CONFIG="flow/lane/config.mk flow/lane/compact.mk" \
  FLOORPLAN_DIE_AREA=$(COMPACT_LANE_AREA) FLOORPLAN_CORE_UTILIZATION="$(COMPACT_LANE_UTILIZATION)"
COMPACT_TOP_FLOORPLAN = LEVEL=kinglet_cal CONFIG="flow/top/config.mk flow/top/compact.mk" \
  FLOORPLAN_DIE_AREA=$(COMPACT_TOP_AREA) FLOORPLAN_ASPECT="$(COMPACT_TOP_ASPECT)" \
  FLOORPLAN_SPINE_MARGINS=$(COMPACT_TOP_SPINE_MARGINS)

compact-floorplan-lane:
	@mkdir -p $(COMPACT_CHECKS_OUT)
	log=$(COMPACT_CHECKS_OUT)/floorplan_kcal_lane.log; \
	$(COMPACT_LANE_FLOORPLAN) ODB=$(COMPACT_LANE_BASE)/3_place.odb $(FLOORPLAN_CHECK) > $$log 2>&1; \
	status=$$?; grep -h "^reading\|^die\|^pass\|^FAIL\|^FLOORPLAN\|ERROR" $$log; \
	test $$status -eq 0 && grep -q "^FLOORPLAN PASS" $$log

compact-floorplan-top:
	@mkdir -p $(COMPACT_CHECKS_OUT)
	log=$(COMPACT_CHECKS_OUT)/floorplan_kinglet_cal.log; \
	$(COMPACT_TOP_FLOORPLAN) ODB=$(COMPACT_TOP_BASE)/3_place.odb $(FLOORPLAN_CHECK) > $$log 2>&1; \
	status=$$?; grep -h "^reading\|^die\|^pass\|^FAIL\|^FLOORPLAN\|ERROR" $$log; \
	test $$status -eq 0 && grep -q "^FLOORPLAN PASS" $$log

# The same checks on damaged copies, each die one row higher than its area
# goal allows, the lane's also with the state macro turned and two pins moved
COMPACT_FAULT_OUT = $(COMPACT_CHECKS_OUT)/floorplan_fault

compact-floorplan-fault:
	@mkdir -p $(COMPACT_FAULT_OUT)
	ODB=$(COMPACT_LANE_BASE)/3_place.odb BAD_ODB=$(COMPACT_FAULT_OUT)/bad_lane.odb BREAK_DIE_AREA=$(COMPACT_LANE_AREA) \
	  openroad -exit -no_init -threads 1 flow/checks/break_floorplan.tcl > $(COMPACT_FAULT_OUT)/break_lane.log 2>&1 \
	  || { tail -n 20 $(COMPACT_FAULT_OUT)/break_lane.log; exit 1; }
	grep -h "^turning\|^moved\|^slid\|^die" $(COMPACT_FAULT_OUT)/break_lane.log
	log=$(COMPACT_FAULT_OUT)/check_lane.log; \
	if $(COMPACT_LANE_FLOORPLAN) ODB=$(COMPACT_FAULT_OUT)/bad_lane.odb $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	  echo "compact-floorplan-fault: the damaged lane passed"; exit 1; \
	fi; \
	grep -h "^FAIL\|^FLOORPLAN" $$log; \
	grep -q "^FAIL  die_area: [0-9]* um2, at most $(COMPACT_LANE_AREA) um2$$" $$log && \
	grep -q "^FAIL  macros: 3 macros, faults: .*:R0/" $$log && grep -q "^FAIL  pin_sides: " $$log && \
	grep -q "^FAIL  pin_plan: " $$log && grep -q "^FLOORPLAN FAIL" $$log
	ODB=$(COMPACT_TOP_BASE)/3_place.odb BAD_ODB=$(COMPACT_FAULT_OUT)/bad_top.odb BREAK_DIE_AREA=$(COMPACT_TOP_AREA) \
	  openroad -exit -no_init -threads 1 flow/checks/break_floorplan.tcl > $(COMPACT_FAULT_OUT)/break_top.log 2>&1 \
	  || { tail -n 20 $(COMPACT_FAULT_OUT)/break_top.log; exit 1; }
	grep -h "^moved\|^slid\|^die" $(COMPACT_FAULT_OUT)/break_top.log
	log=$(COMPACT_FAULT_OUT)/check_top.log; \
	if $(COMPACT_TOP_FLOORPLAN) ODB=$(COMPACT_FAULT_OUT)/bad_top.odb $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	  echo "compact-floorplan-fault: the damaged top passed"; exit 1; \
	fi; \
	grep -h "^FAIL\|^FLOORPLAN" $$log; \
	grep -q "^FAIL  die_area: [0-9]* um2, at most $(COMPACT_TOP_AREA) um2$$" $$log && grep -q "^FLOORPLAN FAIL" $$log

# Flat timing with the four lanes against the floors, on both sign-off runs
compact-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(COMPACT_FLAT_VARS)

# The same at the fast corner on the top after its clock tree, before
# routing, with wires estimated from the placement
COMPACT_CTS_OUT = $(COMPACT_CHECKS_OUT)/cts

compact-flat-timing-cts:
	@mkdir -p $(COMPACT_CTS_OUT)
	CHECK_DATABASE=$(COMPACT_TOP_BASE)/4_cts.odb CHECK_OUTPUT_DIR=$(COMPACT_CTS_OUT) \
	  openroad -no_init -no_splash -exit -threads 4 tests/netlist/write_netlist.tcl > $(COMPACT_CTS_OUT)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(COMPACT_CTS_OUT)/write_netlist.log; exit 1; }
	grep "^write_netlist" $(COMPACT_CTS_OUT)/write_netlist.log
	$(MAKE) --no-print-directory flat-timing $(COMPACT_FLAT_VARS) CHECKS_OUT=$(COMPACT_CTS_OUT) \
	  FLAT_CORNERS=fast:fast_1p32V_m40C FLAT_TOP_NETLIST=$(COMPACT_CTS_OUT)/kinglet_cal_4_cts.v \
	  FLAT_TOP_SPEF=$(COMPACT_CTS_OUT)/kinglet_cal_4_cts.spef

# Flat clock tree, and its delayed SRAM clock
compact-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(COMPACT_FLAT_VARS)

compact-clock-tree-fault:
	$(MAKE) --no-print-directory clock-tree-fault $(COMPACT_FLAT_VARS)

# Netlist checks of both levels, each top check with the lane linked below it
compact-netlist-checks:
	@test -n "$(COMPACT_LANE_SCAN_LENGTHS)" -a -n "$(COMPACT_TOP_SCAN_LENGTHS)" || \
	  { echo "compact: no chain lengths of the compact build (COMPACT_LANE_SCAN_LENGTHS, COMPACT_TOP_SCAN_LENGTHS)"; exit 1; }
	@echo "compact: ID $(COMPACT_ID), lane chains $(COMPACT_LANE_SCAN_LENGTHS), top chains $(COMPACT_TOP_SCAN_LENGTHS)"
	$(MAKE) --no-print-directory netlist-fourstate-lane netlist-scan-lane netlist-gating-lane \
	  netlist-fourstate-top netlist-scan-top netlist-bist netlist-gating-top netlist-select netlist-power \
	  compact-netlist-spares $(COMPACT_NETLIST_VARS)

compact-netlist-faults:
	$(MAKE) --no-print-directory netlist-faults compact-netlist-spares-fault $(COMPACT_NETLIST_VARS)

# Spares of each level against its table, in the final layout and netlist
COMPACT_SPARES_LANE_VARS = SPARE_LEVEL=kcal_lane SPARE_TABLE=$(COMPACT_SPARES_LANE) \
  SPARE_NETLIST=$(COMPACT_LANE_FINAL)/6_final.v SPARE_ODB=$(COMPACT_LANE_FINAL)/6_final.odb \
  SPARE_CHECKS=$(COMPACT_NETLIST_OUT)/spares-kcal_lane
COMPACT_SPARES_TOP_VARS = SPARE_LEVEL=kinglet_cal SPARE_TABLE=$(COMPACT_SPARES_TOP) \
  SPARE_NETLIST=$(COMPACT_TOP_FINAL)/6_final.v SPARE_ODB=$(COMPACT_TOP_FINAL)/6_final.odb \
  SPARE_CHECKS=$(COMPACT_NETLIST_OUT)/spares-kinglet_cal

compact-netlist-spares:
	status=0; \
	$(MAKE) --no-print-directory spares-check $(COMPACT_SPARES_LANE_VARS) || status=1; \
	$(MAKE) --no-print-directory spares-check $(COMPACT_SPARES_TOP_VARS) || status=1; \
	exit $$status

compact-netlist-spares-fault:
	status=0; \
	$(MAKE) --no-print-directory -k spares-faults $(COMPACT_SPARES_LANE_VARS) || status=1; \
	$(MAKE) --no-print-directory -k spares-faults $(COMPACT_SPARES_TOP_VARS) || status=1; \
	exit $$status

# Worst paths of both levels, and a missing parasitics file
compact-worst-paths:
	$(MAKE) --no-print-directory worst-paths CHECKS_OUT=$(COMPACT_CHECKS_OUT) WORST_LANE_VIEWS=$(COMPACT_LANE_VIEWS) \
	  WORST_RUNS="kcal_lane:$(COMPACT_LANE_RUN) kinglet_cal:$(COMPACT_TOP_RUN)"

compact-worst-paths-fault:
	$(MAKE) --no-print-directory worst-paths-fault CHECKS_OUT=$(COMPACT_CHECKS_OUT) WORST_LANE_VIEWS=$(COMPACT_LANE_VIEWS) \
	  WORST_FAULT_LEVEL=kcal_lane WORST_FAULT_RUN=$(COMPACT_LANE_RUN)

# Power and drop of the three workloads at both levels, the combined drop
# at 1.25 times each workload's power
compact-power-workloads:
	$(MAKE) --no-print-directory power-workloads $(COMPACT_POWER_VARS)

compact-power-table:
	$(MAKE) --no-print-directory power-table $(COMPACT_POWER_VARS)

compact-power-table-fault:
	$(MAKE) --no-print-directory power-table-fault $(COMPACT_POWER_VARS)

# TM2.bR on the streamed top, and on the drawn faults
compact-tm2-gds:
	@mkdir -p $(COMPACT_CHECKS_OUT)
	log=$(COMPACT_CHECKS_OUT)/tm2_gds.log; \
	klayout -b -r flow/checks/tm2_spacing_gds.py -rd gds=$(COMPACT_TOP_FINAL)/6_final.gds -rd topcell=kinglet_cal \
	  > $$log 2>&1; status=$$?; cat $$log; test $$status -eq 0

compact-tm2-gds-fault:
	$(MAKE) --no-print-directory top-tm2-gds-fault TOP_TM2_FAULT=$(COMPACT_CHECKS_OUT)/tm2_fault

# Hand-off views. The check also runs the scan and ID checks on the
# handed-off netlists, so that views of another release cannot pass.
compact-handoff:
	$(MAKE) --no-print-directory handoff $(COMPACT_HANDOFF_VARS)

compact-handoff-check: compact-handoff
	status=0; \
	$(MAKE) --no-print-directory handoff-check $(COMPACT_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory -k netlist-scan-lane netlist-scan-top netlist-bist $(COMPACT_RELEASE_VARS) \
	  NETLIST_CHECKS=$(COMPACT_OUT)/handoff/netlist_checks LANE_FINAL_NETLIST=$(COMPACT_OUT)/handoff/kcal_lane.v \
	  TOP_FINAL_NETLIST=$(COMPACT_OUT)/handoff/kinglet_cal.v LANE_NETLIST=$(COMPACT_OUT)/handoff/kcal_lane.v \
	  || status=1; \
	exit $$status

compact-handoff-fault: compact-handoff
	$(MAKE) --no-print-directory handoff-fault $(COMPACT_HANDOFF_VARS)

# Static IR map of the routed top at the power of its sign-off run
compact-ir-map:
	@mkdir -p $(COMPACT_CHECKS_OUT)/ir_map
	lane_mw=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(SIGNOFF_RUNS)/$(COMPACT_LANE_RUN)/report.json) && \
	IR_ODB=$(SIGNOFF_RUNS)/$(COMPACT_TOP_RUN)/layout/final.odb IR_POWER=$(SIGNOFF_RUNS)/$(COMPACT_TOP_RUN)/power/instances.tsv \
	  IR_LANE_MW=$$lane_mw IR_OUT=$(COMPACT_CHECKS_OUT)/ir_map \
	  openroad -no_init -threads 4 -exit flow/top/ir_routed.tcl > $(COMPACT_CHECKS_OUT)/ir_map/ir_map.log 2>&1
	grep "^IR map: V" $(COMPACT_CHECKS_OUT)/ir_map/ir_map.log

# Release 2.0 checks given release 1.1 files, each of which must fail: the
# top's floorplan check on the 1.1 top, which is larger than the 2.0 goal,
# flat timing on the 1.1 sign-off runs, whose setup and hold margins are
# under the 2.0 floors, and the power table on the 1.1 runs
COMPACT_STALE_TOP_ODB = $(TOP_ECO1_RESULTS)/6_final.odb
COMPACT_STALE_TOP_RUN = $(SIGNOFF_RUNS)/$(ECO1_RUN)
COMPACT_STALE_LANE_RUN = $(SIGNOFF_RUNS)/kcal_lane
COMPACT_STALE_POWER_LANE = $(SIGNOFF_RUNS)/power_kcal_lane
COMPACT_STALE_POWER_TOP = $(ECO1_OUT)/signoff/power_$(ECO1_RUN)
COMPACT_STALE_POWER_LOG = $(ECO1_NETLIST_OUT)/power-kinglet_cal/power.log
COMPACT_STALE_OUT = $(COMPACT_OUT)/stale_fault

compact-stale-fault-builds:
	@mkdir -p $(COMPACT_STALE_OUT)
	@for file in $(COMPACT_STALE_TOP_ODB) $(COMPACT_STALE_TOP_RUN)/report.json $(COMPACT_STALE_LANE_RUN)/report.json \
	    $(COMPACT_STALE_POWER_LANE)_idle/report.json $(COMPACT_STALE_POWER_TOP)_idle/report.json $(COMPACT_STALE_POWER_LOG); do \
	  test -f $$file || { echo "compact-stale-fault: no release 1.1 file $$file (make signoff-eco1 builds them)"; exit 1; }; \
	done
	log=$(COMPACT_STALE_OUT)/floorplan_top.log; \
	if $(COMPACT_TOP_FLOORPLAN) ODB=$(COMPACT_STALE_TOP_ODB) $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	  echo "compact-stale-fault: the floorplan check passed on the release 1.1 top"; exit 1; \
	fi; \
	grep -h "^die\|^FAIL\|^FLOORPLAN" $$log; \
	grep -q "^FAIL  die_area: [0-9]* um2, at most $(COMPACT_TOP_AREA) um2$$" $$log
	for pair in slow:slow_1p08V_125C:setup fast:fast_1p32V_m40C:hold; do \
	  corner=$${pair%%:*}; rest=$${pair#*:}; name=$${rest%%:*}; kind=$${rest#*:}; \
	  log=$(COMPACT_STALE_OUT)/flat_func_$$corner.log; \
	  if MODE=func CORNER=$$corner FLAT_SETUP_FLOOR=$(COMPACT_SETUP_FLOOR) FLAT_HOLD_FLOOR=$(COMPACT_HOLD_FLOOR) \
	      TOP_NETLIST=$(COMPACT_STALE_TOP_RUN)/layout/final.v TOP_SPEF=$(COMPACT_STALE_TOP_RUN)/parasitics/$$name.spef \
	      LANE_NETLIST=$(COMPACT_STALE_LANE_RUN)/layout/final.v LANE_SPEF=$(COMPACT_STALE_LANE_RUN)/parasitics/$$name.spef \
	      sta -no_init -exit flow/checks/flat_timing.tcl > $$log 2>&1; then \
	    echo "compact-stale-fault: flat timing passed the floors on the release 1.1 runs at the $$corner corner"; exit 1; \
	  fi; \
	  grep -h "^flat \|^FAIL\|^FLAT" $$log; \
	  grep -q "^FAIL $$kind " $$log && grep -q "^FLAT TIMING FAIL func $$corner$$" $$log || exit 1; \
	done
	log=$(COMPACT_STALE_OUT)/power_table.log; \
	if python3 flow/checks/power_table.py --lane-runs $(COMPACT_STALE_POWER_LANE) --top-runs $(COMPACT_STALE_POWER_TOP) \
	    --lane-name $(COMPACT_LANE_RUN) --top-name $(COMPACT_TOP_RUN) \
	    --lane-database $(COMPACT_LANE_FINAL)/6_final.odb --top-database $(COMPACT_TOP_FINAL)/6_final.odb \
	    --netlist-power $(COMPACT_STALE_POWER_LOG) --out $(COMPACT_STALE_OUT)/power_workloads.txt > $$log 2>&1; then \
	  echo "compact-stale-fault: the power table passed on the release 1.1 runs"; exit 1; \
	fi; \
	grep -h "^FAIL\|^POWER TABLE" $$log; \
	grep -q "^FAIL $(COMPACT_LANE_RUN) workload: run on .*, not $(COMPACT_LANE_FINAL)/6_final.odb$$" $$log && \
	grep -q "^FAIL $(COMPACT_TOP_RUN) workload: run on .*, not $(COMPACT_TOP_FINAL)/6_final.odb$$" $$log

# The 2.0 hand-off check handed release 1.1's sign-off configuration, whose
# north taps lie 234.36 um above the compact die, must fail on the taps. It
# needs no 1.1 build, so it runs in a clean checkout of release 2.0; the
# target above covers the 1.1 layouts where a folder holds them.
compact-stale-fault: compact-handoff
	@mkdir -p $(COMPACT_STALE_OUT)
	$(MAKE) --no-print-directory compact-stale-views $(COMPACT_HANDOFF_VARS) HANDOFF_TOP_CONFIG=$(ECO1_CONFIG)

compact-stale-views:
	log=$(COMPACT_STALE_OUT)/views_eco1_config.log; \
	$(HANDOFF_CHECK) --views $(HANDOFF) --work $(COMPACT_STALE_OUT)/views > $$log 2>&1; \
	status=$$?; grep -v "^ok  " $$log; test $$status -eq 1 || { echo "compact-stale-fault: the views passed with $(HANDOFF_TOP_CONFIG)"; exit 1; }; \
	grep -q "^FAIL taps VDD: " $$log && grep -q "^FAIL taps VSS: " $$log && grep -q "^VIEWS FAIL" $$log

# Every check of the compact build, with the register port's reset race of
# release 2.1 and its fault case. The workloads come last, because their
# table reads the netlist power check.
COMPACT_CHECK_TARGETS := compact-floorplan-lane compact-floorplan-top compact-floorplan-fault \
  compact-flat-timing compact-flat-timing-cts compact-clock-tree compact-clock-tree-fault \
  compact-netlist-checks compact-netlist-faults compact-worst-paths compact-worst-paths-fault \
  compact-tm2-gds compact-tm2-gds-fault compact-handoff-check compact-handoff-fault compact-ir-map compact-stale-fault \
  regport-skew regport-skew-fault

compact-checks:
	status=0; \
	$(MAKE) --no-print-directory -k $(COMPACT_CHECK_TARGETS) || status=1; \
	$(MAKE) --no-print-directory -k compact-power-workloads || status=1; \
	$(MAKE) --no-print-directory -k compact-power-table-fault || status=1; \
	if [ $$status -ne 0 ]; then echo "compact-checks: FAIL"; else echo "compact-checks: PASS"; fi; \
	exit $$status
