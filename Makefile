# ===========================================================================
# Makefile -- monoceros_gc from RTL to a placed, scan-stitched design
# ===========================================================================

include tools/tools.mk

DESIGN  := monoceros_gc
BUILD   := build
PYTHON  ?= python3

.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_FILES),)
$(error design.json names no RTL files)
endif

SDC_FILES   := $(wildcard constraints/*.sdc)

# Models of the kit cells that the RTL instantiates, for the compiled benches
CELL_MODELS := tb/clock_gate_cell.sv tests/models/tie_cells.sv
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC_FILES)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

# Each stage reruns only when the content of its inputs changes: the hash
# file is rewritten only then, and the stage's result depends on it alone.
.PHONY: FORCE
FORCE:

define inputs_hash
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl runs/release_1.0/pin_order.txt $(FLOW_COMMON)
SCAN_INPUTS      := $(BUILD)/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(FLOW_COMMON)
GRID_INPUTS      := $(BUILD)/scan/$(DESIGN).odb flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS     := $(BUILD)/grid/$(DESIGN).odb flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON)

$(eval $(call inputs_hash,synth,$(SYNTH_INPUTS)))
$(eval $(call inputs_hash,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call inputs_hash,scan,$(SCAN_INPUTS)))
$(eval $(call inputs_hash,grid,$(GRID_INPUTS)))
$(eval $(call inputs_hash,place,$(PLACE_INPUTS)))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/rtl.f
	$(SYNTH) $(BUILD)/synth/rtl.f constraints/$(DESIGN).func.sdc $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth/synth.log; exit 1)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan/floorplan.log; exit 1)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha256
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/scan/scan.log 2>&1 || (tail -20 $(BUILD)/scan/scan.log; exit 1)

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha256
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/grid/grid.log 2>&1 || (tail -20 $(BUILD)/grid/grid.log; exit 1)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || (tail -20 $(BUILD)/place/place.log; exit 1)

.PHONY: synth floorplan scan grid place
synth:     $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan:      $(BUILD)/scan/$(DESIGN).odb
grid:      $(BUILD)/grid/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

.PHONY: utilization chains targets equiv picture early shift check-place
# Constraints, macros and supplies of the placed design; a constraint that
# matches nothing shows only as a warning of the timer, so the log is read.
CHECK_SDC_DIR ?= constraints
check-place: $(BUILD)/place/$(DESIGN).odb
	@for mode in func shift capture; do \
	    SDC_FILE=$(CHECK_SDC_DIR)/$(DESIGN).$$mode.sdc $(LAYOUT) flow/check_place.tcl > $(BUILD)/place/check.$$mode.log 2>&1 \
	        || { grep "CHECK\|unconnected" $(BUILD)/place/check.$$mode.log | head -40; exit 1; }; \
	    if grep -n "not found" $(BUILD)/place/check.$$mode.log; then echo "CHECK FAIL: a constraint of $$mode matches nothing"; exit 1; fi; \
	    sort $(BUILD)/place/untimed.$$mode.txt > $(BUILD)/place/untimed.$$mode.sorted; \
	done
	@comm -12 $(BUILD)/place/untimed.func.sorted $(BUILD)/place/untimed.shift.sorted \
	    | comm -12 - $(BUILD)/place/untimed.capture.sorted > $(BUILD)/place/untimed.txt
	@if [ -s $(BUILD)/place/untimed.txt ]; then head -20 $(BUILD)/place/untimed.txt; echo "CHECK FAIL: untimed in every mode"; exit 1; fi
	@echo "CHECK PASS: placed design in all three modes"

utilization: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/utilization.py $(BUILD)/place/$(DESIGN).def

chains: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/scan_chains.py $(BUILD)/place/$(DESIGN).v $(BUILD)/place/scan_chains.txt

targets: $(BUILD)/place/$(DESIGN).odb
	$(PYTHON) scripts/check_targets.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/scan_chains.txt \
	    --settings flow/settings.tcl --output $(BUILD)/targets/targets.txt

equiv: $(BUILD)/place/$(DESIGN).odb
	$(EQUIVALENCE) $(DESIGN) $(BUILD)/synth/rtl.f $(BUILD)/place/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv

# Cells, area and power by unit and class. The layout and power part is
# reported only where AREA_BUILD holds a routed netlist and its sign-off power.
AREA_BUILD  ?= $(BUILD)
AREA_ROUTED := $(wildcard $(AREA_BUILD)/final/$(DESIGN).v)
AREA_POWER  := $(wildcard $(AREA_BUILD)/signoff/$(DESIGN)/power/instances.tsv)
AREA_FLAT   := $(wildcard $(AREA_BUILD)/synth/$(DESIGN).v)

.PHONY: area-report
area-report:
	@mkdir -p $(BUILD)/synth_units $(BUILD)/area
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth_units/rtl.f
	$(SYNTH_UNITS) $(BUILD)/synth_units/rtl.f constraints/$(DESIGN).func.sdc $(BUILD)/synth_units > $(BUILD)/synth_units/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/synth_units/synth.log; exit 1)
	$(PYTHON) scripts/area_breakdown.py $(BUILD)/synth_units/$(DESIGN).units.v --usage $(BUILD)/synth_units/reports/cell_usage.rpt \
	    $(if $(and $(AREA_ROUTED),$(AREA_POWER)),--routed $(AREA_ROUTED) --power $(AREA_POWER) $(if $(AREA_FLAT),--synth $(AREA_FLAT))) \
	    --output $(BUILD)/area/breakdown.txt --csv $(BUILD)/area/breakdown.csv > /dev/null
	@cat $(BUILD)/area/breakdown.txt

# The layout is drawn at 1,000 px, since smaller cells drop out of the
# drawing, and then scaled down.
picture: $(BUILD)/place/$(DESIGN).odb
	PICTURE_STAGE=place PICTURE_FILE=$(BUILD)/place/$(DESIGN).full.png $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/$(DESIGN).full.png -resize 800x800 -colors 64 $(BUILD)/place/$(DESIGN).png

shift: $(BUILD)/place/$(DESIGN).odb
	REPORT_STAGE=place SDC_FILE=constraints/$(DESIGN).shift.sdc $(LAYOUT) flow/report_mode.tcl > $(BUILD)/place/shift.log 2>&1

early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/grid $(BUILD)/place

include flow/backend.mk
include tests/mbist/mbist.mk
include flow/memory_checks.mk
include flow/spare_checks.mk
include eco/eco.mk
include tests/proofs/proofs.mk
include flow/mask_checks.mk

# Endpoints that each timing exception covers on the routed design, one mode
# a session, and their sum over all modes
EXCEPTIONS_DIR ?= $(BUILD)/exceptions

.PHONY: exceptions
exceptions: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(EXCEPTIONS_DIR)
	@for mode in func shift capture; do \
	    BUILD_DIR=$(BUILD) SDC_FILE=constraints/$(DESIGN).$$mode.sdc EXCEPTIONS_FILE=$(EXCEPTIONS_DIR)/$$mode.txt \
	        $(LAYOUT) scripts/exception_endpoints.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 \
	        || { tail -20 $(EXCEPTIONS_DIR)/$$mode.log; exit 1; }; \
	    grep "^EXCEPTIONS" $(EXCEPTIONS_DIR)/$$mode.log; \
	done
	@awk '/^total/ { sum += $$8 } END { print "EXCEPTIONS all modes:", sum, "endpoints by exception" }' \
	    $(EXCEPTIONS_DIR)/func.txt $(EXCEPTIONS_DIR)/shift.txt $(EXCEPTIONS_DIR)/capture.txt

# ---------------------------------------------------------------------------
# Tests of every landing
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: model-check bench early-check test
model-check:
	$(PYTHON) tests/model_check.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench

early-check: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff/early

test: model-check bench eco-bench bench-sim xcheck-rtl fetch-check crossing-check mbist-faults mbist-kit-model place check-place targets spare-check-place sram-pins equiv early-check

# ---------------------------------------------------------------------------
# Scan shift, reset unknowns and fetch latency
# ---------------------------------------------------------------------------

# The routed netlist when there is one, else the placed one. The chain list
# comes from the stitch at placement.
CHECK_NETLIST := $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(BUILD)/place/$(DESIGN).v)
CHAIN_LIST    := $(BUILD)/place/scan_chains.txt

.PHONY: scan-sim xcheck xcheck-rtl xcheck-netlist fetch-check
scan-sim:
	$(SIM_CHECK) $(BUILD)/scan_sim scan_shift_tb $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(CHAIN_LIST)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(SIM_CHECK) $(BUILD)/xcheck/rtl reset_x_tb $(RTL_FILES) tests/xcheck/reset_x_tb.sv

xcheck-netlist:
	$(SIM_CHECK) $(BUILD)/xcheck/netlist reset_x_tb $(CHECK_NETLIST) tests/xcheck/reset_x_tb.sv

fetch-check:
	$(SIM_CHECK) $(BUILD)/fetch fetch_latency_tb $(RTL_FILES) tests/fetch/fetch_latency_tb.sv

# Proofs of the surviving mutants that change no port, about 20 minutes
.PHONY: mutant-proofs
mutant-proofs:
	$(MUTANT_EQUIVALENCE) $(BUILD)/mutant_proofs

# Induction proofs of mutants 24 and 26 with their controls, about 2 minutes
.PHONY: mutant-induction
mutant-induction:
	tests/proofs/mutant_induction.sh $(BUILD)/mutant_induction

# Induction proof over both clocks of the self-test's seed-2 mutant, with its
# controls, about 3 minutes
.PHONY: mbist-status-induction
mbist-status-induction:
	tests/proofs/mbist_status_induction.sh $(BUILD)/mbist_status_induction

# Long run across the line-number wrap, about 13 minutes in Verilator.
# LONG_RUN_MUTANT=tests/mutants/NAME.patch runs it on a patched copy of the RTL.
LONG_RUN_MUTANT ?=
LONG_RUN_JOBS   ?= 2
LONG_RUN_DIR    := $(BUILD)/long_run/$(if $(LONG_RUN_MUTANT),$(basename $(notdir $(LONG_RUN_MUTANT))),rtl)
LONG_RUN_FILES  := tb/tb_pkg.sv tb/tb_source.sv tb/tb_port_checks.sv $(CELL_MODELS) tb/long_run_tb.sv
SRAM_MODELS     := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                       RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v)

.PHONY: long-run
long-run:
	rm -rf $(LONG_RUN_DIR)
	mkdir -p $(LONG_RUN_DIR)
	cp -r rtl $(LONG_RUN_DIR)/rtl
	$(if $(LONG_RUN_MUTANT),patch -d $(LONG_RUN_DIR) -p1 < $(LONG_RUN_MUTANT))
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -O3 \
	    --x-assign unique --x-initial unique -j $(LONG_RUN_JOBS) --Mdir $(LONG_RUN_DIR)/obj --top-module long_run_tb -o long_run \
	    -I$(LONG_RUN_DIR)/rtl $(SRAM_MODELS) $(addprefix $(LONG_RUN_DIR)/,$(RTL_FILES)) $(LONG_RUN_FILES) \
	    > $(LONG_RUN_DIR)/build.log 2>&1 || (tail -20 $(LONG_RUN_DIR)/build.log; exit 1)
	stdbuf -oL $(LONG_RUN_DIR)/obj/long_run +case=long_run +period_ns=10 | tee $(LONG_RUN_DIR)/run.log
	@grep -q "^LONG RUN PASS" $(LONG_RUN_DIR)/run.log

# Case j_line_end, in which the last issue of every line waits for an empty
# slot, under half a minute in Verilator. LINE_END_MUTANT=tests/mutants/NAME.patch
# runs it on a patched copy of the RTL.
LINE_END_MUTANT ?=
LINE_END_DIR    := $(BUILD)/line_end/$(if $(LINE_END_MUTANT),$(basename $(notdir $(LINE_END_MUTANT))),rtl)

.PHONY: line-end line-end-case
line-end:
	rm -rf $(LINE_END_DIR)
	mkdir -p $(LINE_END_DIR)
	cp -r rtl $(LINE_END_DIR)/rtl
	$(if $(LINE_END_MUTANT),patch -d $(LINE_END_DIR) -p1 < $(LINE_END_MUTANT))
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(LONG_RUN_JOBS) --Mdir $(LINE_END_DIR)/obj --top-module monoceros_gc_tb -o bench \
	    -I$(LINE_END_DIR)/rtl $(SRAM_MODELS) $(addprefix $(LINE_END_DIR)/,$(RTL_FILES)) $(CELL_MODELS) $(TB_FILES) \
	    > $(LINE_END_DIR)/build.log 2>&1 || (tail -20 $(LINE_END_DIR)/build.log; exit 1)
	timeout 300 $(LINE_END_DIR)/obj/bench +test=j_line_end +seed=1 +period_ns=10 > $(LINE_END_DIR)/run.log 2>&1; \
	    status=$$?; grep -v "^- " $(LINE_END_DIR)/run.log | tail -5; \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|%Error" $(LINE_END_DIR)/run.log || [ "$$(grep -v "^- " $(LINE_END_DIR)/run.log | tail -1)" != "BENCH PASS" ]; then \
	        echo "LINE END FAIL"; exit 1; fi; \
	    echo "LINE END PASS"

# The case is written by its own generator with the reference model
line-end-case:
	$(PYTHON) tests/line_end/gen_line_end.py

# Cases l_tile_loading and k_commit_repeat of review findings S7 and S5, in
# Verilator in about a minute. The COMMIT cuts need their own bench around the
# testbench. REVIEW_MUTANT=tests/mutants/NAME.patch runs both on a patched copy
# of the RTL. tests/review/gen_review_cases.py writes the cases.
REVIEW_MUTANT ?=
REVIEW_DIR    := $(BUILD)/review/$(if $(REVIEW_MUTANT),$(basename $(notdir $(REVIEW_MUTANT))),rtl)
REVIEW_BUILD   = verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                     --x-assign unique --x-initial unique -j $(LONG_RUN_JOBS) -o bench -I$(REVIEW_DIR)/rtl $(SRAM_MODELS) \
                     $(addprefix $(REVIEW_DIR)/,$(RTL_FILES)) $(CELL_MODELS) $(TB_FILES)

.PHONY: review-runs
review-runs:
	rm -rf $(REVIEW_DIR)
	mkdir -p $(REVIEW_DIR)
	cp -r rtl $(REVIEW_DIR)/rtl
	$(if $(REVIEW_MUTANT),patch -d $(REVIEW_DIR) -p1 < $(REVIEW_MUTANT))
	$(REVIEW_BUILD) --Mdir $(REVIEW_DIR)/bench --top-module monoceros_gc_tb \
	    > $(REVIEW_DIR)/bench.log 2>&1 || (tail -20 $(REVIEW_DIR)/bench.log; exit 1)
	$(REVIEW_BUILD) tests/review/commit_cut_tb.sv --Mdir $(REVIEW_DIR)/commit_cut --top-module commit_cut_tb \
	    > $(REVIEW_DIR)/commit_cut.log 2>&1 || (tail -20 $(REVIEW_DIR)/commit_cut.log; exit 1)
	@failed=0; \
	for run in l_tile_loading:bench k_commit_repeat:commit_cut; do \
	    test=$${run%%:*}; log=$(REVIEW_DIR)/$$test.log; \
	    timeout 300 $(REVIEW_DIR)/$${run#*:}/bench +test=$$test +seed=1 +period_ns=10 > $$log 2>&1; \
	    status=$$?; echo "$$test:"; grep "^commit cut\|^ERROR\|^MISMATCH" $$log | head -6; grep -v "^- " $$log | tail -1; \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|%Error" $$log || [ "$$(grep -v "^- " $$log | tail -1)" != "BENCH PASS" ]; then \
	        failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "REVIEW RUNS FAIL"; exit 1; fi; \
	echo "REVIEW RUNS PASS"

# Case m_dropped_writes, in which every configuration register and COMMIT is
# written while a commit is pending, in Verilator in under a minute.
# DROPPED_WRITES_MUTANT=tests/mutants/NAME.patch runs it on a patched copy of
# the RTL. tests/dropped_writes/gen_dropped_writes.py writes the case.
DROPPED_WRITES_MUTANT ?=
DROPPED_WRITES_DIR    := $(BUILD)/dropped_writes/$(if $(DROPPED_WRITES_MUTANT),$(basename $(notdir $(DROPPED_WRITES_MUTANT))),rtl)

.PHONY: dropped-writes dropped-writes-case
dropped-writes:
	rm -rf $(DROPPED_WRITES_DIR)
	mkdir -p $(DROPPED_WRITES_DIR)
	cp -r rtl $(DROPPED_WRITES_DIR)/rtl
	$(if $(DROPPED_WRITES_MUTANT),patch -d $(DROPPED_WRITES_DIR) -p1 < $(DROPPED_WRITES_MUTANT))
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(LONG_RUN_JOBS) --Mdir $(DROPPED_WRITES_DIR)/obj --top-module monoceros_gc_tb -o bench \
	    -I$(DROPPED_WRITES_DIR)/rtl $(SRAM_MODELS) $(addprefix $(DROPPED_WRITES_DIR)/,$(RTL_FILES)) $(CELL_MODELS) $(TB_FILES) \
	    > $(DROPPED_WRITES_DIR)/build.log 2>&1 || (tail -20 $(DROPPED_WRITES_DIR)/build.log; exit 1)
	timeout 120 $(DROPPED_WRITES_DIR)/obj/bench +test=m_dropped_writes +seed=1 +period_ns=10 > $(DROPPED_WRITES_DIR)/run.log 2>&1; \
	    status=$$?; grep "^ERROR\|^MISMATCH" $(DROPPED_WRITES_DIR)/run.log | head -6; grep -v "^- " $(DROPPED_WRITES_DIR)/run.log | tail -3; \
	    if [ $$status -ne 0 ] || grep -q "BENCH FAIL\|%Error" $(DROPPED_WRITES_DIR)/run.log || [ "$$(grep -v "^- " $(DROPPED_WRITES_DIR)/run.log | tail -1)" != "BENCH PASS" ]; then \
	        echo "DROPPED WRITES FAIL"; exit 1; fi; \
	    echo "DROPPED WRITES PASS"

dropped-writes-case:
	$(PYTHON) tests/dropped_writes/gen_dropped_writes.py

# Held register-port data across the clock crossing, in the four-state
# simulator in under a second. CROSSING_MUTANT=tests/mutants/NAME.patch runs
# it on a patched copy of the RTL, and CROSSING_ARGS passes plusargs such as
# +seed=N to the bench.
CROSSING_MUTANT ?=
CROSSING_ARGS   ?=
CROSSING_DIR    := $(BUILD)/crossing/$(if $(CROSSING_MUTANT),$(basename $(notdir $(CROSSING_MUTANT))),rtl)

.PHONY: crossing-check
crossing-check:
	rm -rf $(CROSSING_DIR)
	mkdir -p $(CROSSING_DIR)
	cp -r rtl $(CROSSING_DIR)/rtl
	$(if $(CROSSING_MUTANT),patch -d $(CROSSING_DIR) -p1 < $(CROSSING_MUTANT))
	$(SIM_CHECK) $(CROSSING_DIR)/sim crossing_hold_tb $(addprefix $(CROSSING_DIR)/,$(RTL_FILES)) tests/crossing/crossing_hold_tb.sv $(CROSSING_ARGS)

# Every testbench run in the four-state simulator as well
TB_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := workload backpressure registers reset_core reset_reg reset_both edges tiles attitude flat phases j_line_end

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BUILD)/bench_sim
	@for run in $(BENCH_RUNS); do \
	    SIM_THREADS=1 $(SIM_CHECK) $(BUILD)/bench_sim/$$run monoceros_gc_tb $(RTL_FILES) $(TB_FILES) +test=$$run +seed=5 +period_ns=10 \
	        > $(BUILD)/bench_sim/$$run.out 2>&1 & \
	done; wait; \
	failed=0; for run in $(BENCH_RUNS); do \
	    if grep -q "SIM FAIL" $(BUILD)/bench_sim/$$run.out || ! grep -q "BENCH PASS" $(BUILD)/bench_sim/$$run.out; then echo "$$run: FAIL"; failed=1; else echo "$$run: PASS"; fi; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Sign-off: every stage to GDS and views, the own checks, then the command
# ---------------------------------------------------------------------------

.PHONY: signoff own-checks pin-order handoff
# Pin order of every edge for the owners of the neighbouring blocks
pin-order: $(BUILD)/final/$(DESIGN).def
	mkdir -p $(BUILD)/views
	$(PYTHON) scripts/pin_order.py $(BUILD)/final/$(DESIGN).def $(BUILD)/views/pin_order.txt

handoff: gds handoff-sdc views pin-order

# Abstract and pin order against those of release 1.0
.PHONY: compare-views
compare-views: views pin-order
	$(PYTHON) scripts/compare_views.py runs/release_1.0 $(BUILD)/views --design $(DESIGN)

own-checks: handoff
	$(MAKE) check-place targets equiv scan-sim xcheck fetch-check crossing-check mbist-faults mbist-kit-model sram-pins spare-check spare-check-fails test-power review-runs dropped-writes mutant-induction mbist-status-induction settle-iteration-induction clock-skew check-handoff-sdc worst-paths bank-to-tap-check bank-to-tap-check-fails long-run compare-views

# Release 1.4 first, then revision 0x02 on it, each under its own configuration
signoff: own-checks
	$(MAKE) eco-own-checks
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco
