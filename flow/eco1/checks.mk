# Own checks of release 1.1

# Release 1.1 files: the ECO's results, its sign-off run (a folder below
# SIGNOFF_RUNS) and configuration, and the patched sources
ECO1_RESULTS := build/kinglet_cal/results/ihp-sg13g2/kinglet_cal/eco1
ECO1_RUN := kinglet_cal-eco1
ECO1_CONFIG := signoff/kinglet_cal_eco1.toml
ECO1_SOURCE := build/eco1/src
ECO1_OUT := build/eco1
ECO1_CHECKS_OUT = $(ECO1_OUT)/checks
ECO1_NETLIST_OUT = $(ECO1_OUT)/netlist_checks

# Release 1.0 sign-off run, the before side of the path comparison
ECO1_BEFORE_RUN := kinglet_cal

# ID of release 1.1, and the top chain that the ECO's new flops join at its
# end (16 counter bits, pending[0] and burst_sent)
ECO1_ID := 4b434c02
ECO1_SCAN_CHAIN := 13
ECO1_SCAN_ADDED := 18
ECO1_SCAN_LENGTHS = $(shell echo $(TOP_SCAN_LENGTHS) | \
  awk -v chain=$(ECO1_SCAN_CHAIN) -v added=$(ECO1_SCAN_ADDED) '{ $$(chain + 1) += added; print }')

# Ready paths from the stream port and read multiplexer paths into the
# register read data
ECO1_PATH_GROUPS := ready:from:m_axis_tready rdata:to:u_control.core_rdata*/D

# The lanes are those of release 1.0, so each check takes the lane's own
# files by its defaults
ECO1_RELEASE_VARS = NETLIST_PACKAGE=$(ECO1_SOURCE)/rtl/kcal_pkg.sv TOP_SCAN_LENGTHS="$(ECO1_SCAN_LENGTHS)" \
  TOP_ID=$(ECO1_ID)
ECO1_NETLIST_VARS = $(ECO1_RELEASE_VARS) NETLIST_CHECKS=$(ECO1_NETLIST_OUT) \
  TOP_FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v TOP_SPEF=$(ECO1_RESULTS)/6_final.spef
ECO1_HANDOFF_VARS = HANDOFF=$(ECO1_OUT)/handoff HANDOFF_TOP_ODB=$(ECO1_RESULTS)/6_final.odb \
  HANDOFF_TOP_GDS=$(ECO1_RESULTS)/6_final.gds HANDOFF_TOP_SIGNOFF=$(SIGNOFF_RUNS)/$(ECO1_RUN) \
  HANDOFF_TOP_CONFIG=$(ECO1_CONFIG)
ECO1_POWER_VARS = CHECKS_OUT=$(ECO1_CHECKS_OUT) POWER_LEVELS=kinglet_cal POWER_CONFIG_kinglet_cal=$(ECO1_CONFIG) \
  POWER_TOP_RUNS=$(ECO1_OUT)/signoff/power_$(ECO1_RUN) POWER_TOP_NAME=$(ECO1_RUN) \
  POWER_TOP_DATABASE=$(ECO1_RESULTS)/6_final.odb NETLIST_POWER_LOG=$(ECO1_NETLIST_OUT)/power-kinglet_cal/power.log

.PHONY: eco1-checks eco1-flat-timing eco1-clock-tree eco1-clock-tree-fault
.PHONY: eco1-netlist-checks eco1-netlist-faults
.PHONY: eco1-worst-paths eco1-worst-paths-1.1 eco1-worst-paths-1.0 eco1-worst-paths-fault
.PHONY: eco1-power-workloads eco1-power-table eco1-power-table-fault eco1-tm2-gds eco1-tm2-gds-fault
.PHONY: eco1-handoff eco1-handoff-check eco1-handoff-fault eco1-ir-map eco1-stale-fault

# Flat timing and clock tree with the four lanes
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS_OUT=$(ECO1_CHECKS_OUT) FLAT_TOP_RUN=$(SIGNOFF_RUNS)/$(ECO1_RUN)

eco1-clock-tree:
	$(MAKE) --no-print-directory clock-tree CHECKS_OUT=$(ECO1_CHECKS_OUT) FLAT_TOP_RUN=$(SIGNOFF_RUNS)/$(ECO1_RUN)

eco1-clock-tree-fault:
	$(MAKE) --no-print-directory clock-tree-fault CHECKS_OUT=$(ECO1_CHECKS_OUT) FLAT_TOP_RUN=$(SIGNOFF_RUNS)/$(ECO1_RUN)

