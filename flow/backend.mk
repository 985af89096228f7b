# ===========================================================================
# backend.mk -- clock tree, routing, finish and hand-off views
# ===========================================================================

# Included by the Makefile after its front stages, whose inputs_hash macro,
# FLOW_COMMON and tool commands it uses.

BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON)
KIT_DIR        ?= $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_CELL      := RM_IHPSG13_1P_1024x64_c2_bm_bist
KLAYOUT        ?= klayout

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

CTS_INPUTS    := $(BUILD)/place/$(DESIGN).odb flow/cts.tcl $(BACKEND_COMMON)
TEST_REPAIR_INPUTS := $(BUILD)/cts/$(DESIGN).odb flow/test_repair.tcl $(BACKEND_COMMON)
ROUTE_INPUTS  := $(BUILD)/test_repair/$(DESIGN).odb flow/route.tcl $(BACKEND_COMMON)
FINAL_INPUTS  := $(BUILD)/route/$(DESIGN).odb flow/finish.tcl flow/parasitics.tcl flow/final_mode.tcl $(BACKEND_COMMON)
FINAL_SPEF    := $(BUILD)/final/$(DESIGN).slow.spef $(BUILD)/final/$(DESIGN).fast.spef
GDS_INPUTS    := $(BUILD)/final/$(DESIGN).def flow/gds.py
HANDOFF_MODES := func shift capture
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff/$(DESIGN).$(mode).sdc)
HANDOFF_INPUTS := $(BUILD)/final/$(DESIGN).odb $(FINAL_SPEF) flow/handoff_sdc.tcl $(BACKEND_COMMON)
VIEWS_INPUTS  := $(BUILD)/final/$(DESIGN).odb $(FINAL_SPEF) $(HANDOFF_SDC) flow/views.tcl $(BACKEND_COMMON)

$(eval $(call inputs_hash,cts,$(CTS_INPUTS)))
$(eval $(call inputs_hash,test_repair,$(TEST_REPAIR_INPUTS)))
$(eval $(call inputs_hash,route,$(ROUTE_INPUTS)))
$(eval $(call inputs_hash,final,$(FINAL_INPUTS)))
$(eval $(call inputs_hash,gds,$(GDS_INPUTS)))
$(eval $(call inputs_hash,handoff,$(HANDOFF_INPUTS)))
$(eval $(call inputs_hash,views,$(VIEWS_INPUTS)))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || (tail -20 $(BUILD)/cts/cts.log; exit 1)

# Hold and removal of the capture mode, in a session of its own
$(BUILD)/test_repair/$(DESIGN).odb: $(BUILD)/test_repair/inputs.sha256
	$(LAYOUT) flow/test_repair.tcl > $(BUILD)/test_repair/test_repair.log 2>&1 || (tail -20 $(BUILD)/test_repair/test_repair.log; exit 1)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || (tail -20 $(BUILD)/route/route.log; exit 1)

# Each corner's parasitics are extracted from the saved DEF in a session of
# their own, and each mode is then timed in one of its own.
$(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def $(FINAL_SPEF) &: $(BUILD)/final/inputs.sha256
	$(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || (tail -20 $(BUILD)/final/finish.log; exit 1)
	for corner in slow fast; do \
	    PARASITICS_CORNER=$$corner $(EXTRACT) flow/parasitics.tcl > $(BUILD)/final/parasitics_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/final/parasitics_$$corner.log; exit 1; }; \
	    grep "^PARASITICS" $(BUILD)/final/parasitics_$$corner.log; \
	done
	for mode in func shift capture; do \
	    SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) flow/final_mode.tcl > $(BUILD)/final/$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/final/$$mode.log; exit 1; }; \
	done

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds/inputs.sha256
	$(KLAYOUT) -zz -r flow/gds.py \
	    -rd design=$(BUILD)/final/$(DESIGN).def \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(SRAM_CELL).lef" \
	    -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(SRAM_CELL).gds" \
	    -rd out=$@ > $(BUILD)/gds/gds.log 2>&1 || (tail -20 $(BUILD)/gds/gds.log; exit 1)

# Stand-alone constraints of each mode, with the port budgets referred to a
# register clock pin of the routed tree
$(HANDOFF_SDC) &: $(BUILD)/handoff/inputs.sha256
	for mode in $(HANDOFF_MODES); do \
	    SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl > $(BUILD)/handoff/handoff_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/handoff/handoff_$$mode.log; exit 1; }; \
	    grep "^REFERENCE" $(BUILD)/handoff/handoff_$$mode.log; \
	done

