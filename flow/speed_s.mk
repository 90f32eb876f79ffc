# SPEED GRADE S
# S runs A's flow in a run folder of its own. Its constraints/ holds S's func and func_scan SDC
# beside A's test-mode files, and its flow/ holds A's scripts except the floorplan and pin steps,
# which take A's outline, macros and pins from the slot list, global placement, whose
# timing-driven repairs stay virtual, the timing ECO, which places its added cells with room
# for their pins, and the ECO's route, which routes the changed nets with every other net left
# ordinary (route_held.py keeps A's name and interface). Every other name is a link to the
# project's own file, so no file that A's or B's stages read changes.
S_DIR      := build/uppingham_s
S_RUN_DIR  := $(S_DIR)/run
S_JSON     := designs/uppingham_s.json
S_PATCHES  := eco/stepping_b.patch $(wildcard eco/speed_s.patch)
S_SLOT     := flow/speed_s/slot_a.txt
S_HANDOFF  := $(S_DIR)/handoff

# Cells, spares and taps at global placement: 56.5% of A's 15,283 um2 of rows
S_CELL_BUDGET := 8635

# S_BALANCE=1 runs S's clock balancing (flow/speed_s/balance.tcl) after A's tree, through S's own
# flow/speed_s/cts.tcl: on trial 4 (runs/speed_s.rst) core_clk skew at SS fell from 60.1 to 36.6 ps
# against A's 45.6. S_BALANCE=0 gives A's tree unchanged, as in runs r9 to r11.
S_BALANCE ?= 1