# Netlist checks of the top, the lanes linked below it. The lane's own
# checks read only lane files and stand as they are.
eco1-netlist-checks:
	@case "$(ECO1_SCAN_CHAIN)" in 12|13) ;; \
	  *) echo "eco1: chain $(ECO1_SCAN_CHAIN) is not a clk chain of the top"; exit 1;; esac
	@echo "eco1: ID $(ECO1_ID), chain lengths $(ECO1_SCAN_LENGTHS)"
	$(MAKE) --no-print-directory netlist-fourstate-top netlist-scan-top netlist-bist netlist-gating-top \
	  netlist-select netlist-power $(ECO1_NETLIST_VARS)

eco1-netlist-faults:
	$(MAKE) --no-print-directory netlist-fourstate-fault-top netlist-bist-fault netlist-select-fault netlist-power-fault \
	  $(ECO1_NETLIST_VARS)

# Worst paths of the top, with the ready and read multiplexer groups on
# both releases and a table of the two
eco1-worst-paths: eco1-worst-paths-1.1 eco1-worst-paths-1.0
	tclsh flow/checks/worst_paths_compare.tcl \
	  "release 1.0" $(ECO1_CHECKS_OUT)/release_1_0/worst_paths/$(ECO1_BEFORE_RUN) \
	  "release 1.1" $(ECO1_CHECKS_OUT)/worst_paths/$(ECO1_RUN) \
	  "$(foreach group,$(ECO1_PATH_GROUPS),$(firstword $(subst :, ,$(group))))" \
	  $(ECO1_CHECKS_OUT)/worst_paths_before_after.txt

eco1-worst-paths-1.1:
	$(MAKE) --no-print-directory worst-paths CHECKS_OUT=$(ECO1_CHECKS_OUT) WORST_RUNS=kinglet_cal:$(ECO1_RUN) \
	  WORST_GROUPS="$(ECO1_PATH_GROUPS)"

eco1-worst-paths-1.0:
	$(MAKE) --no-print-directory worst-paths CHECKS_OUT=$(ECO1_CHECKS_OUT)/release_1_0 \
	  WORST_RUNS=kinglet_cal:$(ECO1_BEFORE_RUN) WORST_GROUPS="$(ECO1_PATH_GROUPS)"

eco1-worst-paths-fault:
	$(MAKE) --no-print-directory worst-paths-fault CHECKS_OUT=$(ECO1_CHECKS_OUT) WORST_FAULT_LEVEL=kinglet_cal \
	  WORST_FAULT_RUN=$(ECO1_RUN)

# Power and drop of the three workloads on the top, the lanes from their
# release 1.0 runs
eco1-power-workloads:
	$(MAKE) --no-print-directory power-workloads $(ECO1_POWER_VARS)

eco1-power-table:
	$(MAKE) --no-print-directory power-table $(ECO1_POWER_VARS)

eco1-power-table-fault:
	$(MAKE) --no-print-directory power-table-fault $(ECO1_POWER_VARS) POWER_FAULT_RUN=power_$(ECO1_RUN)_idle

# TM2.bR on the stream
eco1-tm2-gds:
	@mkdir -p $(ECO1_CHECKS_OUT)
	set -o pipefail; $(MAKE) --no-print-directory top-tm2-gds TOP_TM2_GDS=$(ECO1_RESULTS)/6_final.gds \
	  | tee $(ECO1_CHECKS_OUT)/tm2_gds.log

eco1-tm2-gds-fault:
	$(MAKE) --no-print-directory top-tm2-gds-fault TOP_TM2_FAULT=$(ECO1_CHECKS_OUT)/tm2_fault

# Hand-off views. The check also runs the scan and ID checks on the handed-off
# netlists, so that views of another release cannot pass.
eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARS)

eco1-handoff-check: eco1-handoff
	status=0; \
	$(MAKE) --no-print-directory handoff-check $(ECO1_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory -k netlist-scan-top netlist-bist $(ECO1_RELEASE_VARS) \
	  NETLIST_CHECKS=$(ECO1_OUT)/handoff/netlist_checks TOP_FINAL_NETLIST=$(ECO1_OUT)/handoff/kinglet_cal.v \
	  LANE_NETLIST=$(ECO1_OUT)/handoff/kcal_lane.v || status=1; \
	exit $$status

eco1-handoff-fault: eco1-handoff
	$(MAKE) --no-print-directory handoff-fault $(ECO1_HANDOFF_VARS)

# Static IR map of the routed top at the power of its sign-off run
eco1-ir-map:
	@mkdir -p $(ECO1_CHECKS_OUT)/ir_map
	lane_mw=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(SIGNOFF_RUNS)/kcal_lane/report.json) && \
	IR_ODB=$(SIGNOFF_RUNS)/$(ECO1_RUN)/layout/final.odb IR_POWER=$(SIGNOFF_RUNS)/$(ECO1_RUN)/power/instances.tsv \
	  IR_LANE_MW=$$lane_mw IR_OUT=$(ECO1_CHECKS_OUT)/ir_map \
	  openroad -no_init -threads 4 -exit flow/top/ir_routed.tcl > $(ECO1_CHECKS_OUT)/ir_map/ir_map.log 2>&1
	grep "^IR map: V" $(ECO1_CHECKS_OUT)/ir_map/ir_map.log

