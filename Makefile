DESIGN ?= rct_slice
THREADS ?= 8
# the detailed router alone scales to most of the machine
ROUTE_THREADS ?= 14
BUILD ?= build/$(DESIGN)

export FLOW_THREADS := $(THREADS)
export DESIGN_CONFIG := flow/$(DESIGN)/setup.tcl
export BLOCK_DIR := flow/$(DESIGN)
export BUILD_DIR := $(BUILD)
export FLOW_SDC := constraints/$(DESIGN)_func.sdc
export SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ROUTE_OPENROAD := openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
RUN := python3 flow/lib/run_stage.py
LIB := flow/lib/common.tcl $(DESIGN_CONFIG)
DB = $(BUILD)/$(1)/$(DESIGN).odb

.PHONY: ci cases fourstate all synth floorplan scan_replace global_place scan_stitch detail_place place \
	cts scan_restitch cts_repair global_route detail_route eco_route eco_repair eco eco_setup final views update-views route-reports check-slvt-bad check-clock-report-bad reports facts check-floorplan \
	check-floorplan-bad ci-flow early signoff clean realign-sweep

all: reports

synth:
	$(RUN) $(BUILD)/synth --inputs design.json $(RTL_FILES) flow/lib/synth.tcl $(DESIGN_CONFIG) \
	  --outputs $(BUILD)/synth/$(DESIGN).v -- yosys -c flow/lib/synth.tcl

floorplan: synth
	$(RUN) $(BUILD)/floorplan --inputs $(BUILD)/synth/$(DESIGN).v $(FLOW_SDC) $(LIB) flow/lib/floorplan.tcl \
	  $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl \
	  --outputs $(call DB,floorplan) -- $(OPENROAD) flow/lib/floorplan.tcl

scan_replace: floorplan
	$(RUN) $(BUILD)/scan_replace --inputs $(call DB,floorplan) $(FLOW_SDC) $(LIB) flow/lib/scan_replace.tcl \
	  --outputs $(call DB,scan_replace) -- $(OPENROAD) flow/lib/scan_replace.tcl

global_place: scan_replace
	$(RUN) $(BUILD)/global_place --inputs $(call DB,scan_replace) $(FLOW_SDC) $(LIB) flow/lib/global_place.tcl \
	  flow/lib/scan_enable_tree.tcl \
	  --outputs $(call DB,global_place) -- $(OPENROAD) flow/lib/global_place.tcl

scan_stitch: global_place
	$(RUN) $(BUILD)/scan_stitch --inputs $(call DB,global_place) $(FLOW_SDC) $(LIB) flow/lib/scan_stitch.tcl \
	  --outputs $(call DB,scan_stitch) -- $(OPENROAD) flow/lib/scan_stitch.tcl

detail_place: scan_stitch
	$(RUN) $(BUILD)/detail_place --inputs $(call DB,scan_stitch) $(FLOW_SDC) $(LIB) flow/lib/detail_place.tcl \
	  --outputs $(call DB,detail_place) -- $(OPENROAD) flow/lib/detail_place.tcl

place: detail_place
	$(RUN) $(BUILD)/place --inputs $(call DB,detail_place) $(FLOW_SDC) $(LIB) flow/lib/repair_place.tcl \
	  --outputs $(call DB,place) -- $(OPENROAD) flow/lib/repair_place.tcl

cts: place
	$(RUN) $(BUILD)/cts --inputs $(call DB,place) $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl flow/lib/cts.tcl \
	  --outputs $(call DB,cts) -- $(OPENROAD) flow/lib/cts.tcl

scan_restitch: cts
	$(RUN) $(BUILD)/scan_restitch --inputs $(call DB,cts) $(FLOW_SDC) $(LIB) flow/lib/scan_restitch.tcl \
	  --outputs $(call DB,scan_restitch) $(BUILD)/scan_restitch/chains.txt -- $(OPENROAD) flow/lib/scan_restitch.tcl

cts_repair: scan_restitch
	$(RUN) $(BUILD)/cts_repair --inputs $(call DB,scan_restitch) $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl flow/lib/cts_repair.tcl \
	  --outputs $(call DB,cts_repair) -- bash -c "mkdir -p $(BUILD)/cts_slow \
	  && REPAIR_CORNER=slow REPAIR_FROM=scan_restitch REPAIR_TO=cts_slow $(OPENROAD) flow/lib/cts_repair.tcl \
	  && REPAIR_CORNER=fast REPAIR_FROM=cts_slow REPAIR_TO=cts_repair $(OPENROAD) flow/lib/cts_repair.tcl"