# Each corner's timing view is written in a session of its own, so that no
# corner's delays reach another's view: the function mode's, and the capture
# mode's for the test arcs.
VIEW_MODES := func capture
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/inputs.sha256
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    SDC_FILE=constraints/$(DESIGN).$$mode.sdc VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl \
	        > $(BUILD)/views/views_$$mode.$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/views/views_$$mode.$$corner.log; exit 1; }; \
	done; done

# Timing models from unscaled parasitics, in a scratch folder, against the
# hand-off ones, arc by arc in each mode and corner
NOMINAL_VIEWS := $(BUILD)/compare_timing_models
NOMINAL_SPEF  := $(NOMINAL_VIEWS)/$(DESIGN).nominal.spef

.PHONY: compare-timing-models
compare-timing-models: $(BUILD)/views/$(DESIGN).lef
	mkdir -p $(NOMINAL_VIEWS)
	BUILD_DIR=$(BUILD) PARASITICS_CORNER=nominal PARASITICS_FILE=$(NOMINAL_SPEF) $(EXTRACT) flow/parasitics.tcl \
	    > $(NOMINAL_VIEWS)/parasitics.log 2>&1 || { tail -20 $(NOMINAL_VIEWS)/parasitics.log; exit 1; }
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    BUILD_DIR=$(BUILD) SDC_FILE=constraints/$(DESIGN).$$mode.sdc VIEW_CORNER=$$corner \
	        VIEW_DIR=$(NOMINAL_VIEWS) VIEW_PARASITICS=$(NOMINAL_SPEF) $(LAYOUT) flow/views.tcl \
	        > $(NOMINAL_VIEWS)/views_$$mode.$$corner.log 2>&1 \
	        || { tail -20 $(NOMINAL_VIEWS)/views_$$mode.$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) scripts/compare_timing_models.py $(NOMINAL_VIEWS) $(BUILD)/views --design $(DESIGN)

.PHONY: cts test-repair route finish gds handoff-sdc views
cts:    $(BUILD)/cts/$(DESIGN).odb
test-repair: $(BUILD)/test_repair/$(DESIGN).odb
route:  $(BUILD)/route/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
gds:    $(BUILD)/final/$(DESIGN).gds
handoff-sdc: $(HANDOFF_SDC)
views:  $(BUILD)/views/$(DESIGN).lef

# ---------------------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------------------

# Skew and insertion delay of the routed design, one corner a session
CLOCK_SKEW_BOUND_NS ?= 0.30
PORT_SKEW_BOUND_NS  ?= 0.20

# The hand-off constraints as the views folder holds them, each mode read in
# a fresh timer session at each corner, with nothing else sourced
STA                  ?= sta
HANDOFF_NETLIST      := $(BUILD)/final/$(DESIGN).netlist.v
HANDOFF_LIBERTY_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/libs.ref/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
HANDOFF_LIBERTY_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/libs.ref/sg13g2_sram/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib

.PHONY: check-handoff-sdc
check-handoff-sdc: $(BUILD)/views/$(DESIGN).lef
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    case $$corner in slow) libs="$(HANDOFF_LIBERTY_SLOW)";; fast) libs="$(HANDOFF_LIBERTY_FAST)";; esac; \
	    log=$(BUILD)/handoff/check_$$mode.$$corner.log; \
	    DESIGN=$(DESIGN) HANDOFF_SDC=$(BUILD)/views/$(DESIGN).$$mode.sdc HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_LIBERTY="$$libs" \
	        $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep -h "^CHECK FAIL: line\|^CHECK FAIL: read_sdc\|^Error" $$log | head -10; \
	    echo "$$mode $$corner: `grep -h '^CHECK PASS\|^CHECK FAIL: [^ ]*$$' $$log || echo 'CHECK FAIL: no result'`"; \
	done; done; exit $$failed

# The commit whose sources built the layout, named in the summary
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

# Worst five setup and hold paths of each group, and of the BIST pins, in
# each mode at each corner
.PHONY: worst-paths
worst-paths: $(BUILD)/final/$(DESIGN).odb
	for mode in func shift capture; do for corner in slow fast; do \
	    PATHS_CORNER=$$corner SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) scripts/worst_paths.tcl \
	        > $(BUILD)/final/worst_paths_$$mode.$$corner.log 2>&1 || { tail -20 $(BUILD)/final/worst_paths_$$mode.$$corner.log; exit 1; }; \
	done; done
	{ echo "# worst five paths of each group, the worst of each bank_to_tap leg (leg_*) and of the SRAM read into the capture registers (capture_f4), and the worst five at the BIST pins, written by scripts/worst_paths.tcl (make worst-paths) on the routed layout of commit $(LAYOUT_COMMIT)"; \
	  for check in setup.slow hold.fast setup.fast hold.slow; do for mode in func shift capture; do \
	      echo; echo "## $$mode/$$check"; cat $(BUILD)/final/paths/$$mode/$$check.txt; \
	  done; done; } > $(BUILD)/final/paths/worst_paths.txt

# The read data's legs, from the capture registers to the tap registers
# straight and through the window registers, all in bank_to_tap, in every
# mode at each corner. The second target runs the check under constraints
# whose group leaves the window registers out, and passes only if it fails.
BANK_TO_TAP_FAULT := $(BUILD)/bank_to_tap_fault

define bank_to_tap_check
	@failed=0; for mode in func shift capture; do for corner in slow fast; do \
	    log=$(1)/final/bank_to_tap_$$mode.$$corner.log; \
	    BUILD_DIR=$(1) PATHS_CORNER=$$corner SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) scripts/bank_to_tap_check.tcl \
	        > $$log 2>&1 || failed=1; \
	    grep -h "^LEG\|^CHECK" $$log || { echo "CHECK FAIL: no result in $$log"; failed=1; }; \
	done; done; exit $$failed
endef

.PHONY: bank-to-tap-check bank-to-tap-check-fails
bank-to-tap-check: $(BUILD)/final/$(DESIGN).odb
	$(call bank_to_tap_check,$(BUILD))

bank-to-tap-check-fails: $(BUILD)/final/$(DESIGN).odb
	rm -rf $(BANK_TO_TAP_FAULT)
	mkdir -p $(BANK_TO_TAP_FAULT)/constraints
	cp constraints/*.sdc $(BANK_TO_TAP_FAULT)/constraints
	sed -i 's| u_tap_network\.window_word\*/CLK||; s| u_tap_network\.window_word\*/D||' $(BANK_TO_TAP_FAULT)/constraints/$(DESIGN).common.sdc
	! grep -n "window_word" $(BANK_TO_TAP_FAULT)/constraints/$(DESIGN).common.sdc
	@PATHS_CORNER=slow PATHS_DIR=$(BANK_TO_TAP_FAULT) SDC_FILE=$(BANK_TO_TAP_FAULT)/constraints/$(DESIGN).func.sdc \
	    $(LAYOUT) scripts/bank_to_tap_check.tcl > $(BANK_TO_TAP_FAULT)/check.log 2>&1; \
	    status=$$?; grep -h "^LEG\|^CHECK" $(BANK_TO_TAP_FAULT)/check.log; \
	    if [ $$status -ne 0 ] \
	        && grep -q "^CHECK FAIL: capture/CLK -> window_word/D: 0 of [1-9]" $(BANK_TO_TAP_FAULT)/check.log \
	        && grep -q "^CHECK FAIL: window_word/CLK -> tap_reg/D: 0 of [1-9]" $(BANK_TO_TAP_FAULT)/check.log; \
	    then echo "BANK_TO_TAP FAULT: caught"; else echo "BANK_TO_TAP FAULT: not caught"; exit 1; fi

# The scan_en tree in the capture mode at each corner: cells, levels, delay
# from the port to every load, and the worst slack at the loads by clock
.PHONY: scan-enable-report
scan-enable-report: $(BUILD)/final/$(DESIGN).odb
	for corner in slow fast; do \
	    REPORT_CORNER=$$corner $(LAYOUT) scripts/scan_enable_report.tcl > $(BUILD)/final/scan_enable_$$corner.log 2>&1; \
	    status=$$?; grep "^SCAN_EN" $(BUILD)/final/scan_enable_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

.PHONY: clock-skew routed-picture
clock-skew: $(BUILD)/final/$(DESIGN).odb
	for corner in slow fast; do \
	    SKEW_CORNER=$$corner CLOCK_SKEW_BOUND_NS=$(CLOCK_SKEW_BOUND_NS) PORT_SKEW_BOUND_NS=$(PORT_SKEW_BOUND_NS) \
	        $(LAYOUT) scripts/clock_skew.tcl > $(BUILD)/final/clock_skew_$$corner.log 2>&1; \
	    status=$$?; grep "^SKEW" $(BUILD)/final/clock_skew_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

routed-picture: $(BUILD)/final/$(DESIGN).odb
	PICTURE_STAGE=final PICTURE_FILE=$(BUILD)/final/$(DESIGN).full.png $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/$(DESIGN).full.png -resize 800x800 -colors 64 $(BUILD)/final/$(DESIGN).png

.PHONY: clean-backend
clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/test_repair $(BUILD)/route $(BUILD)/final $(BUILD)/gds $(BUILD)/handoff $(BUILD)/views $(BUILD)/eco

# Congestion map of the route stage's own global route, after its repairs:
# the fullest layer of every gcell against its capacity
.PHONY: congestion-picture
congestion-picture: $(BUILD)/route/$(DESIGN).odb
	$(PYTHON) scripts/congestion_map.py $(BUILD)/route/reports/gcells.csv $(BUILD)/route/congestion.png
