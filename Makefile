SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
OUT         ?= build/uppingham

include flow/settings.mk

TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CLOCK_PERIOD_PS := 909
export TOP RTL_FILES OUT CLOCK_PERIOD_PS

SDC := constraints/func.sdc constraints/func_scan.sdc
TEST_SDC := constraints/capture.sdc constraints/shift.sdc constraints/scan_ports.sdc

# STAGE SIGNATURES
# A stage reruns when the content of its scripts and inputs, or a setting that its scripts read,
# has changed, never for a file's date. A signature seen for the first time is dated at the epoch,
# so that stages already in a restored build folder are kept.
SIG := $(OUT)/.signatures
SIG_1_synth        := flow/synth.tcl $(RTL_FILES)
SIG_2_1_floorplan  := flow/floorplan.py $(SDC)
SIG_2_3_pins       := flow/pins.tcl $(SDC)
SIG_2_4_taps       := flow/taps.tcl
SIG_2_5_pdn        := flow/pdn.tcl
SIG_3_1_scan       := flow/scan_replace.py
SIG_3_2_global     := flow/global_place.tcl $(SDC)
SIG_3_3_spares     := flow/spares.py
SIG_3_4_chains     := flow/scan_chains.py
SIG_3_5_repair     := flow/repair.tcl $(SDC)
SIG_3_6_detail     := flow/detail_place.tcl $(SDC)
SIG_macro_views    := scripts/macro_views.py

.PHONY: FORCE
$(SIG)/%: FORCE
	@mkdir -p $(SIG)
	@python3 flow/signature.py $(SIG_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	 elif [ -f $@ ]; then mv $@.new $@; echo "signature of $* changed"; \
	 else mv $@.new $@; touch -d @0 $@; fi

OPENROAD = openroad -no_init -exit
PYTHON_DB = openroad -no_init -exit -python
LOG = $(OUT)/logs

.PHONY: test test-model test-units signoff-bench synth floorplan place report ci-place ci-early check-constraints check-floorplan check-floorplan-bad check-constraints-bad check-cells check-cells-bad clean-flow
.DELETE_ON_ERROR:


# TESTS
# The project's test command: model, unit benches, reset check and the bench sign-off
test: test-model test-units test-probes signoff-bench

test-model:
	python3 model/test_gef.py

test-units:
	tests/unit/orient_smooth/run.sh
	tests/unit/control/run.sh
	tests/unit/core_reset/run.sh
	tests/reset_x/run.sh

# Copies of the ring bridge without its wait for core_released, or without the ring side's view of
# the core reset in its answer, must each fail the core reset bench (status 1)
.PHONY: test-core-reset-bad
test-core-reset-bad:
	tests/unit/core_reset/run.sh bad; test $$? -eq 1

# Monitors bound into the map readers and kernel banks, on both steppings
.PHONY: test-probes test-probes-bad
test-probes:
	tests/probes/run.sh

# Each bad copy must make its monitor fire (status 1), not just fail to build or run
test-probes-bad:
	tests/probes/run.sh bad; test $$? -eq 1

# The remaining unit benches take a few minutes and run outside CI
unit-all: test-units
	tests/unit/field/run.sh
	tests/unit/filter/run.sh
	tests/unit/output/run.sh

signoff-bench: macro-views
	signoff run signoff/uppingham.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/test

# SYNTHESIS
synth: $(OUT)/1_synth.v
$(OUT)/1_synth.v: $(SIG)/1_synth
	mkdir -p $(OUT) $(LOG)
	yosys -q -l $(LOG)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
floorplan: $(OUT)/2_5_pdn.odb
$(OUT)/2_1_floorplan.odb: $(OUT)/1_synth.v $(SIG)/2_1_floorplan
	$(PYTHON_DB) flow/floorplan.py 2>&1 | tee $(LOG)/2_1_floorplan.log
$(OUT)/2_3_pins.odb: $(OUT)/2_1_floorplan.odb $(SIG)/2_3_pins
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOG)/2_3_pins.log
$(OUT)/2_4_taps.odb: $(OUT)/2_3_pins.odb $(SIG)/2_4_taps
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(LOG)/2_4_taps.log
$(OUT)/2_5_pdn.odb: $(OUT)/2_4_taps.odb $(SIG)/2_5_pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG)/2_5_pdn.log

