# CLOCK TREE
# A BUFx12 tree sized on M5 wires. The HB delay cells are barred by the platform and freed for hold repair only.
CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
CTS_BUFFERS          := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
HOLD_CELLS           := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
SETUP_MARGIN         := 0
CTS_HOLD_MARGIN      := 15
CTS_OPTIONS          ?=

# The SRAM clock pins aim at the registers' mean arrival, from a buffer on one of the three nets
# above the nearest leaf. The chains are restitched by leaf in the order named here.
SRAM_CLOCK_LEVELS    := 3
SRAM_CLOCK_OFFSET    ?= 0
SCAN_CHAINS          := 8
RESTITCH_ORDER       ?= distance

# TEST-MODE HOLD
# Capture and shift share func's flop-to-flop paths, which func has repaired to 15 ps. Their own
# margin stays below that, or every such path is padded again (4,895 endpoints at 20 ps on run r2).
# What routing takes from them is left to the timing ECO. Func slack may fall by no more than the
# tolerance while they are repaired.
TEST_HOLD_MARGIN     := 10
TEST_HOLD_TOLERANCE  := 2

# Clock slew is judged at TT against 60 ps. On the placement estimate after the tree, the slowest
# leaf of run r2 read 45 ps and 61 ps once routed, so the tree must stay within 45 ps there.
CLOCK_SLEW_TARGET    := 45
TYPICAL_LIBS         := $(call vt_libs,LVT,TT) $(call vt_libs,SLVT,TT)

# ROUTING
ROUTING_ADJUSTMENT := 0.25
ROUTE_HOLD_MARGIN  := 10
ROUTE_SLACK_LIMIT  := 45
ROUTE_ITERATIONS   := 40
ECO_HOLD_MARGIN    := 5

# The timing ECO pads test-mode hold misses with HB4 cells, counted at 20 ps each, their delay at FF
ROUTED_STAGE       ?= 5_3_eco
TEST_DELAY_CELL    := HB4xp67_ASAP7_75t_L
ECO_DELAY_PER_CELL := 20

# FILL AND STREAM
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
CELL_GDS   := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# REPORTS
CLOCK_STAGE ?= 4_1_cts

export CTS_ROOT_BUFFER CTS_BUFFERS HOLD_CELLS SETUP_MARGIN CTS_HOLD_MARGIN CTS_OPTIONS SRAM_CLOCK_LEVELS SRAM_CLOCK_OFFSET
export SCAN_CHAINS RESTITCH_ORDER TEST_HOLD_MARGIN TEST_HOLD_TOLERANCE CLOCK_SLEW_TARGET
export TYPICAL_LIBS ROUTING_ADJUSTMENT ROUTE_HOLD_MARGIN ROUTE_SLACK_LIMIT ROUTE_ITERATIONS ECO_HOLD_MARGIN TEST_DELAY_CELL ECO_DELAY_PER_CELL ROUTED_STAGE FILL_CELLS CELL_GDS CLOCK_STAGE

HANDOFF := $(OUT)/handoff
KLAYOUT = klayout -b -r

.PHONY: cts grt route eco final report-final report-clock power-sources views handoff

SIG_4_1_cts        := flow/cts.tcl flow/restitch.py flow/check_restitch.py $(SDC)
SIG_4_2_test_hold  := flow/test_hold.tcl $(SDC) $(TEST_SDC)
SIG_clock_report   := flow/clock_report.tcl $(SDC)
SIG_5_1_grt        := flow/route.tcl $(SDC)
SIG_5_2_route      := flow/route.tcl $(SDC)
SIG_5_2_extract    := flow/extract.tcl
SIG_5_3_eco        := flow/eco_timing.tcl $(SDC) $(TEST_SDC)
SIG_5_3_route_held := flow/route_held.py flow/check_route.py
SIG_6_final        := flow/final.tcl
SIG_6_gds          := flow/gds.py
SIG_6_report       := flow/report_final.tcl $(SDC)
SIG_power_sources  := scripts/power_sources.py
SIG_views          := flow/views.tcl $(SDC) $(TEST_SDC)

# CLOCK TREE
# The tree and the restitched chains come from one session, checked by a trace of every chain
# against the order table. Timing repair runs in a session of its own, which reads the
# parasitics before the constraints.
cts: $(OUT)/4_1_cts.odb
$(OUT)/4_1_cts.odb: $(OUT)/3_6_detail.odb $(SIG)/4_1_cts
	rm -f $(OUT)/4_1_tree.odb
	CTS_STEP=tree $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG)/4_1_cts.log
	$(PYTHON_DB) flow/check_restitch.py $(OUT)/4_1_tree.odb $(OUT)/reports/restitch_order.txt 2>&1 | tee -a $(LOG)/4_1_cts.log
	CTS_STEP=repair $(OPENROAD) flow/cts.tcl 2>&1 | tee -a $(LOG)/4_1_cts.log
	test -f $@

