# Kinglet-CAL hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist

# Signed-off databases and layouts, their sign-off runs, the configuration
# that gives the supply taps, and the lane views that the top was built on
HANDOFF_LANE_ODB = $(LANE_ECO_RESULTS)/6_final.odb
HANDOFF_TOP_ODB = $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_LANE_GDS = $(LANE_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_GDS = $(TOP_ECO_RESULTS)/6_final.gds
HANDOFF_LANE_SIGNOFF = $(BUILD)/signoff/kcal_lane
HANDOFF_TOP_SIGNOFF = $(BUILD)/signoff/kinglet_cal
HANDOFF_TOP_CONFIG = signoff/kinglet_cal.toml
HANDOFF_LANE_VIEWS = $(TOP_LANE_VIEWS)

HANDOFF_VIEWS = $(HANDOFF)/kcal_lane.gds $(HANDOFF)/kinglet_cal.gds \
  $(HANDOFF)/kcal_lane.v $(HANDOFF)/kcal_lane.pg.v $(HANDOFF)/kinglet_cal.v $(HANDOFF)/kinglet_cal.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kcal_lane_$(corner).spef $(HANDOFF)/kinglet_cal_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kinglet_cal_$(mode)_$(corner).sdc)) \
  $(HANDOFF)/kcal_lane.lef $(HANDOFF)/kinglet_cal.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kcal_lane_$(corner).lib $(HANDOFF)/kinglet_cal_$(corner).lib)

.PHONY: handoff handoff-check handoff-fault
handoff: $(HANDOFF)/manifest.txt

# Layouts
$(HANDOFF)/kcal_lane.gds: $(HANDOFF_LANE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kinglet_cal.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Netlists, with the lane as a cell at the top
$(HANDOFF)/kcal_lane.v $(HANDOFF)/kcal_lane.pg.v &: $(HANDOFF_LANE_ODB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF)/kcal_lane \
	  openroad -exit -no_init flow/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist_kcal_lane.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/netlist_kcal_lane.log; exit 1; }
	grep "^handoff netlist" $(HANDOFF_WORK)/netlist_kcal_lane.log

$(HANDOFF)/kinglet_cal.v $(HANDOFF)/kinglet_cal.pg.v &: $(HANDOFF_TOP_ODB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF)/kinglet_cal \
	  openroad -exit -no_init flow/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist_kinglet_cal.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/netlist_kinglet_cal.log; exit 1; }
	grep "^handoff netlist" $(HANDOFF_WORK)/netlist_kinglet_cal.log

# Parasitics: the sign-off extraction where that run read the same
# database, else an extraction here
HANDOFF_SPEF = HANDOFF_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules python3 flow/handoff/parasitics.py

$(HANDOFF)/kcal_lane_%.spef: $(HANDOFF_LANE_ODB) flow/handoff/parasitics.py flow/handoff/extract.tcl \
    $(wildcard $(HANDOFF_LANE_SIGNOFF)/report.json)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SPEF) kcal_lane $* $< $(HANDOFF_LANE_SIGNOFF) $@ $(HANDOFF_WORK)/kcal_lane_$*.source

$(HANDOFF)/kinglet_cal_%.spef: $(HANDOFF_TOP_ODB) flow/handoff/parasitics.py flow/handoff/extract.tcl \
    $(wildcard $(HANDOFF_TOP_SIGNOFF)/report.json)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_SPEF) kinglet_cal $* $< $(HANDOFF_TOP_SIGNOFF) $@ $(HANDOFF_WORK)/kinglet_cal_$*.source

# Constraints of each mode and corner, and those of the timing models
HANDOFF_SDC_INPUTS = $(HANDOFF)/kinglet_cal.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kinglet_cal_$(corner).spef \
  $(HANDOFF_LANE_VIEWS)/kcal_lane_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),constraints/kinglet_cal_$(mode).sdc) \
  constraints/kinglet_cal_common.sdc flow/handoff/write_sdc.tcl
HANDOFF_SDC = HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
  HANDOFF_NETLIST=$(HANDOFF)/kinglet_cal.v HANDOFF_SPEF_STEM=$(HANDOFF)/kinglet_cal

# The mode func run of a corner also writes that corner's model constraints
HANDOFF_MODEL_SDCS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/kinglet_cal_model_$(corner).sdc)
$(HANDOFF)/kinglet_cal_func_%.sdc $(HANDOFF_WORK)/kinglet_cal_model_%.sdc &: $(HANDOFF_SDC_INPUTS)
	$(HANDOFF_SDC) HANDOFF_MODE=func HANDOFF_CORNER=$* HANDOFF_OUT=$(HANDOFF)/kinglet_cal_func_$*.sdc \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/kinglet_cal_model_$*.sdc \
	  sta -no_init -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc_func_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_func_$*.log; exit 1; }
	grep "^handoff sdc" $(HANDOFF_WORK)/sdc_func_$*.log