# PLACEMENT
place: $(OUT)/3_6_detail.odb
$(OUT)/3_1_scan.odb: $(OUT)/2_5_pdn.odb $(SIG)/3_1_scan
	$(PYTHON_DB) flow/scan_replace.py $< $@ 2>&1 | tee $(LOG)/3_1_scan.log
$(OUT)/3_2_global.odb: $(OUT)/3_1_scan.odb $(SIG)/3_2_global
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG)/3_2_global.log
$(OUT)/3_3_spares.odb: $(OUT)/3_2_global.odb $(SIG)/3_3_spares
	$(PYTHON_DB) flow/spares.py $< $@ 2>&1 | tee $(LOG)/3_3_spares.log
$(OUT)/3_4_chains.odb: $(OUT)/3_3_spares.odb $(SIG)/3_4_chains
	$(PYTHON_DB) flow/scan_chains.py $< $@ 2>&1 | tee $(LOG)/3_4_chains.log
$(OUT)/3_5_repair.odb: $(OUT)/3_4_chains.odb $(SIG)/3_5_repair
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOG)/3_5_repair.log
$(OUT)/3_6_detail.odb: $(OUT)/3_5_repair.odb $(SIG)/3_6_detail
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG)/3_6_detail.log

# REPORTS
report: $(OUT)/3_6_detail.odb flow/report_timing.tcl flow/report_design.py flow/draw_placement.py
	mkdir -p $(OUT)/reports
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG)/report_timing.log
	$(PYTHON_DB) flow/report_design.py 2>&1 | tee $(LOG)/report_design.log
	klayout -zz -r flow/draw_placement.py -rd boxes=$(OUT)/reports/place_boxes.json -rd image=$(OUT)/reports/place.png
	cat $(OUT)/reports/place_timing.txt

# CHECKS
# CI runs the flow through global placement and stitching, then the checks on that database
ci-place: check-constraints

ci-early: $(OUT)/3_4_chains.odb
	signoff run signoff/uppingham.toml --early $<

check-constraints: $(OUT)/3_4_chains.odb flow/check_constraints.tcl
	$(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(LOG)/check_constraints.log

check-floorplan: $(OUT)/3_4_chains.odb
	$(PYTHON_DB) scripts/check_floorplan.py $< 2>&1 | tee $(LOG)/check_floorplan.log

# The checker must fail on a copy of the database with the first mirrored macro turned back to R0
check-floorplan-bad: $(OUT)/3_4_chains.odb
	mkdir -p $(OUT)/bad_macro
	printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[$$inst getOrient] eq "MY"} { $$inst setPlacementStatus PLACED; $$inst setOrient R0; $$inst setPlacementStatus FIRM; break } }' \
	  'write_db $(OUT)/bad_macro/3_4_chains.odb' > $(OUT)/bad_macro/turn_macro.tcl
	$(OPENROAD) $(OUT)/bad_macro/turn_macro.tcl > $(LOG)/check_floorplan_bad.log 2>&1
	! $(PYTHON_DB) scripts/check_floorplan.py $(OUT)/bad_macro/3_4_chains.odb 2>&1 | tee -a $(LOG)/check_floorplan_bad.log

# The constraint check must fail on a copy of the database in which one cell has lost its VDD pin
check-constraints-bad: $(OUT)/3_4_chains.odb
	mkdir -p $(OUT)/bad_supply
	printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] getName] eq "NAND2x1_ASAP7_75t_L" && ![$$inst isDoNotTouch]} { [$$inst findITerm VDD] disconnect; break } }' \
	  'write_db $(OUT)/bad_supply/3_4_chains.odb' > $(OUT)/bad_supply/cut_supply.tcl
	$(OPENROAD) $(OUT)/bad_supply/cut_supply.tcl > $(LOG)/check_constraints_bad.log 2>&1
	! OUT=$(OUT)/bad_supply $(OPENROAD) flow/check_constraints.tcl 2>&1 | tee -a $(LOG)/check_constraints_bad.log

