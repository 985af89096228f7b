# ===========================================================================
# eco.mk -- metal revision 0x02 on the release 1.4 base
# ===========================================================================

# Included by the Makefile after the base stages. The base's sources stay as
# they are; revision 0x02 is a set of patches applied to a copy here. The
# patched copy's place is fixed by eco/design.json, so BUILD must be build.

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch eco/cases.patch)
ECO_CONFIG  := signoff/$(DESIGN)_eco.toml
ECO_RTL     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_TB      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

ECO_SOURCE_INPUTS := $(RTL_FILES) $(ECO_PATCHES) $(wildcard model/*.py tb/*.sv) $(shell find tests/cases -type f | sort)
$(eval $(call inputs_hash,eco/source,$(ECO_SOURCE_INPUTS)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_DIR)/source/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL) $(ECO_TB): $(ECO_SRC)/patched ;

# ---------------------------------------------------------------------------
# Reference synthesis of the patched RTL
# ---------------------------------------------------------------------------

# Synthesized once, to count what the mapping onto spares must build and as
# the netlist that the ECO layout is proved equal to
ECO_SYNTH_INPUTS := $(ECO_RTL) tools/synth.tcl $(SDC_FILES)
$(eval $(call inputs_hash,eco/synth,$(ECO_SYNTH_INPUTS)))

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/$(DESIGN).v

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/synth/inputs.sha256
	printf '%s\n' $(ECO_RTL) > $(ECO_DIR)/synth/rtl.f
	$(SYNTH) $(ECO_DIR)/synth/rtl.f constraints/$(DESIGN).func.sdc $(ECO_DIR)/synth > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)

# ---------------------------------------------------------------------------
# Testbench on the patched RTL
# ---------------------------------------------------------------------------

.PHONY: eco-bench eco-bench-sim
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/eco_bench

# Every run in the four-state simulator as well
eco-bench-sim: eco-src
	@mkdir -p $(ECO_DIR)/bench_sim
	@for run in $(BENCH_RUNS); do \
	    SIM_THREADS=1 $(SIM_CHECK) $(ECO_DIR)/bench_sim/$$run monoceros_gc_tb $(ECO_RTL) $(ECO_TB) +test=$$run +seed=5 +period_ns=10 \
	        > $(ECO_DIR)/bench_sim/$$run.out 2>&1 & \
	done; wait; \
	failed=0; for run in $(BENCH_RUNS); do \
	    if grep -q "SIM FAIL" $(ECO_DIR)/bench_sim/$$run.out || ! grep -q "BENCH PASS" $(ECO_DIR)/bench_sim/$$run.out; then echo "$$run: FAIL"; failed=1; else echo "$$run: PASS"; fi; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Metal-only layout of revision 0x02
# ---------------------------------------------------------------------------

# Mapping onto spares on the routed release 1.4 database, routing of the
# changed nets alone, and the splice of their wires into the layout
ECO_COMMON       := flow/eco_settings.tcl $(BACKEND_COMMON)
ECO_EDIT_INPUTS  := $(BUILD)/final/$(DESIGN).odb flow/eco_metal.tcl $(ECO_COMMON)
ECO_ROUTE_INPUTS := $(ECO_DIR)/edit/$(DESIGN).def flow/eco_route.tcl $(ECO_COMMON)
ECO_FINAL_INPUTS := $(ECO_DIR)/route/$(DESIGN).def flow/eco_splice.py flow/eco_finish.tcl flow/parasitics.tcl flow/final_mode.tcl $(ECO_COMMON)
ECO_SPEF         := $(ECO_DIR)/final/$(DESIGN).slow.spef $(ECO_DIR)/final/$(DESIGN).fast.spef
ECO_GDS_INPUTS   := $(ECO_DIR)/final/$(DESIGN).def flow/gds.py

$(eval $(call inputs_hash,eco/edit,$(ECO_EDIT_INPUTS)))
$(eval $(call inputs_hash,eco/route,$(ECO_ROUTE_INPUTS)))
$(eval $(call inputs_hash,eco/final,$(ECO_FINAL_INPUTS)))
$(eval $(call inputs_hash,eco/gds,$(ECO_GDS_INPUTS)))

$(ECO_DIR)/edit/$(DESIGN).def: $(ECO_DIR)/edit/inputs.sha256
	$(LAYOUT) flow/eco_metal.tcl > $(ECO_DIR)/edit/eco_metal.log 2>&1 || (tail -20 $(ECO_DIR)/edit/eco_metal.log; exit 1)
	grep "^ECO" $(ECO_DIR)/edit/eco_metal.log

# A pin that the held wires shut in stops the router with DRT-0073. The pin
# is then listed, the nets whose wires cover it are freed, and the route is
# run again, at most four times.
$(ECO_DIR)/route/$(DESIGN).def: $(ECO_DIR)/route/inputs.sha256
	rm -f $(ECO_DIR)/route/blocked_pins.txt
	@for round in 1 2 3 4; do \
	    if $(LAYOUT) flow/eco_route.tcl > $(ECO_DIR)/route/route.log 2>&1; then exit 0; fi; \
	    pin=$$(sed -n 's/.*DRT-0073\] No access point for \([^ ]*\) .*/\1/p' $(ECO_DIR)/route/route.log | head -1); \
	    if [ -z "$$pin" ]; then tail -20 $(ECO_DIR)/route/route.log; exit 1; fi; \
	    echo "ECO route round $$round: $$pin shut in"; \
	    echo "$$pin" >> $(ECO_DIR)/route/blocked_pins.txt; \
	done; echo "ECO route: pins still shut in after four rounds"; exit 1

$(ECO_DIR)/final/$(DESIGN).odb $(ECO_DIR)/final/$(DESIGN).def $(ECO_SPEF) &: $(ECO_DIR)/final/inputs.sha256
	grep "^ECO ROUTE" $(ECO_DIR)/route/route.log
	$(PYTHON) scripts/eco_route_check.py $(ECO_DIR)/route/reports/drc.rpt $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route/freed_nets.txt
	$(PYTHON) flow/eco_splice.py $(ECO_DIR)/edit/$(DESIGN).def $(ECO_DIR)/route/$(DESIGN).def \
	    $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route/freed_nets.txt --output $(ECO_DIR)/final/$(DESIGN).def
	BUILD_DIR=$(BUILD) $(LAYOUT) flow/eco_finish.tcl > $(ECO_DIR)/final/finish.log 2>&1 || (tail -20 $(ECO_DIR)/final/finish.log; exit 1)
	for corner in slow fast; do \
	    BUILD_DIR=$(ECO_DIR) PARASITICS_CORNER=$$corner $(EXTRACT) flow/parasitics.tcl > $(ECO_DIR)/final/parasitics_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/parasitics_$$corner.log; exit 1; }; \
	    grep "^PARASITICS" $(ECO_DIR)/final/parasitics_$$corner.log; \
	done
	for mode in func shift capture; do \
	    BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) flow/final_mode.tcl > $(ECO_DIR)/final/$$mode.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/$$mode.log; exit 1; }; \
	done

