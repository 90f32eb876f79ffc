B_DIR     := build/uppingham_b
B_PATCH   := eco/stepping_b.patch
B_SOURCES := $(wildcard rtl/*.sv)
B_JSON    := designs/uppingham_b.json
B_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B_JSON)"))["files"]))')

# A's routed database and B's outputs. Both can be pointed elsewhere to try the ECO on an
# earlier database of A.
A_FINAL ?= $(OUT)/6_final.odb
A_GDS   ?= $(dir $(A_FINAL))6_final.gds
B_OUT   ?= $(B_DIR)

.PHONY: FORCE rtl-b synth-b eco-b spares-b compare-b compare-b-bad macro-views-b handoff-b sources-b sources-b-bad checks-b scan-shift-b reset-x-b reset-x-b-bad cells-b signoff-b

# STEPPING B RTL
# A patch that does not apply exactly (no fuzz) removes the copy, so synthesis and sign-off
# never read half-patched RTL.
rtl-b: $(B_DIR)/rtl/.patched

$(B_DIR)/rtl/.patched: $(B_SOURCES) $(B_PATCH)
	rm -rf $(B_DIR)/rtl
	mkdir -p $(B_DIR)
	cp -r rtl $(B_DIR)/rtl
	patch -p1 -d $(B_DIR) --forward --batch --fuzz=0 --no-backup-if-mismatch < $(B_PATCH) \
	  || { rm -rf $(B_DIR)/rtl; exit 1; }
	touch $@

# STEPPING B SYNTHESIS
# The patched RTL goes through A's synthesis script. Equivalence compares the ECO's netlist with it.
synth-b: $(B_OUT)/1_synth.v
$(B_OUT)/1_synth.v: $(B_DIR)/rtl/.patched flow/synth.tcl flow/settings.mk
	mkdir -p $(B_OUT)/logs
	OUT=$(B_OUT) RTL_FILES="$(B_FILES)" yosys -q -l $(B_OUT)/logs/1_synth.log -c flow/synth.tcl

# A'S DATABASE
# A's database and GDS are read here, never built, and B's stages follow their content. A signature
# seen for the first time is dated at the epoch, as in A's own flow.
B_SIG := $(B_OUT)/.signatures
$(B_SIG)/a_final: FORCE
	@mkdir -p $(B_SIG)
	@for file in $(A_FINAL) $(A_GDS); do \
	   test -f $$file || { echo "stepping B: no $$file; A's final database is made by A's flow"; exit 1; }; done
	@sha256sum $(A_FINAL) $(A_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	 elif [ -f $@ ]; then mv $@.new $@; echo "stepping B: A's final database has changed"; \
	 else mv $@.new $@; touch -d @0 $@; fi

# METAL-ONLY ECO
# Spare cells of A's routed database are rewired, and only the nets whose pins changed are routed again
eco-b: $(B_OUT)/6_final.odb $(B_OUT)/6_final.gds spares-b compare-b

$(B_OUT)/6_1_eco.odb: $(B_SIG)/a_final eco/stepping_b.py
	mkdir -p $(B_OUT)/logs
	rm -f $(B_OUT)/reports/eco_open.txt
	A_FINAL=$(A_FINAL) B_OUT=$(B_OUT) $(PYTHON_DB) eco/stepping_b.py 2>&1 | tee $(B_OUT)/logs/6_1_eco.log

# The router misses corner spacing against the held nets. Its checker therefore looks again at
# every tile that a changed or opened net crosses, with all nets ordinary, and the nets beside each
# marker are left open in the next round. The list of open nets lasts until the ECO stage runs
# again. Checked around the changed nets alone, B on A 1.1 kept one marker between an opened
# neighbour and a held net (run r6).
$(B_OUT)/6_final.odb $(B_OUT)/6_final.def $(B_OUT)/6_final.v &: $(B_OUT)/6_1_eco.odb eco/route_b.py flow/check_route.py
	touch $(B_OUT)/reports/eco_open.txt
	for round in 1 2 3 4 5; do \
	  B_OUT=$(B_OUT) $(PYTHON_DB) eco/route_b.py 2>&1 | tee $(B_OUT)/logs/6_2_route_$$round.log || exit 1; \
	  $(PYTHON_DB) flow/check_route.py $(B_OUT)/6_final.odb $(B_OUT)/reports/eco_check.rpt \
	    $(B_OUT)/reports/eco_nets.txt $(B_OUT)/reports/eco_open.txt 2>&1 | tee $(B_OUT)/logs/6_3_check_$$round.log && exit 0; \
	  grep -o 'net:[^ ]*' $(B_OUT)/reports/eco_check.rpt | cut -c5- >> $(B_OUT)/reports/eco_open.txt; \
	done; \
	exit 1

$(B_OUT)/6_final.gds: $(B_OUT)/6_final.def flow/gds.py
	OUT=$(B_OUT) $(KLAYOUT) flow/gds.py 2>&1 | tee $(B_OUT)/logs/6_gds.log

# SPARE MAP AND BASE LAYERS
spares-b: $(B_OUT)/reports/spare_map.csv $(B_OUT)/reports/spare_map.png
$(B_OUT)/reports/spare_map.csv $(B_OUT)/reports/spare_map.json &: $(B_OUT)/6_final.odb eco/spare_map.py
	mkdir -p $(B_OUT)/reports
	$(PYTHON_DB) eco/spare_map.py $< $(B_OUT)/reports/spare_map.csv $(B_OUT)/reports/spare_map.json \
	  2>&1 | tee $(B_OUT)/logs/spare_map.log
$(B_OUT)/reports/spare_map.png: $(B_OUT)/reports/spare_map.json eco/draw_spares.py
	klayout -zz -r eco/draw_spares.py -rd drawing=$< -rd image=$@

compare-b: $(B_OUT)/reports/base_layers.txt
$(B_OUT)/reports/base_layers.txt: $(B_SIG)/a_final $(B_OUT)/6_final.gds eco/compare_base.py
	$(KLAYOUT) eco/compare_base.py -rd first=$(A_GDS) -rd second=$(B_OUT)/6_final.gds -rd report=$@.part \
	  2>&1 | tee $(B_OUT)/logs/compare_base.log
	mv $@.part $@

# The comparison must fail on a copy of B's GDS with one poly rectangle added
compare-b-bad: $(B_OUT)/6_final.gds eco/compare_base.py
	mkdir -p $(B_OUT)/bad_base
	printf '%s\n' 'import pya' 'layout = pya.Layout()' 'layout.read("$(B_OUT)/6_final.gds")' \
	  'layout.top_cell().shapes(layout.layer(7, 0)).insert(pya.Box(20000, 20000, 20400, 20400))' \
	  'layout.write("$(B_OUT)/bad_base/6_final.gds")' > $(B_OUT)/bad_base/add_poly.py
	$(KLAYOUT) $(B_OUT)/bad_base/add_poly.py > $(B_OUT)/logs/compare_base_bad.log 2>&1
	! $(KLAYOUT) eco/compare_base.py -rd first=$(A_GDS) -rd second=$(B_OUT)/bad_base/6_final.gds \
	  -rd report=$(B_OUT)/bad_base/base_layers.txt 2>&1 | tee -a $(B_OUT)/logs/compare_base_bad.log

# MACRO VIEWS
macro-views-b: $(foreach macro,$(MACROS),$(B_OUT)/macros/$(macro).lib)
$(B_OUT)/macros/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.py
	mkdir -p $(dir $@)
	python3 scripts/macro_views.py $< $@

# HAND-OFF VIEWS
# A's report and view scripts on B's database, with the spare map and the base-layer comparison beside them
B_HANDOFF := $(B_OUT)/handoff
B_REPORTS := spare_map.csv spare_map.png base_layers.txt

handoff-b: $(B_HANDOFF)/$(TOP)_SS.lib $(B_HANDOFF)/$(TOP)_TT.lib $(B_HANDOFF)/$(TOP)_FF.lib \
  $(B_HANDOFF)/func.sdc $(B_HANDOFF)/capture.sdc $(B_HANDOFF)/shift.sdc $(B_HANDOFF)/$(TOP).lef \
  $(addprefix $(B_HANDOFF)/,$(B_REPORTS)) $(B_HANDOFF)/scan_chains.txt

$(B_OUT)/6_final.spef: $(B_OUT)/6_final.odb flow/report_final.tcl $(SDC)
	OUT=$(B_OUT) $(OPENROAD) flow/report_final.tcl 2>&1 | tee $(B_OUT)/logs/6_report.log
$(B_HANDOFF)/$(TOP)_%.lib: $(B_OUT)/6_final.spef flow/views.tcl $(SDC)
	OUT=$(B_OUT) VIEW=liberty VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(B_OUT)/logs/views_$*.log
$(B_HANDOFF)/%.sdc: $(B_OUT)/6_final.spef flow/views.tcl constraints/%.sdc constraints/func_scan.sdc constraints/scan_ports.sdc
	OUT=$(B_OUT) VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(B_OUT)/logs/views_$*.log
$(B_HANDOFF)/$(TOP).lef $(B_HANDOFF)/$(TOP).v $(B_HANDOFF)/$(TOP).spef $(B_HANDOFF)/$(TOP).gds &: \
  $(B_OUT)/6_final.spef $(B_OUT)/6_final.gds flow/views.tcl
	OUT=$(B_OUT) VIEW=physical $(OPENROAD) flow/views.tcl 2>&1 | tee $(B_OUT)/logs/views_physical.log
$(addprefix $(B_HANDOFF)/,$(B_REPORTS)): $(B_HANDOFF)/%: $(B_OUT)/reports/%
	mkdir -p $(B_HANDOFF)
	cp $< $@

# B's scan chain list follows the content of its script, as A's does
$(B_SIG)/scan_chains: FORCE
	@mkdir -p $(B_SIG)
	@python3 flow/signature.py $(SIG_scan_chains) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	 elif [ -f $@ ]; then mv $@.new $@; echo "stepping B: signature of scan_chains changed"; \
	 else mv $@.new $@; touch -d @0 $@; fi
$(B_HANDOFF)/scan_chains.txt: $(B_OUT)/6_final.odb $(B_SIG)/scan_chains
	mkdir -p $(B_HANDOFF) $(B_OUT)/logs
	$(PYTHON_DB) scripts/scan_chain_list.py $< $@ 2>&1 | tee $(B_OUT)/logs/scan_chains.log

# POWER SOURCES
# Sign-off feeds B's static IR at A's points. B's own database must give exactly those points.
sources-b: $(B_OUT)/6_final.odb scripts/power_sources.py
	mkdir -p $(B_OUT)/reports
	$(PYTHON_DB) scripts/power_sources.py $< $(B_OUT)/reports/power_sources.toml 2>&1 | tee $(B_OUT)/logs/power_sources.log
	diff $(POWER_SOURCES) $(B_OUT)/reports/power_sources.toml

# The comparison must fail on a copy of B's database with its first M7 VDD strap removed
sources-b-bad: $(B_OUT)/6_final.odb scripts/power_sources.py
	mkdir -p $(B_OUT)/bad_strap
	printf '%s\n' 'read_db $<' 'set straps {}' \
	  'foreach swire [[[ord::get_db_block] findNet VDD] getSWires] { foreach box [$$swire getWires] { if {![$$box isVia] && [[$$box getTechLayer] getName] eq "M7"} { lappend straps $$box } } }' \
	  'odb::dbSBox_destroy [lindex $$straps 0]' \
	  'write_db $(B_OUT)/bad_strap/6_final.odb' > $(B_OUT)/bad_strap/remove_strap.tcl
	$(OPENROAD) $(B_OUT)/bad_strap/remove_strap.tcl > $(B_OUT)/logs/power_sources_bad.log 2>&1
	$(PYTHON_DB) scripts/power_sources.py $(B_OUT)/bad_strap/6_final.odb $(B_OUT)/bad_strap/power_sources.toml \
	  2>&1 | tee -a $(B_OUT)/logs/power_sources_bad.log
	! diff $(POWER_SOURCES) $(B_OUT)/bad_strap/power_sources.toml 2>&1 | tee -a $(B_OUT)/logs/power_sources_bad.log

# PROJECT CHECKS
checks-b: scan-shift-b reset-x-b cells-b sources-b

scan-shift-b: $(B_OUT)/6_final.odb
	tests/scan_shift/run.sh $< 2>&1 | tee $(B_OUT)/logs/scan_shift.log

# The reset simulation reads a folder of sources, not a netlist. It runs on B's patched RTL, and on
# a folder that holds B's routed netlist and models of its cells made from the kit's Liberty.
B_GATES := $(B_OUT)/reset_x_gates
reset-x-b: $(B_DIR)/rtl/.patched $(B_OUT)/6_final.v
	mkdir -p $(B_OUT)/logs $(B_GATES)/netlist
	RTL_DIR=$(B_DIR)/rtl BUILD_DIR=$(B_OUT) tests/reset_x/run.sh 2>&1 | tee $(B_OUT)/logs/reset_x.log
	cp $(B_OUT)/6_final.v $(B_GATES)/netlist/uppingham.sv
	python3 tests/scan_shift/cells.py $(B_GATES)/netlist/uppingham.sv $(LIB_DIR) $(B_GATES)/netlist/cells.sv sim/macros sim/cells
	RTL_DIR=$(B_GATES)/netlist BUILD_DIR=$(B_GATES) tests/reset_x/run.sh 2>&1 | tee $(B_OUT)/logs/reset_x_gates.log

# The netlist run must fail once the second stage of the core reset synchronizer loses its input
reset-x-b-bad: $(B_OUT)/6_final.v
	mkdir -p $(B_OUT)/bad_reset/netlist
	sed 's/\.D(\\u_core_reset_sync\.first_stage_n )/.D()/' $< > $(B_OUT)/bad_reset/netlist/uppingham.sv
	! cmp -s $< $(B_OUT)/bad_reset/netlist/uppingham.sv
	python3 tests/scan_shift/cells.py $(B_OUT)/bad_reset/netlist/uppingham.sv $(LIB_DIR) \
	  $(B_OUT)/bad_reset/netlist/cells.sv sim/macros sim/cells
	! RTL_DIR=$(B_OUT)/bad_reset/netlist BUILD_DIR=$(B_OUT)/bad_reset tests/reset_x/run.sh 2>&1 \
	  | tee $(B_OUT)/logs/reset_x_bad.log

cells-b: $(B_OUT)/6_final.odb
	$(PYTHON_DB) scripts/check_cells.py $< 2>&1 | tee $(B_OUT)/logs/check_cells.log

# SIGN-OFF
# Stepping B is judged at A's limits, with its [frozen] start on A's routed database
signoff-b: synth-b eco-b macro-views-b
	signoff run signoff/uppingham_b.toml -D out=$(B_OUT) -D a_final=$(A_FINAL) -j $(THREADS)