# SLVT share and spares on the final database
check-cells: $(OUT)/6_final.odb
	$(PYTHON_DB) scripts/check_cells.py $< 2>&1 | tee $(LOG)/check_cells.log

# The cell check must fail on a copy of the database with one spare of the kernel_select cluster moved to the die corner
check-cells-bad: $(OUT)/6_final.odb
	mkdir -p $(OUT)/bad_spare
	printf '%s\n' 'read_db $<' \
	  'set inst [[ord::get_db_block] findInst spare_kernel_0_nand2]' \
	  '$$inst setPlacementStatus PLACED' '$$inst setLocation 0 0' \
	  'write_db $(OUT)/bad_spare/6_final.odb' > $(OUT)/bad_spare/move_spare.tcl
	$(OPENROAD) $(OUT)/bad_spare/move_spare.tcl > $(LOG)/check_cells_bad.log 2>&1
	! $(PYTHON_DB) scripts/check_cells.py $(OUT)/bad_spare/6_final.odb 2>&1 | tee -a $(LOG)/check_cells_bad.log

# A's and B's stages must sign exactly as they did for release 1.3, whose reference was written at
# the commit of runs r18 and r19. The sections in SIGNATURES_CHANGED are checks whose scripts have
# changed since: each must equal its section in SIGNATURES_CHANGED_REF, which
# `make write-signatures-changed` writes, and differ from release 1.3's.
# The timing view check reads its listed misses from signoff/pending (compare_views.py --listed).
.PHONY: check-signatures check-signatures-bad write-signatures-changed
SIGNATURES_REF := runs/signatures_r18.txt
SIGNATURES_CHANGED_REF := runs/signatures_changed.txt
SIGNATURES_CHANGED := build/uppingham/.signatures/timing_view
SIGNATURE_DIR ?= build/signatures
check-signatures:
	mkdir -p $(SIGNATURE_DIR)
	python3 scripts/stage_signatures.py > $(SIGNATURE_DIR)/uppingham.txt.new
	{ echo "# Written by scripts/stage_signatures.py"; cat $(SIGNATURE_DIR)/uppingham.txt.new; } > $(SIGNATURE_DIR)/uppingham.txt
	python3 scripts/compare_signatures.py $(SIGNATURE_DIR)/uppingham.txt $(SIGNATURES_REF) \
	  --changed $(SIGNATURES_CHANGED_REF) $(SIGNATURES_CHANGED)

write-signatures-changed:
	mkdir -p $(SIGNATURE_DIR)
	python3 scripts/stage_signatures.py > $(SIGNATURE_DIR)/changed.txt
	{ echo "# Written by make write-signatures-changed (scripts/stage_signatures.py): the sections of SIGNATURES_CHANGED in the Makefile"; \
	  awk -v keep="$(SIGNATURES_CHANGED)" 'BEGIN { n = split(keep, names, " "); for (i = 1; i <= n; i++) wanted["[" names[i] "]"] = 1 } \
	    /^\[/ { on = ($$0 in wanted) } on' $(SIGNATURE_DIR)/changed.txt; } > $(SIGNATURES_CHANGED_REF)

# The committed files with the last byte of flow/repair.tcl changed must differ from the references in that
# file alone, and the current signatures must differ from release 1.3's when no section is listed as changed
check-signatures-bad:
	rm -rf $(SIGNATURE_DIR)/bad
	mkdir -p $(SIGNATURE_DIR)/bad/tree
	git archive HEAD | tar -x -C $(SIGNATURE_DIR)/bad/tree
	truncate -s -1 $(SIGNATURE_DIR)/bad/tree/flow/repair.tcl
	printf ' ' >> $(SIGNATURE_DIR)/bad/tree/flow/repair.tcl
	! cmp -s flow/repair.tcl $(SIGNATURE_DIR)/bad/tree/flow/repair.tcl
	{ echo "# bad copy"; python3 scripts/stage_signatures.py $(SIGNATURE_DIR)/bad/tree; } > $(SIGNATURE_DIR)/bad/uppingham.txt
	! python3 scripts/compare_signatures.py $(SIGNATURE_DIR)/bad/uppingham.txt $(SIGNATURES_REF) \
	  --changed $(SIGNATURES_CHANGED_REF) $(SIGNATURES_CHANGED) | tee $(SIGNATURE_DIR)/bad/diff.txt
	grep -q ' flow/repair.tcl$$' $(SIGNATURE_DIR)/bad/diff.txt
	! grep '^[<>]' $(SIGNATURE_DIR)/bad/diff.txt | grep -v ' flow/repair.tcl$$'
	{ echo "# current"; python3 scripts/stage_signatures.py; } > $(SIGNATURE_DIR)/bad/current.txt
	! python3 scripts/compare_signatures.py $(SIGNATURE_DIR)/bad/current.txt $(SIGNATURES_REF) | tee $(SIGNATURE_DIR)/bad/unlisted.txt
	grep -q '^> $(firstword $(SIGNATURES_CHANGED)): ' $(SIGNATURE_DIR)/bad/unlisted.txt

