# POWER ESTIMATE
# Power of one layout stage at the typical corner, with the switching activity that the workload leaves on the RTL.
# It runs on a placed design as well as on a routed one, so that a change can be judged before routing.
POWER_STAGE ?= 4_place
DESIGN_JSON ?= $(SOURCE)/designs/tde.json
POWER_RTL_DIR = $(BUILD_DIR)/power_estimate/rtl
POWER_DIR = $(BUILD_DIR)/power_estimate/$(POWER_STAGE)
POWER_THREADS := 4
POWER_TEST := workload
# The testbench's design under test, as the activity file names it
POWER_SCOPE := power_tb/bench/dut
POWER_BENCH_TOP = $(call design_value,$(DESIGN_JSON),["bench"]["top"])
POWER_BENCH_FILES = $(call design_value,$(DESIGN_JSON),["bench"]["files"])
# The testbench runs at the period of the constraints, which a speed grade sets ahead of the common ones.
POWER_PERIOD_NS ?= $(or $(shell sed -n 's/^set clk_period \([0-9.]*\).*/\1/p' $(SDC_FUNC)),$(call design_value,$(DESIGN_JSON),["clocks"][0]["period_ns"]))
# Share of the registers that the activity must reach by name
POWER_MIN_ANNOTATED := 0.95

# The stage and the workload are taken as they stand. They are named by their full paths, which no rule of the layout
# or of the source matches, so an estimate never starts a layout run or a new copy of the source.
POWER_DB = $(abspath $(BUILD_DIR)/$(POWER_STAGE).odb)
POWER_DESIGN_JSON = $(abspath $(DESIGN_JSON))
$(POWER_DB) $(POWER_DESIGN_JSON):
	@echo "FAIL $@ is missing"; false

.PHONY: placed-power

# CELL MODELS
# The RTL instantiates a few kit cells, which are simulated from models made out of Liberty, with the scan clock gate
# from tests/scan.
$(POWER_RTL_DIR)/cells.v: $(firstword $(TYP_LIB_FILES))
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > /dev/null 2>&1 \
	  || { tail -20 $(@D)/cells.log; false; }

# WORKLOAD SIMULATION
# The RTL from a random start state as in sign-off. Every net of the design is traced into a SAIF file, and names
# that start with an underscore must be traced too.
$(POWER_RTL_DIR)/obj/power_tb: $(RTL_FILES) $(POWER_RTL_DIR)/cells.v tests/power/power_tb.sv tests/scan/sg13g2_slgcp_1.v \
  $(IHP_SRAM_VERILOG) $(POWER_DESIGN_JSON)
	@test -n "$(POWER_BENCH_FILES)" || { echo "FAIL $(DESIGN_JSON) names no bench files"; false; }
	@for file in $(POWER_BENCH_FILES); do test -f $$file || { echo "FAIL bench file $$file is missing"; exit 1; }; done
	rm -rf $(@D)
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) --threads 1 \
	  --x-initial unique --x-assign unique --trace-saif --trace-underscore -MAKEFLAGS OPT_FAST=-O1 \
	  -DBENCH_TOP=$(POWER_BENCH_TOP) --top-module power_tb -Mdir $(@D) -o power_tb \
	  $(POWER_RTL_DIR)/cells.v tests/scan/sg13g2_slgcp_1.v $(IHP_SRAM_VERILOG) $(RTL_FILES) \
	  $(POWER_BENCH_FILES) tests/power/power_tb.sv > $(POWER_RTL_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_RTL_DIR)/build.log; false; }

$(POWER_RTL_DIR)/activity.saif: $(POWER_RTL_DIR)/obj/power_tb
	@rm -f $@
	$< +verilator+rand+reset+2 +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) +activity=$@ \
	  > $(POWER_RTL_DIR)/sim.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_RTL_DIR)/sim.log || grep -q 'BENCH FAIL' $(POWER_RTL_DIR)/sim.log; then \
	    tail -20 $(POWER_RTL_DIR)/sim.log; echo "FAIL the $(POWER_TEST) run on the RTL did not pass"; \
	    rm -f $@; exit 1; fi
	@test -s $@ || { echo "FAIL the $(POWER_TEST) run wrote no activity"; false; }
	@grep '^BENCH PASS' $(POWER_RTL_DIR)/sim.log

$(POWER_RTL_DIR)/activity.tsv: $(POWER_RTL_DIR)/activity.saif scripts/saif_activity.py
	scripts/saif_activity.py $< --scope $(POWER_SCOPE) --out $@

# POWER
# The routed stage also gets the power on its extraction at the typical corner, beside the estimate from placement.
POWER_SPEF = $(if $(filter 6_final,$(POWER_STAGE)),$(VIEWS_DIR)/tde_nom.spef)

$(POWER_DIR)/summary.txt $(POWER_DIR)/instances.tsv &: $(POWER_RTL_DIR)/activity.tsv $(POWER_DB) scripts/placed_power.tcl \
  $(SDC_FUNC) $(POWER_SPEF) | $(KIT_DIR)/$(WIDE_SRAM)_typ_1p20V_25C.lib
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/summary.txt $(POWER_DIR)/instances.tsv
	@POWER_DB=$(POWER_DB) POWER_LIB_FILES="$(TYP_LIB_FILES)" POWER_ACTIVITY=$< POWER_OUT=$(POWER_DIR) \
	  POWER_SPEF=$(POWER_SPEF) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
	  $(call run_check_log,placed_power,placed_power_$(POWER_STAGE)) \
	  || { grep -q '^FAIL' $(BUILD_DIR)/logs/placed_power_$(POWER_STAGE).log \
	    || echo "FAIL the power estimate of $(POWER_STAGE) stopped, see $(BUILD_DIR)/logs/placed_power_$(POWER_STAGE).log"; false; }
	@grep -E '^(ANNOTATED|CLOCKS)' $(BUILD_DIR)/logs/placed_power_$(POWER_STAGE).log

placed-power: $(POWER_DIR)/summary.txt
	@grep '^POWER ' $< || { echo "FAIL $< holds no power figure"; false; }
