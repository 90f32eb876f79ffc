include Makefile

# MAPPING TRIALS
# Each trial is one synthesis of the whole design and an OpenSTA run on its netlist
TRIALS   := plain area booth booth_ks array_ks
KERNEL_W ?= 7
TRIAL_OUT = build/synthesis/$*_k$(KERNEL_W)

.PHONY: $(addprefix trial-,$(TRIALS))
$(addprefix trial-,$(TRIALS)): trial-%: scripts/synthesis/trial.tcl scripts/synthesis/sta.tcl $(RTL_FILES)
	mkdir -p $(TRIAL_OUT)
	TRIAL=$* KERNEL_W=$(KERNEL_W) OUT=$(TRIAL_OUT) yosys -q -l $(TRIAL_OUT)/1_synth.log -c scripts/synthesis/trial.tcl
	python3 scripts/synthesis/count_units.py $(TRIAL_OUT)/1_synth.v | tee $(TRIAL_OUT)/units.txt
	NETLIST=$(TRIAL_OUT)/1_synth.v $(OPENROAD) scripts/synthesis/sta.tcl 2>&1 | tee $(TRIAL_OUT)/sta.txt