# A chain order with two flops swapped must fail the trace
.PHONY: check-restitch-bad
check-restitch-bad: $(OUT)/4_1_cts.odb
	awk 'NR == 11 { held = $$0; next } { print } NR == 12 { print held }' $(OUT)/reports/restitch_order.txt \
	  > $(OUT)/reports/restitch_order_bad.txt
	! $(PYTHON_DB) flow/check_restitch.py $(OUT)/4_1_tree.odb $(OUT)/reports/restitch_order_bad.txt 2>&1 \
	  | tee $(LOG)/check_restitch_bad.log
	grep -q "FAIL" $(LOG)/check_restitch_bad.log

# TIMING VIEW
# A repair session's func slack against a fresh session of one corner on the same database.
# A figure that can't be met stands as a listed miss, with both of its figures, in the row
# RUN/check_view_tree or RUN/check_view_final of signoff/pending (RUN is the run folder's name).
# compare_views.py fails on any other failure and on a row whose figures this run did not give.
VIEW_PENDING := signoff/pending
VIEW_CHECK_4_1_cts := tree
VIEW_CHECK_6_final := final
view_key = $(notdir $(OUT))/check_view_$(VIEW_CHECK_$(1))
SIG_timing_view := flow/timing_view.tcl flow/compare_views.py $(SDC) $(VIEW_PENDING)
.PHONY: check-view-tree check-view-final check-view-bad check-view-listed-bad
$(OUT)/reports/view_%_compare.txt: $(OUT)/reports/view_%.txt $(SIG)/timing_view
	for corner in slow fast; do \
	  TIMING_STAGE=$* TIMING_CORNER=$$corner $(OPENROAD) flow/timing_view.tcl 2>&1 | tee -a $(LOG)/timing_view_$*.log || exit 1; \
	done
	python3 flow/compare_views.py $< $(OUT)/reports/view_$*_slow.txt $(OUT)/reports/view_$*_fast.txt \
	  --listed $(VIEW_PENDING) $(call view_key,$*) | tee $@.new
	mv $@.new $@
$(OUT)/reports/view_4_1_cts.txt: $(OUT)/4_1_cts.odb
$(OUT)/reports/view_6_final.txt: $(OUT)/6_final.spef
# The stage writes its view file, which has no recipe here, so make keeps the file's date from
# before the stage ran: the comparison also depends on the stage itself, or a run carried on in
# its folder keeps the last run's comparison
$(OUT)/reports/view_4_1_cts_compare.txt: $(OUT)/4_1_cts.odb
$(OUT)/reports/view_6_final_compare.txt: $(OUT)/6_final.spef
check-view-tree: $(OUT)/reports/view_4_1_cts_compare.txt
check-view-final: $(OUT)/reports/view_6_final_compare.txt

# A fresh figure moved by 2 ps must fail the comparison, with the misses listed as for the stage
check-view-bad: $(OUT)/reports/view_4_1_cts_compare.txt
	awk '{ $$3 = sprintf("%.2f", $$3 + 2) } { print }' $(OUT)/reports/view_4_1_cts_slow.txt > $(OUT)/reports/view_bad_slow.txt
	! python3 flow/compare_views.py $(OUT)/reports/view_4_1_cts.txt $(OUT)/reports/view_bad_slow.txt \
	  $(OUT)/reports/view_4_1_cts_fast.txt --listed $(VIEW_PENDING) $(call view_key,4_1_cts)

