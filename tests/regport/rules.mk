# Register-port reset skew bench

REGPORT_OUT := build/regport
REGPORT_JOBS ?= 4
REGPORT_BENCH := tests/regport/sg13g2_slgcp_1.sv tests/regport/kcal_regport_skew_tb.sv
REGPORT_RTL := kcal_pkg.sv kcal_clock_gate.sv kcal_sync.sv kcal_reset_sync.sv kcal_top_counter.sv \
  kcal_top_regport.sv kcal_top_control.sv
REGPORT_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(REGPORT_JOBS) \
  --top-module kcal_regport_skew_tb

# Build the bench in $(REGPORT_OUT)/$(1) on the sources in $(2)
regport_build = rm -rf $(REGPORT_OUT)/$(1) && mkdir -p $(REGPORT_OUT)/$(1) && \
  echo "regport: building the bench on $(2)" && \
  $(REGPORT_VERILATOR) --Mdir $(REGPORT_OUT)/$(1)/obj -o bench $(addprefix $(2)/rtl/,$(REGPORT_RTL)) $(REGPORT_BENCH) \
  > $(REGPORT_OUT)/$(1)/build.log 2>&1 || { tail -n 20 $(REGPORT_OUT)/$(1)/build.log; exit 1; }

.PHONY: regport-skew regport-skew-fault

# Release 2.1: every case passes
regport-skew: compact-source
	@$(call regport_build,compact,$(COMPACT_SRC))
	set -o pipefail; $(REGPORT_OUT)/compact/obj/bench +verilator+quiet 2>&1 | tee $(REGPORT_OUT)/compact/run.log
	grep -q "^regport: PASS$$" $(REGPORT_OUT)/compact/run.log

# Release 2.0: the bench must fail, and its errors must include a second
# acknowledge and a lost request, the split answer of that release
regport-skew-fault: eco1-source
	@$(call regport_build,eco1,$(ECO1_SRC))
	! $(REGPORT_OUT)/eco1/obj/bench +verilator+quiet > $(REGPORT_OUT)/eco1/run.log 2>&1
	cat $(REGPORT_OUT)/eco1/run.log
	grep -q "^regport: FAIL" $(REGPORT_OUT)/eco1/run.log
	grep -q "^regport: second acknowledge in [1-9]" $(REGPORT_OUT)/eco1/run.log
	grep -q "^regport: lost request in [1-9]" $(REGPORT_OUT)/eco1/run.log
	@echo "regport: release 2.0 fails as expected"
