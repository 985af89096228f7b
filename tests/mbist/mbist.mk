# ===========================================================================
# mbist.mk -- memory self-test fault bench
# ===========================================================================

# Every case of tests/cases/mbist_faults/cases.txt, one Verilator run each, on the RTL with
# the fault model in place of the SRAM model, in about 12 seconds with the
# build. MBIST_MUTANT=tests/mbist/NAME.patch runs them on a patched copy of
# the RTL.
MBIST_MUTANT ?=
MBIST_JOBS   ?= 4
MBIST_DIR    := $(BUILD)/mbist/$(if $(MBIST_MUTANT),$(basename $(notdir $(MBIST_MUTANT))),rtl)
MBIST_FILES  := $(CELL_MODELS) tests/mbist/sram_fault_model.sv tests/mbist/mbist_fault_tb.sv
MBIST_CASES  := tests/cases/mbist_faults/cases.txt

.PHONY: mbist-faults
mbist-faults:
	rm -rf $(MBIST_DIR)
	mkdir -p $(MBIST_DIR)
	cp -r rtl $(MBIST_DIR)/rtl
	$(if $(MBIST_MUTANT),patch -d $(MBIST_DIR) -p1 < $(MBIST_MUTANT))
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(MBIST_JOBS) --Mdir $(MBIST_DIR)/obj --top-module mbist_fault_tb -o bench \
	    -I$(MBIST_DIR)/rtl $(addprefix $(MBIST_DIR)/,$(RTL_FILES)) $(MBIST_FILES) \
	    > $(MBIST_DIR)/build.log 2>&1 || (tail -20 $(MBIST_DIR)/build.log; exit 1)
	@failed=0; cases=0; \
	while read -r name status fail faults; do \
	    case "$$name" in ""|"#"*) continue ;; esac; \
	    cases=$$((cases + 1)); log=$(MBIST_DIR)/$$name.log; \
	    timeout 300 $(MBIST_DIR)/obj/bench +case=$$name +expect_status=$$status +expect_fail=$$fail $$faults \
	        > $$log 2>&1 < /dev/null; \
	    code=$$?; grep "^$$name: read\|^$$name: macro 0\|^ERROR" $$log; grep "MBIST PASS\|MBIST FAIL" $$log | tail -1; \
	    if [ $$code -ne 0 ] || ! grep -q "^MBIST PASS $$name$$" $$log; then failed=$$((failed + 1)); fi; \
	done < $(MBIST_CASES); \
	if [ $$cases -eq 0 ] || [ $$failed -ne 0 ]; then echo "MBIST FAULTS FAIL: $$failed of $$cases cases"; exit 1; fi; \
	echo "MBIST FAULTS PASS: $$cases cases"

# The fault-free case in the four-state simulator with the kit's SRAM model,
# from an unknown start, in under 2 seconds
.PHONY: mbist-kit-model
mbist-kit-model:
	$(SIM_CHECK) $(BUILD)/mbist/kit_model mbist_fault_tb $(RTL_FILES) tests/mbist/mbist_fault_tb.sv \
	    +case=fault_free_kit_model +expect_status=00000002 +expect_fail=00000000