# A row that names as a miss a figure which passes must fail the comparison, and so must a list
# without the tree's row, where the project's list has one
check-view-listed-bad: $(OUT)/reports/view_4_1_cts_compare.txt
	grep -v '^$(call view_key,4_1_cts)[[:space:]]' $(VIEW_PENDING) > $(OUT)/reports/view_bad_pending_none.txt || true
	awk '$$1 == "slow" { printf "$(call view_key,4_1_cts)    slow setup stage %+.2f fresh %+.2f\n", $$3, $$3 }' \
	  $(OUT)/reports/view_4_1_cts.txt > $(OUT)/reports/view_bad_pending_stale.txt
	! python3 flow/compare_views.py $(OUT)/reports/view_4_1_cts.txt $(OUT)/reports/view_4_1_cts_slow.txt \
	  $(OUT)/reports/view_4_1_cts_fast.txt --listed $(OUT)/reports/view_bad_pending_stale.txt $(call view_key,4_1_cts)
	if grep -q '^$(call view_key,4_1_cts)[[:space:]]' $(VIEW_PENDING); then \
	  ! python3 flow/compare_views.py $(OUT)/reports/view_4_1_cts.txt $(OUT)/reports/view_4_1_cts_slow.txt \
	    $(OUT)/reports/view_4_1_cts_fast.txt --listed $(OUT)/reports/view_bad_pending_none.txt $(call view_key,4_1_cts); \
	fi

# TEST-MODE HOLD
$(OUT)/4_2_test_hold.odb: $(OUT)/4_1_cts.odb $(SIG)/4_2_test_hold
	TEST_HOLD_STEP=baseline $(OPENROAD) flow/test_hold.tcl 2>&1 | tee $(LOG)/4_2_test_hold.log
	TEST_HOLD_STEP=repair $(OPENROAD) flow/test_hold.tcl 2>&1 | tee -a $(LOG)/4_2_test_hold.log
	TEST_HOLD_STEP=check $(OPENROAD) flow/test_hold.tcl 2>&1 | tee -a $(LOG)/4_2_test_hold.log || { rm -f $@; exit 1; }

# The tree is judged at all three corners before routing, and clock slew at TT must meet its target
$(OUT)/reports/clock_4_2_test_hold.txt: $(OUT)/4_2_test_hold.odb $(SIG)/clock_report
	CLOCK_STAGE=4_2_test_hold $(MAKE) report-clock

# ROUTING
# Global routing is judged on its own. Detailed routing refuses a global route with overflow.
grt: $(OUT)/5_1_grt.odb
$(OUT)/5_1_grt.odb: $(OUT)/4_2_test_hold.odb $(OUT)/reports/clock_4_2_test_hold.txt $(SIG)/5_1_grt
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG)/5_1_grt.log

route: $(OUT)/5_2_route.odb
$(OUT)/5_2_route.odb: $(OUT)/5_1_grt.odb $(SIG)/5_2_route
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOG)/5_2_route.log

# TIMING ECO
# Extracted in a session of its own. Each test mode lists its hold misses in a session of its own,
# and the repair session pads them and repairs func. Only the nets that changed are routed again,
# with every other net held as it is. The router misses corner spacing against held nets (one M3
# marker beside a kernel bank in run r5), so its checker looks again around the routed nets, and
# the nets beside each marker are routed too in the next round.
$(OUT)/5_2_route.spef: $(OUT)/5_2_route.odb $(SIG)/5_2_extract
	EXTRACT_STAGE=5_2_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOG)/5_2_extract.log
$(OUT)/reports/eco_%.txt: $(OUT)/5_2_route.odb $(OUT)/5_2_route.spef $(SIG)/5_3_eco
	ECO_STEP=find ECO_MODE=$* $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOG)/5_3_eco_$*.log
eco: $(OUT)/5_3_eco.odb
$(OUT)/5_3_eco.odb: $(OUT)/5_2_route.odb $(OUT)/5_2_route.spef $(OUT)/reports/eco_capture.txt $(OUT)/reports/eco_shift.txt \
  $(SIG)/5_3_eco $(SIG)/5_3_route_held
	rm -f $(OUT)/5_3_eco_placed.odb
	ECO_STEP=repair $(OPENROAD) flow/eco_timing.tcl 2>&1 | tee $(LOG)/5_3_eco.log
	if [ -f $(OUT)/5_3_eco_placed.odb ]; then \
	  cp $(OUT)/reports/eco_nets.txt $(OUT)/reports/eco_open.txt; \
	  for round in 1 2 3; do \
	    HELD_SOURCE=$(OUT)/5_3_eco_placed.odb HELD_NETS=$(OUT)/reports/eco_open.txt HELD_REPORT=$(OUT)/reports/eco_drc.rpt \
	    HELD_TARGET=$@ $(PYTHON_DB) flow/route_held.py 2>&1 | tee $(LOG)/5_3_route_held_$$round.log || exit 1; \
	    $(PYTHON_DB) flow/check_route.py $@ $(OUT)/reports/eco_check.rpt $(OUT)/reports/eco_open.txt \
	      2>&1 | tee $(LOG)/5_3_check_$$round.log && exit 0; \
	    grep -o 'net:[^ ]*' $(OUT)/reports/eco_check.rpt | cut -c5- >> $(OUT)/reports/eco_open.txt; \
	  done; \
	  rm -f $@; exit 1; \
	fi
	test -f $@