$(ECO_DIR)/final/$(DESIGN).gds: $(ECO_DIR)/gds/inputs.sha256
	$(KLAYOUT) -zz -r flow/gds.py \
	    -rd design=$(ECO_DIR)/final/$(DESIGN).def \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(SRAM_CELL).lef" \
	    -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(SRAM_CELL).gds" \
	    -rd out=$@ > $(ECO_DIR)/gds/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds/gds.log; exit 1)

.PHONY: eco-layout eco-gds
eco-layout: $(ECO_DIR)/final/$(DESIGN).odb
eco-gds: $(ECO_DIR)/final/$(DESIGN).gds

# ---------------------------------------------------------------------------
# Hand-off views of revision 0x02
# ---------------------------------------------------------------------------

ECO_HANDOFF_SDC    := $(foreach mode,$(HANDOFF_MODES),$(ECO_DIR)/handoff/$(DESIGN).$(mode).sdc)
ECO_HANDOFF_INPUTS := $(ECO_DIR)/final/$(DESIGN).odb $(ECO_SPEF) flow/handoff_sdc.tcl $(BACKEND_COMMON)
ECO_VIEWS_INPUTS   := $(ECO_DIR)/final/$(DESIGN).odb $(ECO_SPEF) $(ECO_HANDOFF_SDC) flow/views.tcl $(BACKEND_COMMON)

$(eval $(call inputs_hash,eco/handoff,$(ECO_HANDOFF_INPUTS)))
$(eval $(call inputs_hash,eco/views,$(ECO_VIEWS_INPUTS)))

$(ECO_HANDOFF_SDC) &: $(ECO_DIR)/handoff/inputs.sha256
	for mode in $(HANDOFF_MODES); do \
	    BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) flow/handoff_sdc.tcl > $(ECO_DIR)/handoff/handoff_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/handoff/handoff_$$mode.log; exit 1; }; \
	    grep "^REFERENCE" $(ECO_DIR)/handoff/handoff_$$mode.log; \
	done

$(ECO_DIR)/views/$(DESIGN).lef: $(ECO_DIR)/views/inputs.sha256
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/$(DESIGN).$$mode.sdc VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl \
	        > $(ECO_DIR)/views/views_$$mode.$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/views/views_$$mode.$$corner.log; exit 1; }; \
	done; done

.PHONY: eco-views eco-pin-order eco-handoff
eco-views: $(ECO_DIR)/views/$(DESIGN).lef

