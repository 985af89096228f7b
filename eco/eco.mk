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
