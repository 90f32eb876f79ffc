B_DIR     := build/uppingham_b
B_PATCH   := eco/stepping_b.patch
B_SOURCES := $(wildcard rtl/*.sv)
B_JSON    := designs/uppingham_b.json
B_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B_JSON)"))["files"]))')

# A's routed database and B's outputs. Both can be pointed elsewhere to try the ECO on an
# earlier database of A.
A_FINAL ?= build/uppingham/6_final.odb
A_GDS   ?= $(dir $(A_FINAL))6_final.gds
B_OUT   ?= $(B_DIR)

.PHONY: rtl-b synth-b eco-b spares-b compare-b compare-b-bad signoff-b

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

# METAL-ONLY ECO
# Spare cells of A's routed database are rewired, and only the nets whose pins changed are routed again
eco-b: $(B_OUT)/6_final.odb $(B_OUT)/6_final.gds spares-b compare-b

$(B_OUT)/6_1_eco.odb: $(A_FINAL) eco/stepping_b.py
	mkdir -p $(B_OUT)/logs
	A_FINAL=$(A_FINAL) B_OUT=$(B_OUT) $(PYTHON_DB) eco/stepping_b.py 2>&1 | tee $(B_OUT)/logs/6_1_eco.log

$(B_OUT)/6_final.odb $(B_OUT)/6_final.def $(B_OUT)/6_final.v &: $(B_OUT)/6_1_eco.odb eco/route_b.py
	B_OUT=$(B_OUT) $(PYTHON_DB) eco/route_b.py 2>&1 | tee $(B_OUT)/logs/6_2_route.log

$(B_OUT)/6_final.gds: $(B_OUT)/6_final.def flow/gds.py
	OUT=$(B_OUT) $(KLAYOUT) flow/gds.py 2>&1 | tee $(B_OUT)/logs/6_gds.log

# SPARE MAP AND BASE LAYERS
spares-b: $(B_OUT)/reports/spare_map.csv
$(B_OUT)/reports/spare_map.csv: $(B_OUT)/6_final.odb eco/spare_map.py
	mkdir -p $(B_OUT)/reports
	$(PYTHON_DB) eco/spare_map.py $< $@ 2>&1 | tee $(B_OUT)/logs/spare_map.log

compare-b: $(B_OUT)/reports/base_layers.txt
$(B_OUT)/reports/base_layers.txt: $(A_GDS) $(B_OUT)/6_final.gds eco/compare_base.py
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

# SIGN-OFF
# Stepping B is judged at A's limits, with its [frozen] start on A's routed database
signoff-b: synth-b eco-b
	signoff run signoff/uppingham_b.toml -D out=$(B_OUT) -D a_final=$(A_FINAL) -j $(THREADS)