$(HANDOFF)/kinglet_cal_shift_%.sdc: $(HANDOFF_SDC_INPUTS)
	$(HANDOFF_SDC) HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
	  sta -no_init -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc_shift_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_shift_$*.log; exit 1; }
	grep "^handoff sdc" $(HANDOFF_WORK)/sdc_shift_$*.log

$(HANDOFF)/kinglet_cal_mbist_%.sdc: $(HANDOFF_SDC_INPUTS)
	$(HANDOFF_SDC) HANDOFF_MODE=mbist HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
	  sta -no_init -exit flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc_mbist_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_mbist_$*.log; exit 1; }
	grep "^handoff sdc" $(HANDOFF_WORK)/sdc_mbist_$*.log

# Abstracts: the top's with its supply taps as pins, and the lane's own
$(HANDOFF)/kinglet_cal.lef: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_CONFIG) flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$< HANDOFF_POWER_CONFIG=$(HANDOFF_TOP_CONFIG) HANDOFF_LEF=$@ \
	  openroad -exit -no_init flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	grep "^handoff abstract" $(HANDOFF_WORK)/abstract.log

$(HANDOFF)/kcal_lane.lef: $(HANDOFF_LANE_VIEWS)/kcal_lane.lef
	@mkdir -p $(@D)
	cp $< $@

# Timing models: the lane's views, and the top's, one corner a session.
# Both get their supply nets declared as supply pins.
$(HANDOFF)/kcal_lane_%.lib: $(HANDOFF_LANE_VIEWS)/kcal_lane_%.lib flow/handoff/supply_pins.tcl
	@mkdir -p $(@D)
	tclsh flow/handoff/supply_pins.tcl $< $@

$(HANDOFF)/kinglet_cal_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_WORK)/kinglet_cal_model_%.sdc $(HANDOFF)/kinglet_cal_%.spef \
    $(HANDOFF_LANE_VIEWS)/kcal_lane_%.lib flow/handoff/timing_model.tcl flow/handoff/supply_pins.tcl
	HANDOFF_CORNER=$* HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) \
	  HANDOFF_ODB=$< HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/kinglet_cal_model_$*.sdc HANDOFF_SPEF=$(HANDOFF)/kinglet_cal_$*.spef \
	  HANDOFF_LIB=$(HANDOFF_WORK)/kinglet_cal_$*.lib openroad -exit -no_init -threads 4 flow/handoff/timing_model.tcl \
	  > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	grep "^handoff model" $(HANDOFF_WORK)/model_$*.log
	tclsh flow/handoff/supply_pins.tcl $(HANDOFF_WORK)/kinglet_cal_$*.lib $@

# List every view with its size, digest and, for parasitics, its source
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && for view in $(notdir $(HANDOFF_VIEWS)); do \
	  source=$$(cat work/$${view%.spef}.source 2>/dev/null); \
	  printf "%-24s %10s %s %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16) "$$source"; \
	done > manifest.txt
	cat $@

# Check the top's abstract, models and constraints against its netlist,
# layout and interface
HANDOFF_CHECK = python3 flow/checks/views_check.py --handoff $(HANDOFF) --interface doc/interface.rst \
  --odb $(HANDOFF_TOP_ODB) --power-config $(HANDOFF_TOP_CONFIG) --lane-views $(HANDOFF_LANE_VIEWS) \
  --platform $(HANDOFF_PLATFORM)

handoff-check: handoff $(HANDOFF_MODEL_SDCS)
	$(HANDOFF_CHECK) --views $(HANDOFF) --work $(HANDOFF_WORK)/check

# The same check on damaged copies: a pin dropped from the abstract, a tap
# moved, one setup arc shifted and one uncertainty raised. Each must fail.
HANDOFF_FAULT = $(HANDOFF)/fault
handoff-fault: handoff $(HANDOFF_MODEL_SDCS)
	@mkdir -p $(HANDOFF_FAULT)
	python3 flow/checks/views_fault.py $(HANDOFF) $(HANDOFF_FAULT)
	$(HANDOFF_CHECK) --views $(HANDOFF_FAULT) --work $(HANDOFF_FAULT)/check > $(HANDOFF_FAULT)/check.log; \
	  status=$$?; grep -v "^ok  " $(HANDOFF_FAULT)/check.log; test $$status -eq 1
	grep -q "^FAIL lef pins: .*smp_valid\[2\] missing" $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL taps VDD: " $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL timing slow setup and hold: " $(HANDOFF_FAULT)/check.log
	grep -q "^     smp_data\[3\] clk ^ setup rise model" $(HANDOFF_FAULT)/check.log
	grep -q "^FAIL sdc func slow: " $(HANDOFF_FAULT)/check.log
	grep -q "^VIEWS FAIL" $(HANDOFF_FAULT)/check.log