# FINAL
final: $(OUT)/6_final.odb $(OUT)/6_final.gds
$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v &: $(OUT)/$(ROUTED_STAGE).odb $(SIG)/6_final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOG)/6_final.log
$(OUT)/6_final.gds: $(OUT)/6_final.def $(SIG)/6_gds
	$(KLAYOUT) flow/gds.py 2>&1 | tee $(LOG)/6_gds.log

# REPORTS
$(OUT)/6_final.spef: $(OUT)/6_final.odb $(SIG)/6_report
	$(OPENROAD) flow/report_final.tcl 2>&1 | tee $(LOG)/6_report.log
report-final: $(OUT)/6_final.spef

# Reports read a stage as it stands and never rebuild it
report-clock: flow/clock_report.tcl
	test -f $(OUT)/$(CLOCK_STAGE).odb
	mkdir -p $(OUT)/reports
	rm -f $(OUT)/reports/clock_$(CLOCK_STAGE).txt
	for corner in SS TT FF; do \
	  CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl 2>&1 | tee -a $(LOG)/clock_report.log || exit 1; \
	done
	cat $(OUT)/reports/clock_$(CLOCK_STAGE).txt

# POWER SOURCES
# Sign-off feeds static IR where the chip's M8 straps cross the M7 straps of this database
POWER_SOURCES := signoff/uppingham.sources.toml
power-sources: $(POWER_SOURCES)
$(POWER_SOURCES): $(OUT)/6_final.odb $(SIG)/power_sources
	$(PYTHON_DB) scripts/power_sources.py $< $@ 2>&1 | tee $(LOG)/power_sources.log

# HAND-OFF VIEWS
views: $(HANDOFF)/$(TOP)_SS.lib $(HANDOFF)/$(TOP)_TT.lib $(HANDOFF)/$(TOP)_FF.lib \
  $(HANDOFF)/func.sdc $(HANDOFF)/capture.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/$(TOP).lef
handoff: views $(HANDOFF)/scan_chains.txt handoff-b

$(HANDOFF)/$(TOP)_%.lib: $(OUT)/6_final.spef $(SIG)/views
	VIEW=liberty VIEW_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_$*.log
$(HANDOFF)/%.sdc: $(OUT)/6_final.spef $(SIG)/views
	VIEW=sdc VIEW_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_$*.log
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(HANDOFF)/$(TOP).gds &: \
  $(OUT)/6_final.spef $(OUT)/6_final.gds $(SIG)/views
	VIEW=physical $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_physical.log

# SCAN CHAIN LIST
# Every chain of the final database in shift order, for the test program
SIG_scan_chains := scripts/scan_chain_list.py
.PHONY: scan-chains-bad
$(HANDOFF)/scan_chains.txt: $(OUT)/6_final.odb $(SIG)/scan_chains
	mkdir -p $(HANDOFF) $(LOG)
	$(PYTHON_DB) scripts/scan_chain_list.py $< $@ 2>&1 | tee $(LOG)/scan_chains.log

# The list must be refused on copies of the final database with one chain open, branched, looped
# or ended on the wrong port, with one scan port missing, and with no scan port at all
scan-chains-bad: $(OUT)/6_final.odb
	mkdir -p $(LOG)
	tests/scan_chain_list/run.sh $< $(OUT)/bad_chain 2>&1 | tee $(LOG)/scan_chains_bad.log

# LAYOUT PICTURE
# The final GDS with faint routing layers, under the SRAM outlines and names, the Gabor array
# and the pin edges read from the final database, for the README and the run records
SIG_layout_picture := flow/layout_marks.py flow/draw_layout.py
.PHONY: picture
picture: $(OUT)/reports/layout.png
$(OUT)/reports/layout.png: $(OUT)/6_final.gds $(OUT)/6_final.odb $(SIG)/layout_picture
	mkdir -p $(OUT)/reports $(LOG)
	$(PYTHON_DB) flow/layout_marks.py $(OUT)/6_final.odb $(OUT)/reports/layout_marks.json 2>&1 | tee $(LOG)/layout_picture.log
	klayout -zz -r flow/draw_layout.py -rd gds=$< -rd marks=$(OUT)/reports/layout_marks.json -rd image=$@ -rd size=1200 \
	  2>&1 | tee -a $(LOG)/layout_picture.log
