# ===========================================================================
# memory_checks.mk -- SRAM pin structure and self-test power
# ===========================================================================

# Included by the Makefile, whose DESIGN, BUILD, PYTHON, TB_FILES and tool
# commands it uses.

TYPICAL_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib

# ---------------------------------------------------------------------------
# SRAM pins
# ---------------------------------------------------------------------------

# The routed netlist when there is one, else the placed one.
# SRAM_PIN_FLAGS=--no-bist leaves out the BIST pins, which release 1.2 ties off.
SRAM_PIN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(BUILD)/place/$(DESIGN).v)
SRAM_PIN_FLAGS   ?=

.PHONY: sram-pins
sram-pins:
	$(PYTHON) scripts/sram_pin_check.py $(SRAM_PIN_NETLIST) --liberty $(TYPICAL_STDCELL) --liberty $(TYPICAL_SRAM) \
	    $(SRAM_PIN_FLAGS)

# ---------------------------------------------------------------------------
# Power from simulated activity
# ---------------------------------------------------------------------------

# POWER_BUILD holds the routed design and its netlist; the results go to
# POWER_DIR.
POWER_BUILD ?= $(BUILD)
POWER_DIR   ?= $(BUILD)/test_power
POWER_JOBS  ?= 4

POWER_NETLIST     = $(POWER_BUILD)/final/$(DESIGN).netlist.v
POWER_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                        RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v)

# The routed netlist runs on cell models written from the typical Liberty,
# since the kit's own models rely on timing checks that Verilator drops.
POWER_SIM = $(VERILATE) --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore -DFUNCTIONAL \
                -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -j $(POWER_JOBS) --output-split 20000

# Power of one activity record at the typical corner, in the layout tool and
# in openroad, whose timer gives the sign-off figure. Each runs with the
# kit's SRAM view and with the access view, in which a read and a write each
# take their own energy.
# The parasitics are extracted again without corner scaling, since the slow
# and fast files carry 1.12 and 0.88 times the typical wire capacitance.
define power_runs
	BUILD_DIR=$(POWER_BUILD) PARASITICS_CORNER=nominal PARASITICS_FILE=$(1)/$(DESIGN).nominal.spef \
	    $(EXTRACT) flow/parasitics.tcl > $(1)/parasitics.log 2>&1 || { tail -20 $(1)/parasitics.log; exit 1; }
	$(PYTHON) tests/power/sram_power_view.py $(TYPICAL_SRAM) $(1)/sram_access.lib
	@for view in kit access; do \
	    case $$view in kit) library=$(TYPICAL_SRAM) ;; *) library=$(1)/sram_access.lib ;; esac; \
	    export BUILD_DIR=$(POWER_BUILD) POWER_RUN=$(2) POWER_ACTIVITY=$(1)/activity.saif POWER_SCOPE=dut \
	        POWER_SRAM_VIEW=$$library POWER_SPEF=$(1)/$(DESIGN).nominal.spef POWER_THREADS=$(POWER_JOBS); \
	    POWER_REPORT=$(1)/report_layout_$$view.txt $(LAYOUT) scripts/test_power.tcl \
	        > $(1)/power_layout_$$view.log 2>&1 \
	        || { grep "^POWER FAIL\|^Error\|ERROR" $(1)/power_layout_$$view.log; exit 1; }; \
	    POWER_REPORT=$(1)/report_openroad_$$view.txt POWER_DEF=$(POWER_BUILD)/final/$(DESIGN).def \
	        openroad -no_splash -no_init -threads $(POWER_JOBS) -exit scripts/test_power.tcl \
	        > $(1)/power_openroad_$$view.log 2>&1 \
	        || { grep "^POWER FAIL\|^Error\|ERROR" $(1)/power_openroad_$$view.log; exit 1; }; \
	done
	@grep -h "^POWER \(run\|activity\|parasitics\|annotated\)" $(1)/power_layout_kit.log
	@printf 'POWER %-11s %-7s %12s %14s %9s %9s %9s\n' timer view sequential combinational clock macro total_mw
	@for run in layout_kit layout_access openroad_kit openroad_access; do \
	    awk -v run=$$run '/^POWER (sequential|combinational|clock|macro|total) / { power[$$2] = $$6 } \
	        END { split(run, part, "_"); \
	              printf "POWER %-11s %-7s %12.3f %14.3f %9.3f %9.3f %9.3f\n", part[1], part[2], power["sequential"], \
	                     power["combinational"], power["clock"], power["macro"], power["total"] }' \
	        $(1)/power_$$run.log; \
	done