eco-pin-order: $(ECO_DIR)/final/$(DESIGN).odb
	mkdir -p $(ECO_DIR)/views
	$(PYTHON) scripts/pin_order.py $(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/views/pin_order.txt

eco-handoff: eco-gds eco-views eco-pin-order

# ---------------------------------------------------------------------------
# Own checks of the revision 0x02 layout
# ---------------------------------------------------------------------------

ECO_NETLIST := $(ECO_DIR)/final/$(DESIGN).v

.PHONY: eco-scan-sim eco-xcheck eco-equiv eco-clock-skew eco-check-handoff-sdc eco-worst-paths eco-compare-views
eco-scan-sim: $(ECO_DIR)/final/$(DESIGN).odb
	$(SIM_CHECK) $(ECO_DIR)/scan_sim scan_shift_tb $(ECO_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(CHAIN_LIST)

eco-xcheck: $(ECO_DIR)/final/$(DESIGN).odb
	$(SIM_CHECK) $(ECO_DIR)/xcheck reset_x_tb $(ECO_NETLIST) tests/xcheck/reset_x_tb.sv

# The layout's netlist against the patched RTL
eco-equiv: $(ECO_DIR)/final/$(DESIGN).odb $(ECO_DIR)/synth/$(DESIGN).v
	$(EQUIVALENCE) $(DESIGN) $(ECO_DIR)/synth/rtl.f $(ECO_DIR)/final/$(DESIGN).netlist.v $(ECO_DIR)/synth/stages $(ECO_DIR)/equiv

eco-clock-skew: $(ECO_DIR)/final/$(DESIGN).odb
	for corner in slow fast; do \
	    BUILD_DIR=$(ECO_DIR) SKEW_CORNER=$$corner CLOCK_SKEW_BOUND_NS=$(CLOCK_SKEW_BOUND_NS) PORT_SKEW_BOUND_NS=$(PORT_SKEW_BOUND_NS) \
	        $(LAYOUT) scripts/clock_skew.tcl > $(ECO_DIR)/final/clock_skew_$$corner.log 2>&1; \
	    status=$$?; grep "^SKEW" $(ECO_DIR)/final/clock_skew_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

eco-check-handoff-sdc: $(ECO_DIR)/views/$(DESIGN).lef
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    case $$corner in slow) libs="$(HANDOFF_LIBERTY_SLOW)";; fast) libs="$(HANDOFF_LIBERTY_FAST)";; esac; \
	    log=$(ECO_DIR)/handoff/check_$$mode.$$corner.log; \
	    DESIGN=$(DESIGN) HANDOFF_SDC=$(ECO_DIR)/views/$(DESIGN).$$mode.sdc HANDOFF_NETLIST=$(ECO_DIR)/final/$(DESIGN).netlist.v \
	        HANDOFF_LIBERTY="$$libs" $(STA) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > $$log 2>&1 || failed=1; \
	    grep -h "^CHECK FAIL: line\|^CHECK FAIL: read_sdc\|^Error" $$log | head -10; \
	    echo "$$mode $$corner: `grep -h '^CHECK PASS\|^CHECK FAIL: [^ ]*$$' $$log || echo 'CHECK FAIL: no result'`"; \
	done; done; exit $$failed

# Worst paths of every mode and corner, and the paths of each used spare
# flop to the scan input after it
eco-worst-paths: $(ECO_DIR)/final/$(DESIGN).odb
	for mode in func shift capture; do for corner in slow fast; do \
	    BUILD_DIR=$(ECO_DIR) PATHS_CORNER=$$corner SDC_FILE=constraints/$(DESIGN).$$mode.sdc $(LAYOUT) scripts/worst_paths.tcl \
	        > $(ECO_DIR)/final/worst_paths_$$mode.$$corner.log 2>&1 || { tail -20 $(ECO_DIR)/final/worst_paths_$$mode.$$corner.log; exit 1; }; \
	    BUILD_DIR=$(ECO_DIR) PATHS_CORNER=$$corner SDC_FILE=constraints/$(DESIGN).$$mode.sdc USED_SPARES=$(ECO_DIR)/used_spares.txt \
	        $(LAYOUT) scripts/spare_flop_paths.tcl > $(ECO_DIR)/final/spare_flops_$$mode.$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/final/spare_flops_$$mode.$$corner.log; exit 1; }; \
	done; done
	{ echo "# worst five paths of each group, the worst of each bank_to_tap leg (leg_*) and of the SRAM read into the capture registers (capture_f4), the worst five at the BIST pins, and the used spare flops' paths, written by scripts/worst_paths.tcl and scripts/spare_flop_paths.tcl (make eco-worst-paths) on the revision 0x02 layout of commit $(LAYOUT_COMMIT)"; \
	  for check in setup.slow hold.fast setup.fast hold.slow; do for mode in func shift capture; do \
	      echo; echo "## $$mode/$$check"; cat $(ECO_DIR)/final/paths/$$mode/$$check.txt; \
	  done; done; \
	  for corner in fast slow; do for mode in func shift capture; do \
	      echo; echo "## $$mode/spare flops, $$corner"; cat $(ECO_DIR)/final/paths/$$mode/spare_flops.$$corner.txt; \
	  done; done; } > $(ECO_DIR)/final/paths/worst_paths.txt