# sessions of one corner each: setup at SS, hold at FF, hold in shift mode at
# SS and FF, then setup and hold at SS again
global_route: cts_repair
	$(RUN) $(BUILD)/global_route --inputs $(call DB,cts_repair) $(FLOW_SDC) $(SHIFT_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl \
	  $(BLOCK_DIR)/route.tcl flow/lib/global_route.tcl \
	  --outputs $(call DB,global_route) -- bash -c "mkdir -p $(BUILD)/global_route_slow $(BUILD)/global_route_fast \
	  $(BUILD)/global_route_shift_slow $(BUILD)/global_route_shift_fast \
	  && REPAIR_CORNER=slow REPAIR_FROM=cts_repair REPAIR_TO=global_route_slow $(OPENROAD) flow/lib/global_route.tcl \
	  && REPAIR_CORNER=fast REPAIR_FROM=global_route_slow REPAIR_TO=global_route_fast $(OPENROAD) flow/lib/global_route.tcl \
	  && REPAIR_MODE=shift REPAIR_CORNER=slow REPAIR_FROM=global_route_fast REPAIR_TO=global_route_shift_slow $(OPENROAD) flow/lib/global_route.tcl \
	  && REPAIR_MODE=shift REPAIR_CORNER=fast REPAIR_FROM=global_route_shift_slow REPAIR_TO=global_route_shift_fast $(OPENROAD) flow/lib/global_route.tcl \
	  && REPAIR_CORNER=slow REPAIR_FROM=global_route_shift_fast REPAIR_TO=global_route $(OPENROAD) flow/lib/global_route.tcl"

# the SS ECO runs in the detailed router's session, and every net is then
# routed again in a new session. The cell ECO after it routes only the nets
# that it changes, and FF hold and then SS setup are repaired by threshold
# voltage swaps alone, which keep the routes
detail_route: global_route
	FLOW_THREADS=$(ROUTE_THREADS) $(RUN) $(BUILD)/detail_route --inputs $(call DB,global_route) $(FLOW_SDC) $(LIB) \
	  $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl flow/lib/detail_route.tcl flow/lib/eco.tcl flow/lib/route_nets.tcl \
	  flow/lib/extract.tcl --outputs $(call DB,detail_route) $(call DB,eco_slow) $(BUILD)/eco_slow/all.guide \
	  -- $(ROUTE_OPENROAD) flow/lib/detail_route.tcl

eco_route: detail_route
	FLOW_THREADS=$(ROUTE_THREADS) ECO_FROM=eco_slow ECO_TO=eco_route $(RUN) $(BUILD)/eco_route \
	  --inputs $(call DB,eco_slow) $(BUILD)/eco_slow/all.guide $(FLOW_SDC) $(LIB) \
	  $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl flow/lib/route_nets.tcl flow/lib/eco_route.tcl \
	  --outputs $(call DB,eco_route) -- $(ROUTE_OPENROAD) flow/lib/eco_route.tcl

# hold at FF and slew at SS and FF are repaired with cells on the routed
# database, in a plan pass at FF and an edit pass at SS that routes the
# changed nets; a second round repairs what the first round's routing moved
ECO_REPAIR = $(ROUTE_OPENROAD) flow/lib/eco_repair.tcl
eco_repair: eco_route
	FLOW_THREADS=$(ROUTE_THREADS) $(RUN) $(BUILD)/eco_repair \
	  --inputs $(call DB,eco_route) $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl \
	  $(BLOCK_DIR)/eco.tcl flow/lib/eco_repair.tcl flow/lib/extract.tcl --outputs $(call DB,eco_repair) \
	  -- bash -c "export ECO_FROM=eco_route ECO_TO=eco_repair_1 && ECO_PASS=plan $(ECO_REPAIR) && ECO_PASS=edit $(ECO_REPAIR) \
	  && export ECO_FROM=eco_repair_1 ECO_TO=eco_repair && ECO_PASS=plan $(ECO_REPAIR) && ECO_PASS=edit $(ECO_REPAIR)"

eco: eco_repair
	FLOW_THREADS=$(ROUTE_THREADS) ECO_FROM=eco_repair ECO_TO=eco $(RUN) $(BUILD)/eco \
	  --inputs $(call DB,eco_repair) $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl \
	  flow/lib/eco_hold.tcl flow/lib/extract.tcl --outputs $(call DB,eco) $(BUILD)/eco/$(DESIGN)_repaired.spef \
	  -- $(ROUTE_OPENROAD) flow/lib/eco_hold.tcl

eco_setup: eco
	ECO_FROM=eco ECO_TO=eco_setup $(RUN) $(BUILD)/eco_setup --inputs $(call DB,eco) $(BUILD)/eco/$(DESIGN)_repaired.spef \
	  $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/route.tcl flow/lib/eco_setup.tcl \
	  --outputs $(call DB,eco_setup) -- $(OPENROAD) flow/lib/eco_setup.tcl

final: eco_setup
	$(RUN) $(BUILD)/final --inputs $(call DB,eco_setup) $(LIB) $(BLOCK_DIR)/finish.tcl flow/lib/finish.tcl \
	  --outputs $(call DB,final) $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v \
	  -- $(OPENROAD) flow/lib/finish.tcl

# hand-off views of the routed block in build/views, from the database that
# make final leaves; each timing model is written in a session of its own,
# and the skew report keeps its own verdict, since its misses are open items
VIEWS ?= build/views
VIEW_CORNERS := slow:SS typical:TT fast:FF

views:
	VIEWS_DIR=$(VIEWS) $(RUN) $(BUILD)/views --inputs $(call DB,final) $(LIB) $(BLOCK_DIR)/finish.tcl flow/lib/views.tcl \
	  --outputs $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
	  -- $(OPENROAD) flow/lib/views.tcl
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%:*}; tag=$${pair#*:}; \
	  VIEWS_DIR=$(VIEWS) VIEWS_WORK_DIR=$(BUILD)/views_$$tag VIEWS_CORNER=$$corner \
	    $(RUN) $(BUILD)/views_$$tag --inputs $(call DB,final) $(FLOW_SDC) $(LIB) flow/lib/views_liberty.tcl \
	    --outputs $(VIEWS)/$(DESIGN)_$$tag.lib $(VIEWS)/$(DESIGN)_$$tag.spef \
	    -- $(OPENROAD) flow/lib/views_liberty.tcl || exit 1; \
	done
	PIN_ORDER_DB=$(call DB,final) PIN_ORDER_OUT=$(VIEWS)/$(DESIGN)_pins.txt \
	  $(RUN) $(BUILD)/views_pins --inputs $(call DB,final) $(FLOW_SDC) $(LIB) scripts/pin_order.tcl \
	  --outputs $(VIEWS)/$(DESIGN)_pins.txt -- $(OPENROAD) scripts/pin_order.tcl
	cp $(BUILD)/final/$(DESIGN).gds constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(VIEWS)/
	$(RUN) $(BUILD)/views_clocks --inputs $(call DB,final) $(FLOW_SDC) $(LIB) $(BLOCK_DIR)/clock.tcl \
	  scripts/clock_report.sh scripts/clock_report.tcl --outputs $(VIEWS)/clock_report.txt \
	  -- bash -c "rm -f build/clock_report/clock_report.txt; bash scripts/clock_report.sh $(call DB,final); \
	  cp build/clock_report/clock_report.txt $(VIEWS)/clock_report.txt"

# the committed abstract, timing models and pin order table, from build/views
update-views: views
	mkdir -p views
	cp $(VIEWS)/$(DESIGN).lef $(foreach tag,SS TT FF,$(VIEWS)/$(DESIGN)_$(tag).lib) $(VIEWS)/$(DESIGN)_pins.txt views/

reports: place
	$(RUN) $(BUILD)/reports --inputs $(call DB,place) $(FLOW_SDC) $(LIB) flow/lib/report.tcl \
	  --outputs $(BUILD)/reports/place/excerpt.txt -- $(OPENROAD) flow/lib/report.tcl
	IMAGE_STAGE=place $(RUN) $(BUILD)/image --inputs $(call DB,place) $(LIB) flow/lib/image.tcl flow/lib/image.py flow/lib/image_units.py \
	  --outputs $(BUILD)/reports/$(DESIGN)_place.png -- $(OPENROAD) flow/lib/image.tcl

route-reports: final
	REPORT_STAGE=final $(RUN) $(BUILD)/report_final --inputs $(call DB,final) $(FLOW_SDC) $(LIB) flow/lib/report.tcl \
	  --outputs $(BUILD)/reports/final/excerpt.txt -- $(OPENROAD) flow/lib/report.tcl
	IMAGE_STAGE=final $(RUN) $(BUILD)/image_final --inputs $(call DB,final) $(LIB) flow/lib/image.tcl flow/lib/image.py \
	  flow/lib/image_units.py --outputs $(BUILD)/reports/$(DESIGN)_final.png -- $(OPENROAD) flow/lib/image.tcl

# the SLVT limit must fail the report when set below the block's share
check-slvt-bad: final
	@mkdir -p $(BUILD)/slvt_bad; REPORT_STAGE=final SLVT_LIMIT_PCT=1 REPORT_DIR=$(BUILD)/slvt_bad \
	  $(OPENROAD) flow/lib/report.tcl > $(BUILD)/slvt_bad/report.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL SLVT share" $(BUILD)/slvt_bad/report.log; then \
	    echo "the final report failed on a 1% SLVT limit, as it must"; \
	  else \
	    echo "the final report did not fail on a 1% SLVT limit (exit $$status)"; exit 1; \
	  fi

# the clock report must fail when one clk_half register that takes data from
# clk_core is clocked 150 ps late, and on the rows that name it
check-clock-report-bad: final
	@bash scripts/clock_report.sh --case tests/cases/clock_late_register.case $(call DB,final) \
	  > $(BUILD)/clock_report_bad.txt 2>&1; status=$$?; cat $(BUILD)/clock_report_bad.txt; \
	  if [ $$status -ne 0 ] && grep -q "skew clk_core / clk_half .*FAIL" $(BUILD)/clock_report_bad.txt; then \
	    echo "the clock report failed on the late register, as it must"; \
	  else \
	    echo "the clock report did not fail on the late register (exit $$status)"; exit 1; \
	  fi

# floorplan and scan targets: utilization after scan replacement, the rest once stitched
facts: scan_stitch
	FACTS_STAGE=scan_replace FACTS_FILE=$(BUILD)/facts_floorplan/floorplan.facts \
	  $(RUN) $(BUILD)/facts_floorplan --inputs $(call DB,scan_replace) $(LIB) flow/lib/facts.tcl \
	  --outputs $(BUILD)/facts_floorplan/floorplan.facts -- $(OPENROAD) flow/lib/facts.tcl
	FACTS_STAGE=scan_stitch FACTS_FILE=$(BUILD)/facts_placed/placed.facts \
	  $(RUN) $(BUILD)/facts_placed --inputs $(call DB,scan_stitch) $(LIB) flow/lib/facts.tcl \
	  --outputs $(BUILD)/facts_placed/placed.facts -- $(OPENROAD) flow/lib/facts.tcl

check-floorplan: facts
	python3 scripts/check_floorplan.py $(BUILD)/facts_floorplan/floorplan.facts $(BUILD)/facts_placed/placed.facts

# the check must fail on a facts file whose result_valid sits on the north edge,
# and for that reason alone
check-floorplan-bad:
	@mkdir -p $(BUILD); python3 scripts/check_floorplan.py tests/cases/floorplan_pin_wrong_edge.facts > $(BUILD)/check_floorplan_bad.txt; \
	  status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  pin sides: result_valid on the north edge" $(BUILD)/check_floorplan_bad.txt \
	    && [ $$(grep -c "^FAIL" $(BUILD)/check_floorplan_bad.txt) -eq 1 ]; then \
	    echo "check_floorplan.py failed on the bad input, as it must"; \
	  else \
	    echo "check_floorplan.py did not fail on the misplaced pin alone (exit $$status)"; exit 1; \
	  fi

# the proof of the crossbar's decode window must fail on a select window one
# slot longer than the decode window, with a counterexample from reset
check-decode-window-bad:
	@mkdir -p $(BUILD); bash tests/decode_window/run.sh --crossbar tests/cases/decode_window_late_select.sv \
	  > $(BUILD)/decode_window_bad.txt 2>&1; status=$$?; cat $(BUILD)/decode_window_bad.txt; \
	  if [ $$status -ne 0 ] && grep -q "^decode_window: FAIL, counterexample from zeros" $(BUILD)/decode_window_bad.txt; then \
	    echo "the decode window proof failed on the late select window, as it must"; \
	  else \
	    echo "the decode window proof did not fail on the late select window (exit $$status)"; exit 1; \
	  fi

# and on a crossbar whose one-hot select drives an output port, for that reason
check-decode-window-structure-bad:
	@mkdir -p $(BUILD); bash tests/decode_window/run.sh --crossbar tests/cases/decode_window_hot_output.sv \
	  > $(BUILD)/decode_window_structure_bad.txt 2>&1; status=$$?; cat $(BUILD)/decode_window_structure_bad.txt; \
	  if [ $$status -ne 0 ] && grep -q "^decode_window: FAIL, the crossbar's structure differs (ERROR: Assertion failed: selection is not empty: @reach o:\* %i)" \
	    $(BUILD)/decode_window_structure_bad.txt; then \
	    echo "the decode window proof failed on the select that drives a port, as it must"; \
	  else \
	    echo "the decode window proof did not fail on the select that drives a port (exit $$status)"; exit 1; \
	  fi

ci-flow: check-floorplan-bad check-floorplan

early: place
	signoff run signoff/$(DESIGN).toml --early $(call DB,place) --out build/flow/early

clean:
	rm -rf $(BUILD)

signoff:
	bash scripts/signoff.sh

# continuous integration: function checks, four-state simulation, the flow
# through global placement with the floorplan check, and the early sign-off run
ci:
	bash scripts/ci.sh

cases:
	python3 model/make_cases.py

# The realignment runs and threshold_commit at N = 4, 8 and 16; a quiet
# threshold that goes live early shows only in the longer sweep of N = 4.
# The bench may not override the design's parameters and iverilog does not
# read the RTL, so read_slang elaborates the RTL at each N first, as for the
# four-state run.
SWEEP_DIR ?= build/tb_realign
SWEEP_RUNS ?= realign realign_count realign_rank realign_rows realign_rows_restart realign_close realign_close_random1 realign_close_random2 realign_close_random3 threshold_commit
SWEEP_N ?= 4 8 16
SWEEP_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

realign-sweep:
	@[ -n "$$FLOW_HOME" ] || { echo "FLOW_HOME is not set"; exit 1; }; \
	cells=$$FLOW_HOME/platforms/asap7/verilog/stdcell; lib=$$FLOW_HOME/platforms/asap7/lib/NLDM; \
	status=0; \
	for n in $(SWEEP_N); do \
	  out=$(SWEEP_DIR)/n$$n; mkdir -p $$out; rm -f $$out/*.log $$out/bench.vvp; \
	  if ! yosys -q -l $$out/elaborate.log -p "read_liberty -lib $$lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz; \
	      read_liberty -lib $$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; read_verilog -lib sim/fakeram7_256x32.sv; \
	      read_slang -G TOWERS_PER_CYCLE=$$n --top $(DESIGN) $(RTL_FILES); hierarchy -check -top $(DESIGN); proc; opt_clean; \
	      write_verilog -noattr $$out/$(DESIGN).v" > /dev/null 2>&1; then \
	    echo "N = $$n: elaboration failed, see $$out/elaborate.log"; status=1; continue; \
	  fi; \
	  if ! iverilog -g2012 -s $(DESIGN)_tb -o $$out/bench.vvp tb/$(DESIGN)_tb.sv sim/fakeram7_256x32.sv $$out/$(DESIGN).v \
	      $$cells/asap7sc7p5t_AO_RVT_TT_201020.v $$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$out/build.log 2>&1; then \
	    echo "N = $$n: the bench does not build, see $$out/build.log"; status=1; continue; \
	  fi; \
	  for run in $(SWEEP_RUNS); do \
	    test=$$run; [ -f tests/cases/$${run}_n$$n.exp ] && test=$${run}_n$$n; \
	    timeout 300 vvp -n $$out/bench.vvp +test=$$test +period_ns=$(SWEEP_PERIOD_NS) > $$out/$$test.log 2>&1; \
	    verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$out/$$test.log | tail -n 1); \
	    echo "N = $$n $$test: $${verdict:-no verdict, see $$out/$$test.log}"; \
	    if [ "$$verdict" != "BENCH PASS" ]; then \
	      grep -E "^$$test: " $$out/$$test.log | sed "s/^/    /"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

fourstate:
	bash tests/fourstate/run.sh