clean-flow:
	rm -rf $(OUT)
include flow/backend.mk
include flow/stepping_b.mk
include flow/speed_s.mk

# MACRO VIEWS
# Sign-off reads the kit's SRAM timing without its placeholder power
.PHONY: macro-views
MACRO_VIEWS := $(foreach macro,$(MACROS),$(OUT)/macros/$(macro).lib)
macro-views: $(MACRO_VIEWS)
$(OUT)/macros/%.lib: $(LIB_DIR)/%.lib $(SIG)/macro_views
	mkdir -p $(dir $@)
	python3 scripts/macro_views.py $< $@

# SIGN-OFF
# Both steppings from an empty build folder: A to GDS through its timing ECO, then B from A's
# routed database, and then speed grade S in a layout of its own. Each is judged by the sign-off
# command and by the project's own checks, and all three are run before the verdict is returned.
.PHONY: signoff signoff-a signoff-b-after-a signoff-s-after-b checks-a test-scan report-hold-cells
SIGNOFF_STATUS := $(OUT)/reports/signoff_status

# B's stages run beside A's checks under make -j2. The sign-off runs take turns, since each
# records into runs/signoff.csv, and each verdict is kept until all three have run. S starts once
# A and B are signed off: A's and S's detailed routes side by side would need about 43 GB.
signoff: signoff-s-after-b
	test "$$(cat $(SIGNOFF_STATUS)/uppingham)" = 0
	test "$$(cat $(SIGNOFF_STATUS)/uppingham_b)" = 0
	test "$$(cat $(S_STATUS)/uppingham_s)" = 0

signoff-s-after-b: signoff-b-after-a
	$(MAKE) signoff-s-run

signoff-a: checks-a
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/uppingham.toml -D out=$(OUT) -j $(THREADS) --record; echo $$? > $(SIGNOFF_STATUS)/uppingham

# B reads A's final database and GDS, which its own targets never build
.PHONY: b-stages
b-stages: final
	$(MAKE) synth-b eco-b macro-views-b checks-b

signoff-b-after-a: signoff-a b-stages
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/uppingham_b.toml -D out=$(B_OUT) -D a_final=$(A_FINAL) -j $(THREADS) --record; \
	  echo $$? > $(SIGNOFF_STATUS)/uppingham_b

checks-a: final report-final macro-views power-sources test-units check-floorplan check-cells test-scan report-hold-cells picture \
  check-view-tree check-view-final check-view-bad check-view-listed-bad check-restitch-bad scan-chains-bad
	CLOCK_STAGE=6_final $(MAKE) report-clock

test-scan: $(OUT)/6_final.odb
	tests/scan_shift/run.sh $<

# Hold cells by the class of the endpoint that each chain of them pads
SIG_hold_cells := scripts/hold_cells.py $(SDC)
report-hold-cells: $(OUT)/reports/hold_cells.txt
$(OUT)/reports/hold_cells.txt: $(OUT)/6_final.odb $(SIG)/hold_cells
	mkdir -p $(OUT)/reports $(LOG)
	$(PYTHON_DB) scripts/hold_cells.py $< $@ 2>&1 | tee $(LOG)/hold_cells.log