eco-compare-views: eco-views eco-pin-order
	$(PYTHON) scripts/compare_views.py runs/release_1.0 $(ECO_DIR)/views --design $(DESIGN)

# The base must not move: its GDS keeps the checksum of release 1.4.
BASE_GDS          ?= $(BUILD)/final/$(DESIGN).gds
BASE_GDS_RELEASED := 764794e77ae9a245857b12bef25dba004646dbfff7724a1ec6e4b98afbccf7d5

.PHONY: base-gds-check
base-gds-check: gds
	@sum=$$(sha256sum $(BASE_GDS) | cut -d' ' -f1); \
	if [ "$$sum" = "$(BASE_GDS_RELEASED)" ]; then echo "BASE GDS PASS: $$sum, the release 1.4 checksum"; \
	else echo "BASE GDS FAIL: $(BASE_GDS) has $$sum, release 1.4 has $(BASE_GDS_RELEASED)"; exit 1; fi

# Every own check of revision 0x02
.PHONY: eco-bank-to-tap-check
eco-bank-to-tap-check: $(ECO_DIR)/final/$(DESIGN).odb
	$(call bank_to_tap_check,$(ECO_DIR))

.PHONY: eco-own-checks
eco-own-checks: eco-handoff
	$(MAKE) base-gds-check eco-bench-sim eco-equiv eco-scan-sim eco-xcheck eco-clock-skew eco-check-handoff-sdc \
	    eco-worst-paths eco-bank-to-tap-check eco-compare-views eco-long-run spare-check-eco spare-check-eco-fails mask-compare mask-compare-fails

# ---------------------------------------------------------------------------
# Pictures of revision 0x02
# ---------------------------------------------------------------------------

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final/$(DESIGN).odb
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN)_eco.png \
	    --nets $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route/freed_nets.txt --used $(ECO_DIR)/used_spares.txt --lef $(SPARE_LEFS)
	BUILD_DIR=$(ECO_DIR) PICTURE_STAGE=final PICTURE_FILE=$(ECO_DIR)/final/$(DESIGN).full.png $(PICTURE) flow/picture.tcl \
	    > $(ECO_DIR)/final/picture.log 2>&1
	convert $(ECO_DIR)/final/$(DESIGN).full.png -resize 800x800 -colors 64 $(ECO_DIR)/final/$(DESIGN).png

# The patched units synthesized apart, to count the cells that the change adds
# to the register file and the pixel output against release 1.4's units
.PHONY: eco-synth-units
eco-synth-units: $(ECO_SRC)/patched
	mkdir -p $(ECO_DIR)/synth_units
	printf '%s\n' $(ECO_RTL) > $(ECO_DIR)/synth_units/rtl.f
	$(SYNTH_UNITS) $(ECO_DIR)/synth_units/rtl.f constraints/$(DESIGN).func.sdc $(ECO_DIR)/synth_units > $(ECO_DIR)/synth_units/synth.log 2>&1 \
	    || (tail -20 $(ECO_DIR)/synth_units/synth.log; exit 1)

# The long run on the patched RTL, bench and case, at PERIOD 0
ECO_LONG_RUN_FILES := $(ECO_SRC)/tb/tb_pkg.sv $(ECO_SRC)/tb/tb_source.sv $(ECO_SRC)/tb/tb_port_checks.sv $(CELL_MODELS) $(ECO_SRC)/tb/long_run_tb.sv

.PHONY: eco-long-run
eco-long-run: $(ECO_SRC)/patched
	rm -rf $(ECO_DIR)/long_run
	mkdir -p $(ECO_DIR)/long_run
	verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -O3 \
	    --x-assign unique --x-initial unique -j $(LONG_RUN_JOBS) --Mdir $(ECO_DIR)/long_run/obj --top-module long_run_tb -o long_run \
	    -I$(ECO_SRC)/rtl $(SRAM_MODELS) $(ECO_RTL) $(ECO_LONG_RUN_FILES) \
	    > $(ECO_DIR)/long_run/build.log 2>&1 || (tail -20 $(ECO_DIR)/long_run/build.log; exit 1)
	stdbuf -oL $(ECO_DIR)/long_run/obj/long_run +case=long_run +period_ns=10 | tee $(ECO_DIR)/long_run/run.log
	@grep -q "^LONG RUN PASS" $(ECO_DIR)/long_run/run.log
