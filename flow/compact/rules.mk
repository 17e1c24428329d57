# Releases 2.0 and 2.1: the compact outline

# Work folders of the compact outline. Each level builds with the targets of release
# 1.0 in a make of its own, on its own configuration and in its own folder,
# so that no 2.0 file reaches a 1.0 or 1.1 build.
COMPACT_LANE_WORK := build/kcal_lane_compact
COMPACT_TOP_WORK := build/kinglet_cal_compact
COMPACT_LANE_RESULTS := $(COMPACT_LANE_WORK)/results/ihp-sg13g2/kcal_lane
COMPACT_TOP_RESULTS := $(COMPACT_TOP_WORK)/results/ihp-sg13g2/kinglet_cal
COMPACT_SPARES := flow/spares/spares.tcl

# Sources of the compact top: release 1.1's patched copy with the patches in
# eco/2.1 (release 2.1, register-port answer) on top
COMPACT_SRC := build/compact/src
COMPACT_STAMPS := build/compact/stamps
COMPACT_PATCHES := $(sort $(wildcard eco/2.1/*.patch))
COMPACT_SOURCE_INPUTS = $(COMPACT_PATCHES) $(ECO1_SOURCE_INPUTS)
COMPACT_RTL = $(subst rtl/,$(COMPACT_SRC)/rtl/,$(TOP_RTL_FILES))

$(COMPACT_STAMPS)/source.digest:
	@mkdir -p $(@D)
	sha256sum $(COMPACT_SOURCE_INPUTS) > $@

$(COMPACT_STAMPS)/source.done: $(COMPACT_STAMPS)/source.digest $(ECO1_STAMPS)/source.done
	rm -rf $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/model
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|model)/#"$(COMPACT_SRC)/\1/#' design.json > $(COMPACT_SRC)/design.json
	@touch $@

.PHONY: compact-source
compact-source: $(COMPACT_STAMPS)/source.done
$(call digest_refresh,$(COMPACT_STAMPS)/source.digest,$(COMPACT_SOURCE_INPUTS))

COMPACT_LANE_VARS = LANE_WORK=$(COMPACT_LANE_WORK) LANE_CONFIG=flow/lane/compact.mk \
  LANE_EXTRA_PLACE_INPUTS=$(COMPACT_SPARES)
COMPACT_TOP_VARS = TOP_WORK=$(COMPACT_TOP_WORK) TOP_CONFIG=flow/top/compact.mk \
  TOP_LANE_VIEWS=$(COMPACT_LANE_WORK)/views TOP_EXTRA_SYNTH_INPUTS="$(COMPACT_RTL)" \
  TOP_EXTRA_PLACE_INPUTS=$(COMPACT_SPARES) TOP_EXTRA_CTS_INPUTS="flow/top/cts_post_compact.tcl flow/top/hold_branch.tcl" \
  TOP_ECO_CONFIG=flow/top/compact_eco.mk TOP_EXTRA_ECO_INPUTS=flow/top/compact_eco.mk

# Lane and top stages of the compact outline, such as compact-lane-place or
# compact-top-eco
.PHONY: compact-lane-% compact-top-% compact-lane-design
compact-lane-%:
	$(MAKE) --no-print-directory $(COMPACT_LANE_VARS) lane-$*

compact-top-%: compact-source
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) top-$*

# Stamps of the compact stages, for targets that follow them. Each asks the
# level's own make, which reruns nothing that is up to date.
ifneq ($(LANE_WORK),$(COMPACT_LANE_WORK))
$(COMPACT_LANE_WORK)/stamps/%.done: FORCE
	$(MAKE) --no-print-directory $(COMPACT_LANE_VARS) lane-$*
endif
ifneq ($(TOP_WORK),$(COMPACT_TOP_WORK))
$(COMPACT_TOP_WORK)/stamps/%.done: FORCE | compact-source
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) top-$*
endif

# Lane design description on the patched copy of the sources
COMPACT_LANE_DESIGN := build/compact/src/kcal_lane.json
$(COMPACT_LANE_DESIGN): $(ECO1_STAMPS)/source.done designs/kcal_lane.json
	@mkdir -p $(@D)
	sed -E 's#"(rtl|tb|model)/#"$(ECO1_SRC)/\1/#' designs/kcal_lane.json > $@

compact-lane-design: $(COMPACT_LANE_DESIGN)

# Bench, mutants and coverage of the compact top's sources, and the early
# sign-off of both compact levels: the lane on its placed database, the top
# on a stand-in netlist of its sources with the lane as a black box where
# the lane's views are not built (as in CI)
COMPACT_SIGNOFF_ONLY = signoff run signoff/kinglet_cal_compact.toml -j $(SIGNOFF_JOBS) --only
COMPACT_STAND_IN = build/compact/synth/kinglet_cal.v
.PHONY: compact-bench compact-mutants compact-coverage compact-early-lane compact-early-top compact-stand-in
compact-bench: compact-source
	$(COMPACT_SIGNOFF_ONLY) lock,design,bench --out $(BUILD)/signoff/compact_bench

compact-mutants: compact-source
	$(COMPACT_SIGNOFF_ONLY) mutants --out $(BUILD)/signoff/compact_mutants

compact-coverage: compact-source
	$(COMPACT_SIGNOFF_ONLY) coverage --out $(BUILD)/signoff/compact_coverage

compact-early-lane: $(COMPACT_LANE_DESIGN) $(COMPACT_LANE_WORK)/stamps/place.done
	signoff run signoff/kcal_lane_compact.toml --early $(COMPACT_LANE_RESULTS)/base/3_place.odb \
	  --out $(BUILD)/signoff/early_kcal_lane_compact -j $(SIGNOFF_JOBS)

$(COMPACT_STAND_IN): $(COMPACT_STAMPS)/source.done tests/netlist/synth.tcl
	@mkdir -p $(@D)
	TMPDIR=/tmp CHECK_DESIGN=kinglet_cal CHECK_DESCRIPTION=$(COMPACT_SRC)/design.json CHECK_OUTPUT=$@ \
	  yosys -q -l $(@D)/kinglet_cal.log -c tests/netlist/synth.tcl

compact-stand-in: $(COMPACT_STAND_IN)

compact-early-top: $(COMPACT_STAND_IN)
	signoff run signoff/kinglet_cal_compact.toml --early $(COMPACT_STAND_IN) -D lane_views=$(COMPACT_LANE_WORK)/views \
	  --out $(BUILD)/signoff/early_kinglet_cal_compact -j $(SIGNOFF_JOBS)

# Sign-off of both compact levels
.PHONY: signoff-lane-compact signoff-top-compact signoff-compact
signoff-lane-compact: $(COMPACT_LANE_DESIGN)
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/kcal_lane_compact.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kcal_lane-compact \
	  -j $(SIGNOFF_LANE_JOBS) > $(BUILD)/signoff/kcal_lane-compact.log 2>&1 || true
	tail -n 1 $(BUILD)/signoff/kcal_lane-compact.log

signoff-top-compact: compact-source
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/kinglet_cal_compact.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kinglet_cal-compact \
	  -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/kinglet_cal-compact.log 2>&1 || true
	tail -n 1 $(BUILD)/signoff/kinglet_cal-compact.log

# Release 2.1 from a clean checkout: the compact lane, its views and its
# sign-off beside the compact top, the top's sign-off, then every own check
# of the compact build. It passes only on SIGNOFF PASS of both levels.
signoff-compact:
	$(MAKE) compact-lane-eco compact-lane-views compact-source compact-lane-design
	$(MAKE) -j2 signoff-lane-compact compact-top-eco
	$(MAKE) signoff-top-compact
	$(MAKE) -k compact-checks
	tail -n 1 $(BUILD)/signoff/kcal_lane-compact.log | grep -q "^SIGNOFF PASS"
	tail -n 1 $(BUILD)/signoff/kinglet_cal-compact.log | grep -q "^SIGNOFF PASS"

# Pictures of the compact lane: placement by unit, and the global-route
# usage of each gcell (west half above, east half below)
COMPACT_LANE_ORFS = $(subst DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK),DESIGN_CONFIG=flow/lane/compact.mk WORK_HOME=$(COMPACT_LANE_WORK),$(LANE_ORFS))

runs/kcal_lane_compact_place.png: $(COMPACT_LANE_WORK)/stamps/place.done flow/lane/image.py
	$(COMPACT_LANE_ORFS) 3_place.odb.def
	klayout -b -r flow/lane/image.py -rd def_file=$(COMPACT_LANE_RESULTS)/base/3_place.odb.def \
	  -rd lefs="$(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEFS)" \
	  -rd layer_map=$(LANE_PLATFORM)/sg13g2.map -rd lyp=$(LANE_PLATFORM)/sg13g2.lyp -rd out=$@

runs/kcal_lane_compact_congestion.png: $(COMPACT_LANE_WORK)/stamps/grt.done flow/top/picture.tcl flow/top/picture.py
	$(COMPACT_LANE_ORFS) run RUN_SCRIPT=flow/top/picture.tcl RUN_LOG_NAME_STEM=picture_congestion \
	  TOP_PICTURE=congestion TOP_PICTURE_STAGE=5_1_grt TOP_PICTURE_DATA=$(COMPACT_LANE_WORK)/picture_congestion.txt
	python3 flow/top/picture.py $(COMPACT_LANE_WORK)/picture_congestion.txt $@ 1200

.PHONY: compact-lane-pictures
compact-lane-pictures: runs/kcal_lane_compact_place.png runs/kcal_lane_compact_congestion.png

# Static drop of the first placed floorplan at release 1.1's power
# (170.4 mW): the top's cells at the activity of release 1.1's full-load
# run, and the rest shared by the four lanes
COMPACT_IR_LANE_MW ?= 39.44
COMPACT_IR_VCD ?= $(ECO1_WORK)/netlist_checks/power-kinglet_cal/full.vcd
.PHONY: compact-top-ir
compact-top-ir:
	$(MAKE) --no-print-directory $(COMPACT_TOP_VARS) top-ir TOP_IR_LANE_MW=$(COMPACT_IR_LANE_MW) TOP_IR_VCD=$(COMPACT_IR_VCD)

# Pictures of the compact top: placement by unit and the global-route usage
# of the placed top (spine west and east halves), and of both routed levels
COMPACT_TOP_ORFS = $(subst DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK),DESIGN_CONFIG=flow/top/compact.mk WORK_HOME=$(COMPACT_TOP_WORK),$(TOP_ORFS)) \
  LANE_VIEWS=$(COMPACT_LANE_WORK)/views

runs/kinglet_cal_compact_place.png: $(COMPACT_TOP_WORK)/stamps/place.done flow/top/picture.tcl flow/top/picture.py
	$(COMPACT_TOP_ORFS) run RUN_SCRIPT=flow/top/picture.tcl RUN_LOG_NAME_STEM=picture_place \
	  TOP_PICTURE=place TOP_PICTURE_STAGE=3_place TOP_PICTURE_DATA=$(COMPACT_TOP_WORK)/picture_place.txt
	python3 flow/top/picture.py $(COMPACT_TOP_WORK)/picture_place.txt $@ 1200

runs/kinglet_cal_compact_congestion.png: $(COMPACT_TOP_WORK)/stamps/place.done flow/top/congestion.tcl flow/top/picture.tcl flow/top/picture.py
	$(COMPACT_TOP_ORFS) run RUN_SCRIPT=flow/top/congestion.tcl RUN_LOG_NAME_STEM=congestion TOP_CONGESTION_STAGE=3_place
	$(COMPACT_TOP_ORFS) run RUN_SCRIPT=flow/top/picture.tcl RUN_LOG_NAME_STEM=picture_congestion \
	  TOP_PICTURE=congestion TOP_PICTURE_STAGE=congestion TOP_PICTURE_DATA=$(COMPACT_TOP_WORK)/picture_congestion.txt
	python3 flow/top/picture.py $(COMPACT_TOP_WORK)/picture_congestion.txt $@ 1200

runs/kinglet_cal_compact_route.png: $(COMPACT_TOP_WORK)/stamps/eco.done flow/top/image.py
	klayout -b -r flow/top/image.py -rd gds=$(COMPACT_TOP_RESULTS)/eco/6_final.gds -rd lyp=$(TOP_PLATFORM)/sg13g2.lyp \
	  -rd width=1000 -rd out=$@

runs/kcal_lane_compact_route.png: $(COMPACT_LANE_WORK)/stamps/eco.done flow/lane/image.py
	klayout -b -r flow/lane/image.py -rd def_file=$(COMPACT_LANE_RESULTS)/eco/6_final.def \
	  -rd lefs="$(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEFS)" \
	  -rd layer_map=$(LANE_PLATFORM)/sg13g2.map -rd lyp=$(LANE_PLATFORM)/sg13g2.lyp -rd width=960 -rd out=$@

.PHONY: compact-pictures
compact-pictures: runs/kcal_lane_compact_place.png runs/kcal_lane_compact_congestion.png \
  runs/kinglet_cal_compact_place.png runs/kinglet_cal_compact_congestion.png \
  runs/kinglet_cal_compact_route.png runs/kcal_lane_compact_route.png
