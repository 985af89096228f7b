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

$(ECO_DIR)/final/$(DESIGN).odb $(ECO_SPEF) &: $(ECO_DIR)/final/inputs.sha256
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