S_FLOW     := $(notdir $(wildcard flow/*.tcl flow/*.py flow/*.mk))
S_OWN_FLOW := floorplan.py pins.tcl global_place.tcl eco_timing.tcl route_held.py
S_OWN_SDC  := func.sdc func_scan.sdc
S_LINKS    := Makefile design.json designs eco model rtl scripts signoff sim tb tests

ifdef S_RUN
SLOT        := $(S_SLOT)
CELL_BUDGET := $(S_CELL_BUDGET)
UTILIZATION_FLOOR := 0
REPAIR_SHARE := 0
SIG_2_1_floorplan := flow/floorplan.py $(SDC) $(S_SLOT)
SIG_2_3_pins      := flow/pins.tcl $(SDC) $(S_SLOT)
ifeq ($(S_BALANCE),1)
SIG_4_1_cts       := flow/cts.tcl flow/cts_a.tcl flow/speed_s/balance.tcl flow/restitch.py flow/check_restitch.py $(SDC)
endif
export SLOT CELL_BUDGET UTILIZATION_FLOOR

# S'S LAST ROUTED STAGES
# After the timing ECO and its route, S extracts the routed database again and repairs what the
# ECO's own view could not see: slew on nets that the ECO changed (eco_slew.tcl, whose new cells
# are routed by the ECO's route), and then setup by threshold-voltage swaps alone (vt_swap.tcl),
# which move no wire: a repair session chooses them, and vt_apply.py makes them by odb on the
# routed database and fails if any wire changes. The slew repair has no margin: with 20% it added
# 147 repeaters and resized 33 cells on r19's database for two pins over the limit, and listed 288
# nets to route again.
# The final stage reads 5_5_vt (ROUTED_STAGE in S_MAKE). Run r19 is the reason for both stages:
# its timing ECO read +6.0 ps of func setup at SS and the routed database -8.1 ps, with 397.7 ps
# of slew on the core reset's net to the ring side (runs/release_1_3.rst).
ECO_SLEW_MARGIN := 0
VT_SETUP_TARGET := 5
export ECO_SLEW_MARGIN
SIG_5_3_extract := flow/extract.tcl
SIG_5_4_eco     := flow/speed_s/eco_slew.tcl $(SDC)
SIG_5_4_extract := flow/extract.tcl
SIG_5_5_vt      := flow/speed_s/vt_swap.tcl flow/speed_s/vt_apply.py $(SDC)
$(OUT)/5_3_eco.spef: $(OUT)/5_3_eco.odb $(SIG)/5_3_extract
	EXTRACT_STAGE=5_3_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG)/5_3_extract.log
$(OUT)/5_4_eco.spef: $(OUT)/5_4_eco.odb $(SIG)/5_4_extract
	EXTRACT_STAGE=5_4_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG)/5_4_extract.log
$(OUT)/5_4_eco.odb: $(OUT)/5_3_eco.odb $(OUT)/5_3_eco.spef $(SIG)/5_4_eco $(SIG)/5_3_route_held
	rm -f $(OUT)/5_4_eco_placed.odb
	$(OPENROAD) flow/speed_s/eco_slew.tcl 2>&1 | tee $(LOG)/5_4_eco.log
	if [ -f $(OUT)/5_4_eco_placed.odb ]; then \
	  cp $(OUT)/reports/eco_slew_nets.txt $(OUT)/reports/eco_slew_open.txt; \
	  for round in 1 2 3; do \
	    HELD_SOURCE=$(OUT)/5_4_eco_placed.odb HELD_NETS=$(OUT)/reports/eco_slew_open.txt \
	    HELD_REPORT=$(OUT)/reports/eco_slew_drc.rpt HELD_TARGET=$@ $(PYTHON_DB) flow/route_held.py \
	      2>&1 | tee $(LOG)/5_4_route_held_$$round.log || exit 1; \
	    $(PYTHON_DB) flow/check_route.py $@ $(OUT)/reports/eco_slew_check.rpt $(OUT)/reports/eco_slew_open.txt \
	      2>&1 | tee $(LOG)/5_4_check_$$round.log && exit 0; \
	    grep -o 'net:[^ ]*' $(OUT)/reports/eco_slew_check.rpt | cut -c5- >> $(OUT)/reports/eco_slew_open.txt; \
	  done; \
	  rm -f $@; exit 1; \
	fi
	test -f $@
$(OUT)/5_5_vt.odb: $(OUT)/5_4_eco.odb $(OUT)/5_4_eco.spef $(SIG)/5_5_vt
	rm -f $@ $(OUT)/reports/vt_swap.txt
	VT_SOURCE=5_4_eco VT_SETUP_TARGET=$(VT_SETUP_TARGET) $(OPENROAD) flow/speed_s/vt_swap.tcl 2>&1 | tee $(LOG)/5_5_vt.log
	$(PYTHON_DB) flow/speed_s/vt_apply.py $(OUT)/5_4_eco.odb $(OUT)/reports/vt_swap.txt $@ $(OUT)/reports/vt_apply.txt \
	  2>&1 | tee $(LOG)/5_5_vt_apply.log
	test -f $@
else

.PHONY: rtl-s run-dir-s synth-s place-s route-s final-s macro-views-s checks-s signoff-s handoff-s
.PHONY: check-slot-s check-slot-s-bad sources-s sources-s-bad reset-x-s paths-s spares-s ci-s

S_MAKE = $(MAKE) --no-print-directory -C $(S_RUN_DIR) -f $(CURDIR)/Makefile S_RUN=1 OUT=$(S_DIR) DESIGN_JSON=$(S_JSON) \
  ROUTED_STAGE=5_5_vt

# RTL
# B's patch and then S's own, each applied exactly (no fuzz) to a copy of A's frozen RTL
rtl-s: $(S_DIR)/rtl/.patched
$(S_DIR)/rtl/.patched: $(B_SOURCES) $(S_PATCHES)
	rm -rf $(S_DIR)/rtl
	mkdir -p $(S_DIR)
	cp -r rtl $(S_DIR)/rtl
	for patch in $(S_PATCHES); do \
	  patch -p1 -d $(S_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { rm -rf $(S_DIR)/rtl; exit 1; }; \
	done
	touch $@

# RUN FOLDER
run-dir-s:
	mkdir -p $(S_RUN_DIR)/flow $(S_RUN_DIR)/constraints
	ln -sfn ../.. $(S_RUN_DIR)/build
	for name in $(S_LINKS); do ln -sfn $(CURDIR)/$$name $(S_RUN_DIR)/$$name; done
	for name in $(filter-out $(S_OWN_FLOW),$(S_FLOW)); do ln -sfn $(CURDIR)/flow/$$name $(S_RUN_DIR)/flow/$$name; done
	for name in $(S_OWN_FLOW); do ln -sfn $(CURDIR)/flow/speed_s/$$name $(S_RUN_DIR)/flow/$$name; done
	ln -sfn $(CURDIR)/flow/cts.tcl $(S_RUN_DIR)/flow/cts_a.tcl
	ln -sfn $(CURDIR)/flow/$(if $(filter 1,$(S_BALANCE)),speed_s/cts.tcl,cts.tcl) $(S_RUN_DIR)/flow/cts.tcl
	ln -sfn $(CURDIR)/flow/speed_s $(S_RUN_DIR)/flow/speed_s
	for name in $(filter-out $(S_OWN_SDC),$(notdir $(wildcard constraints/*.sdc))); do \
	  ln -sfn $(CURDIR)/constraints/$$name $(S_RUN_DIR)/constraints/$$name; done
	for name in $(S_OWN_SDC); do ln -sfn $(CURDIR)/constraints/speed_s/$$name $(S_RUN_DIR)/constraints/$$name; done

# FLOW
synth-s: rtl-s run-dir-s
	$(S_MAKE) synth
place-s: rtl-s run-dir-s
	$(S_MAKE) place
route-s: rtl-s run-dir-s
	$(S_MAKE) route
final-s: rtl-s run-dir-s
	$(S_MAKE) final
macro-views-s: run-dir-s
	$(S_MAKE) macro-views

# CONTINUOUS INTEGRATION
# S through global placement and stitching, with the constraint, floorplan and early sign-off checks
ci-s: rtl-s run-dir-s
	$(S_MAKE) check-constraints check-floorplan macro-views
	signoff run signoff/uppingham_s.toml --early $(S_DIR)/3_4_chains.odb

# CHECKS
# A's checks on S's database, then S's own. Two steps, since report-clock reads the stage as it stands.
checks-s: final-s
	$(S_MAKE) report-final macro-views check-floorplan check-cells test-scan report-hold-cells picture \
	  check-view-tree check-view-final check-view-bad check-view-listed-bad check-restitch-bad scan-chains-bad
	CLOCK_STAGE=6_final $(S_MAKE) report-clock
	$(MAKE) check-slot-s check-slot-s-bad sources-s sources-s-bad reset-x-s spares-s paths-s

# S must fit A's slot: A's die, core, macros, pin shapes and M7 straps, shape for shape
check-slot-s: $(S_DIR)/6_final.odb scripts/slot.py $(S_SLOT)
	mkdir -p $(S_DIR)/reports $(S_DIR)/logs
	$(PYTHON_DB) scripts/slot.py $< $(S_DIR)/reports/slot.txt "S's final database" 2>&1 | tee $(S_DIR)/logs/slot.log
	diff <(tail -n +2 $(S_SLOT)) <(tail -n +2 $(S_DIR)/reports/slot.txt)

# The comparison must fail on a copy of S's database with scan_en moved one M5 track along its edge
check-slot-s-bad: $(S_DIR)/6_final.odb scripts/slot.py tests/slot/move_pin.tcl $(S_SLOT)
	mkdir -p $(S_DIR)/bad_slot $(S_DIR)/logs
	SOURCE=$< TARGET=$(S_DIR)/bad_slot/6_final.odb $(OPENROAD) tests/slot/move_pin.tcl > $(S_DIR)/logs/slot_bad.log 2>&1
	$(PYTHON_DB) scripts/slot.py $(S_DIR)/bad_slot/6_final.odb $(S_DIR)/bad_slot/slot.txt "a bad copy" >> $(S_DIR)/logs/slot_bad.log 2>&1
	! diff <(tail -n +2 $(S_SLOT)) <(tail -n +2 $(S_DIR)/bad_slot/slot.txt) 2>&1 | tee -a $(S_DIR)/logs/slot_bad.log

# Sign-off feeds S's static IR at A's points, which S's own straps must give exactly
sources-s: $(S_DIR)/6_final.odb scripts/power_sources.py
	mkdir -p $(S_DIR)/reports
	$(PYTHON_DB) scripts/power_sources.py $< $(S_DIR)/reports/power_sources.toml 2>&1 | tee $(S_DIR)/logs/power_sources.log
	diff $(POWER_SOURCES) $(S_DIR)/reports/power_sources.toml

# The comparison must fail on a copy of S's database with its first M7 VDD strap removed
sources-s-bad: $(S_DIR)/6_final.odb scripts/power_sources.py
	mkdir -p $(S_DIR)/bad_strap
	printf '%s\n' 'read_db $<' 'set straps {}' \
	  'foreach swire [[[ord::get_db_block] findNet VDD] getSWires] { foreach box [$$swire getWires] { if {![$$box isVia] && [[$$box getTechLayer] getName] eq "M7"} { lappend straps $$box } } }' \
	  'odb::dbSBox_destroy [lindex $$straps 0]' \
	  'write_db $(S_DIR)/bad_strap/6_final.odb' > $(S_DIR)/bad_strap/remove_strap.tcl
	$(OPENROAD) $(S_DIR)/bad_strap/remove_strap.tcl > $(S_DIR)/logs/power_sources_bad.log 2>&1
	$(PYTHON_DB) scripts/power_sources.py $(S_DIR)/bad_strap/6_final.odb $(S_DIR)/bad_strap/power_sources.toml \
	  2>&1 | tee -a $(S_DIR)/logs/power_sources_bad.log
	! diff $(POWER_SOURCES) $(S_DIR)/bad_strap/power_sources.toml 2>&1 | tee -a $(S_DIR)/logs/power_sources_bad.log

# The reset simulation on S's patched RTL, and on S's routed netlist with models of its cells
S_GATES := $(S_DIR)/reset_x_gates
reset-x-s: $(S_DIR)/rtl/.patched $(S_DIR)/6_final.v
	mkdir -p $(S_DIR)/logs $(S_GATES)/netlist
	RTL_DIR=$(S_DIR)/rtl BUILD_DIR=$(S_DIR) tests/reset_x/run.sh 2>&1 | tee $(S_DIR)/logs/reset_x.log
	cp $(S_DIR)/6_final.v $(S_GATES)/netlist/uppingham.sv
	python3 tests/scan_shift/cells.py $(S_GATES)/netlist/uppingham.sv $(LIB_DIR) $(S_GATES)/netlist/cells.sv sim/macros sim/cells
	RTL_DIR=$(S_GATES)/netlist BUILD_DIR=$(S_GATES) tests/reset_x/run.sh 2>&1 | tee $(S_DIR)/logs/reset_x_gates.log

# Every spare of S, none of them used yet
spares-s: $(S_DIR)/reports/spare_map.csv $(S_DIR)/reports/spare_map.png
$(S_DIR)/reports/spare_map.csv $(S_DIR)/reports/spare_map.json &: $(S_DIR)/6_final.odb eco/spare_map.py
	mkdir -p $(S_DIR)/reports
	# B's script writes the map and then fails when no spare is in use, which is S's expected state:
	# only that exact last line passes here, with both files written
	$(PYTHON_DB) eco/spare_map.py $< $(S_DIR)/reports/spare_map.csv $(S_DIR)/reports/spare_map.json \
	  > $(S_DIR)/logs/spare_map.log 2>&1; status=$$?; cat $(S_DIR)/logs/spare_map.log; \
	  if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(S_DIR)/logs/spare_map.log)" != "spares: no spare cell is in use" ]; then \
	    rm -f $(S_DIR)/reports/spare_map.csv $(S_DIR)/reports/spare_map.json; exit 1; fi
	test -s $(S_DIR)/reports/spare_map.csv && test -s $(S_DIR)/reports/spare_map.json
$(S_DIR)/reports/spare_map.png: $(S_DIR)/reports/spare_map.json eco/draw_spares.py
	klayout -zz -r eco/draw_spares.py -rd drawing=$< -rd image=$@

# The twenty worst func setup paths at SS by kind, at detailed placement and on the final database
paths-s: run-dir-s
	cd $(S_RUN_DIR) && OUT=$(S_DIR) PATH_STAGE=3_6_detail PATH_REPORT=$(S_DIR)/reports/paths_3_6_detail.txt \
	  $(OPENROAD) flow/path_kinds.tcl 2>&1 | tee $(S_DIR)/logs/paths_3_6_detail.log
	cd $(S_RUN_DIR) && OUT=$(S_DIR) PATH_STAGE=6_final PATH_REPORT=$(S_DIR)/reports/paths_6_final.txt \
	  $(OPENROAD) flow/path_kinds.tcl 2>&1 | tee $(S_DIR)/logs/paths_6_final.log

# SIGN-OFF
# S alone from an empty build folder. A and B are not built: their stage signatures must equal
# those of release 1.3's run r18 (make check-signatures).
# signoff-s-run keeps the verdict for make signoff, which returns it after A's and B's.
S_STATUS := $(S_DIR)/reports/signoff_status
.PHONY: signoff-s-run
signoff-s-run: check-signatures checks-s
	mkdir -p $(S_STATUS)
	signoff run signoff/uppingham_s.toml -D out=$(S_DIR) -j $(THREADS) --record; echo $$? > $(S_STATUS)/uppingham_s
signoff-s: signoff-s-run
	test "$$(cat $(S_STATUS)/uppingham_s)" = 0

# HAND-OFF VIEWS
handoff-s: rtl-s run-dir-s spares-s
	$(S_MAKE) views $(S_HANDOFF)/scan_chains.txt $(S_DIR)/reports/layout.png
	cp $(S_DIR)/reports/spare_map.csv $(S_DIR)/reports/spare_map.png $(S_DIR)/reports/layout.png $(S_HANDOFF)/

# Any other target of A's flow on S, e.g. make s-grt or make s-report-clock CLOCK_STAGE=4_1_cts
s-%: rtl-s run-dir-s
	$(S_MAKE) $*
endif