# Release 1.1 checks given release 1.0 files, each of which must fail: the
# scan check on the 1.0 netlist, whose chain is 18 flops short, the ID read
# on the same netlist, and the power table on the 1.0 top runs
ECO1_STALE_NETLIST = $(TOP_ECO_RESULTS)/6_final.v
ECO1_STALE_ID = $(TOP_ID)
ECO1_STALE_POWER_RUNS = $(SIGNOFF_RUNS)/power_kinglet_cal
ECO1_STALE_POWER_LOG = $(NETLIST_CHECKS)/power-kinglet_cal/power.log
ECO1_STALE_OUT = $(ECO1_OUT)/stale_fault
ECO1_STALE_LENGTH = $(word $(shell expr $(ECO1_SCAN_CHAIN) + 1),$(ECO1_SCAN_LENGTHS))

eco1-stale-fault:
	@mkdir -p $(ECO1_STALE_OUT)
	$(NETLIST_CHECK) scan kinglet_cal -netlist $(ECO1_STALE_NETLIST) -lane-netlist $(LANE_FINAL_NETLIST) \
	  -chain-lengths "$(ECO1_SCAN_LENGTHS)" -package $(ECO1_SOURCE)/rtl/kcal_pkg.sv -expect fail \
	  -out $(ECO1_STALE_OUT)/scan
	grep "^chain: FAIL chain $(ECO1_SCAN_CHAIN) has [0-9]* flops, $(ECO1_STALE_LENGTH) expected$$" \
	  $(ECO1_STALE_OUT)/scan/trace.log
	$(NETLIST_CHECK) bist kinglet_cal -netlist $(ECO1_STALE_NETLIST) -lane-netlist $(LANE_FINAL_NETLIST) \
	  -plusargs "+expect_id=$(ECO1_ID)" -package $(ECO1_SOURCE)/rtl/kcal_pkg.sv -expect fail \
	  -out $(ECO1_STALE_OUT)/id
	grep "^bist: FAIL, ID register reads $(ECO1_STALE_ID), expected $(ECO1_ID)$$" $(ECO1_STALE_OUT)/id/simulation.log
	log=$(ECO1_STALE_OUT)/power_table.log; \
	if python3 flow/checks/power_table.py --lane-runs $(POWER_LANE_RUNS) --top-runs $(ECO1_STALE_POWER_RUNS) \
	    --top-name $(ECO1_RUN) --top-database $(ECO1_RESULTS)/6_final.odb \
	    --netlist-power $(ECO1_STALE_POWER_LOG) --out $(ECO1_STALE_OUT)/power_workloads.txt > $$log 2>&1; then \
	  echo "eco1-stale-fault: the power table passed on the release 1.0 runs"; exit 1; \
	fi; \
	grep -h "^FAIL\|^POWER TABLE" $$log; \
	grep -q "^FAIL $(ECO1_RUN) workload: run on .*, not $(ECO1_RESULTS)/6_final.odb$$" $$log

# Every check of release 1.1. The workloads come last, because their table
# reads the netlist power check.
ECO1_CHECK_TARGETS := eco1-flat-timing eco1-clock-tree eco1-clock-tree-fault eco1-netlist-checks eco1-netlist-faults \
  eco1-worst-paths eco1-worst-paths-fault eco1-tm2-gds eco1-tm2-gds-fault eco1-handoff-check eco1-handoff-fault \
  eco1-ir-map eco1-stale-fault

eco1-checks:
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECK_TARGETS) || status=1; \
	$(MAKE) --no-print-directory -k eco1-power-workloads || status=1; \
	$(MAKE) --no-print-directory -k eco1-power-table-fault || status=1; \
	if [ $$status -ne 0 ]; then echo "eco1-checks: FAIL"; else echo "eco1-checks: PASS"; fi; \
	exit $$status
