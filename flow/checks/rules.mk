# Worst paths and workload power

.PHONY: worst-paths worst-paths-fault power-workloads power-table power-table-fault

CHECKS_OUT := $(BUILD)/checks
SIGNOFF_RUNS := $(BUILD)/signoff
# Lane views as the top's sign-off configuration reads them by default
WORST_LANE_VIEWS ?= build/kcal_lane/views
WORST_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
WORST_PATHS := openroad -no_splash -no_init -threads 1 -exit flow/checks/worst_paths.tcl

# Five worst setup paths at the slow corner and hold paths at the fast corner,
# one mode and corner a session, on each level's sign-off netlist and
# parasitics. Each section goes to its own file, and the level's table joins
# them once all six are there.
worst-paths:
	@mkdir -p $(CHECKS_OUT)/worst_paths
	status=0; \
	for level in kcal_lane kinglet_cal; do \
	  table=$(CHECKS_OUT)/worst_paths_$$level.txt; \
	  rm -f $$table; \
	  for mode in func shift mbist; do \
	    for pair in $(WORST_CORNERS); do \
	      corner=$${pair%%:*}; name=$${pair#*:}; \
	      part=$(CHECKS_OUT)/worst_paths/$${level}_$${mode}_$$corner; \
	      rm -f $$part.txt; \
	      LEVEL=$$level MODE=$$mode CORNER=$$corner LANE_VIEWS=$(WORST_LANE_VIEWS) \
	        NETLIST=$(SIGNOFF_RUNS)/$$level/layout/final.v SPEF=$(SIGNOFF_RUNS)/$$level/parasitics/$$name.spef \
	        REPORT=$(SIGNOFF_RUNS)/$$level/report.json OUT=$$part.txt \
	        $(WORST_PATHS) > $$part.log 2>&1 || status=1; \
	      grep -h "^FAIL\|^WORST PATHS" $$part.log || status=1; \
	      if [ -f $$part.txt ]; then cat $$part.txt >> $$table; echo >> $$table; else status=1; fi; \
	    done; \
	    awk -v level=$$level -v mode=$$mode '$$1 == "summary" { \
	        rest = $$0; sub(/^([^ ]+ ){7}/, "", rest); \
	        line = line sep sprintf("%s %+.3f ns (sign-off %+.3f, %.2f ps apart) %s", $$4, $$5, $$6, $$7, rest); sep = "; " } \
	      END { if (line == "") { print level " " mode ": no summary"; exit 1 } print level " " mode ": " line }' \
	      $(CHECKS_OUT)/worst_paths/$${level}_$${mode}_slow.log $(CHECKS_OUT)/worst_paths/$${level}_$${mode}_fast.log || status=1; \
	  done; \
	  sections=$$(grep -c "^== " $$table 2>/dev/null); \
	  if [ "$$sections" != 6 ]; then echo "FAIL $$table has $${sections:-no} of 6 sections"; status=1; fi; \
	done; \
	exit $$status

# The same session on a missing parasitics file, which must fail
worst-paths-fault:
	@mkdir -p $(CHECKS_OUT)/worst_paths
	log=$(CHECKS_OUT)/worst_paths/fault.log; \
	if LEVEL=kcal_lane MODE=func CORNER=slow NETLIST=$(SIGNOFF_RUNS)/kcal_lane/layout/final.v \
	    SPEF=$(CHECKS_OUT)/worst_paths/missing.spef REPORT=$(SIGNOFF_RUNS)/kcal_lane/report.json \
	    OUT=$(CHECKS_OUT)/worst_paths/fault.txt $(WORST_PATHS) > $$log 2>&1; then \
	  echo "worst-paths-fault: a missing SPEF passed"; exit 1; \
	fi; \
	grep -h "^FAIL\|^WORST PATHS" $$log; \
	grep -q "^FAIL cannot read $(CHECKS_OUT)/worst_paths/missing.spef" $$log

# Power and static drop of the three workloads at both levels, each a bench
# run and its seed. The one-lane run takes seed 1, which loads lane 0, the
# instance that the lane's power runs measure; the top names it by its
# plusargs, since its own one-lane bench run has seed 3. Sign-off takes a
# lane's power only from a passing lane run, so every top run counts each
# lane at the full-load power of the lane's sign-off run, and the top's idle
# and one-lane drops are upper bounds. The table composes the whole block
# from the top's own cells and the lane runs of each workload.
POWER_WORKLOADS := workload:1 idle:2 one_lane:1
POWER_JOBS ?= 4
NETLIST_POWER_LOG ?= $(BUILD)/netlist_checks/power-kinglet_cal/power.log

power-workloads:
	@mkdir -p $(CHECKS_OUT)/power
	set -o pipefail; status=0; \
	for level in kcal_lane kinglet_cal; do \
	  for pair in $(POWER_WORKLOADS); do \
	    workload=$${pair%%:*}; seed=$${pair#*:}; \
	    echo "power-workloads: $$level, $$workload, seed $$seed"; \
	    signoff run signoff/$$level.toml --only power,ir -D workload=$$workload -D seed=$$seed \
	      --out $(SIGNOFF_RUNS)/power_$${level}_$$workload -j $(POWER_JOBS) \
	      | tee $(CHECKS_OUT)/power/$${level}_$$workload.log || status=1; \
	  done; \
	done; \
	$(MAKE) power-table || status=1; \
	exit $$status

power-table:
	@mkdir -p $(CHECKS_OUT)
	python3 flow/checks/power_table.py --signoff $(SIGNOFF_RUNS) --netlist-power $(NETLIST_POWER_LOG) \
	  --out $(CHECKS_OUT)/power_workloads.txt

# The table on a copy of the reports with the idle lane's macro power taken
# out, which must fail on that figure
power-table-fault:
	@mkdir -p $(CHECKS_OUT)/power_fault
	for level in kcal_lane kinglet_cal; do \
	  for pair in $(POWER_WORKLOADS); do \
	    run=power_$${level}_$${pair%%:*}; mkdir -p $(CHECKS_OUT)/power_fault/$$run; \
	    cp $(SIGNOFF_RUNS)/$$run/report.json $(CHECKS_OUT)/power_fault/$$run/; \
	  done; \
	done
	python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	  del report["figures"]["macro_power_mw"]; json.dump(report, open(path, "w"))' \
	  $(CHECKS_OUT)/power_fault/power_kcal_lane_idle/report.json
	log=$(CHECKS_OUT)/power_fault/power_table.log; \
	if python3 flow/checks/power_table.py --signoff $(CHECKS_OUT)/power_fault --netlist-power $(NETLIST_POWER_LOG) \
	    --out $(CHECKS_OUT)/power_fault/power_workloads.txt > $$log 2>&1; then \
	  echo "power-table-fault: a missing figure passed"; exit 1; \
	fi; \
	grep -h "^FAIL\|^POWER TABLE" $$log; \
	grep -q "^FAIL .*power_kcal_lane_idle/report.json: no figure macro_power_mw" $$log
