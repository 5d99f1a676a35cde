# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; false; }

# LAYOUT
# run_layout STAGE: one flow stage, with its own log
run_layout = laypnr -threads $(THREADS) -no_splash -exit -log $(BUILD_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(1).log; false; }

# run_layout_log SCRIPT LOG: one flow script run under a log name of its own, for a script run once a corner
run_layout_log = laypnr -threads $(THREADS) -no_splash -exit -log $(BUILD_DIR)/logs/$(2).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD_DIR)/logs/$(2).log; false; }