endef

# One memory self-test on the routed netlist, from the first cycle with both
# ready outputs low to the last. A first run finds the window and checks the
# test; two more, cut at the window's edges, give its activity.
.PHONY: test-power
test-power:
	rm -rf $(POWER_DIR)/self_test
	mkdir -p $(POWER_DIR)/self_test
	$(PYTHON) tests/power/cell_models.py $(TYPICAL_STDCELL) $(POWER_DIR)/self_test/cells.sv
	$(POWER_SIM) --Mdir $(POWER_DIR)/self_test/obj --top-module mbist_power_tb -o bench \
	    $(POWER_DIR)/self_test/cells.sv $(POWER_SRAM_MODELS) $(POWER_NETLIST) tests/power/mbist_power_tb.sv \
	    > $(POWER_DIR)/self_test/build.log 2>&1 || (tail -20 $(POWER_DIR)/self_test/build.log; exit 1)
	$(POWER_DIR)/self_test/obj/bench > $(POWER_DIR)/self_test/test.log 2>&1; \
	    grep "^MBIST POWER\|^ERROR" $(POWER_DIR)/self_test/test.log; \
	    grep -q "^MBIST POWER PASS" $(POWER_DIR)/self_test/test.log
	@set -e; cd $(POWER_DIR)/self_test; \
	    start=$$(awk '/^WINDOW/ { print $$2 }' test.log); end=$$(awk '/^WINDOW/ { print $$3 }' test.log); \
	    obj/bench +activity=start.saif +stop_ns=$$start > start.log 2>&1 & \
	    obj/bench +activity=end.saif +stop_ns=$$end > end.log 2>&1; wait; \
	    grep -q "stopped at $$start" start.log; grep -q "stopped at $$end" end.log
	$(PYTHON) tests/power/saif_window.py $(POWER_DIR)/self_test/start.saif $(POWER_DIR)/self_test/end.saif \
	    --scope mbist_power_tb/dut --output $(POWER_DIR)/self_test/activity.saif
	$(call power_runs,$(POWER_DIR)/self_test,self-test)

# The sustained workload of the sign-off bench on the routed netlist, whole,
# as sign-off takes it, to hold the method against the sign-off figure
.PHONY: workload-power
workload-power:
	rm -rf $(POWER_DIR)/workload
	mkdir -p $(POWER_DIR)/workload
	$(PYTHON) tests/power/cell_models.py $(TYPICAL_STDCELL) $(POWER_DIR)/workload/cells.sv
	$(POWER_SIM) --Mdir $(POWER_DIR)/workload/obj --top-module workload_power_tb -o bench \
	    $(POWER_DIR)/workload/cells.sv $(POWER_SRAM_MODELS) $(POWER_NETLIST) $(TB_FILES) tests/power/workload_power_tb.sv \
	    > $(POWER_DIR)/workload/build.log 2>&1 || (tail -20 $(POWER_DIR)/workload/build.log; exit 1)
	$(POWER_DIR)/workload/obj/bench +test=workload +period_ns=10 +activity=$(POWER_DIR)/workload/record.saif \
	    > $(POWER_DIR)/workload/run.log 2>&1; \
	    grep "^case\|^BENCH" $(POWER_DIR)/workload/run.log; \
	    [ "$$(grep -v "^- " $(POWER_DIR)/workload/run.log | tail -1)" = "BENCH PASS" ]
	$(PYTHON) tests/power/saif_window.py $(POWER_DIR)/workload/record.saif \
	    --scope workload_power_tb/bench/dut --output $(POWER_DIR)/workload/activity.saif
	$(call power_runs,$(POWER_DIR)/workload,workload)
