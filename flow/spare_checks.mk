# ===========================================================================
# spare_checks.mk -- spare cells and metal revision field
# ===========================================================================

# Included by the Makefile, whose DESIGN, BUILD and PYTHON it uses. The rules
# read the layout as it stands and build nothing, so that a build folder can
# be checked without being written to when SPARE_DIR points elsewhere.

SPARE_DIR      ?= $(BUILD)/spares
SPARE_REVISION ?= 0x01
SPARE_CHECK     = $(PYTHON) scripts/spare_check.py --settings flow/settings.tcl --revision $(SPARE_REVISION)
REVISION_CELLS := u_reg_port.u_reg_file.u_revision.

# ---------------------------------------------------------------------------
# Placed and routed layout
# ---------------------------------------------------------------------------

.PHONY: spare-check spare-check-place spare-check-fails
spare-check:
	$(SPARE_CHECK) $(BUILD)/final/$(DESIGN).def --stage route --placed $(BUILD)/place/$(DESIGN).def --output $(SPARE_DIR)/final

spare-check-place:
	$(SPARE_CHECK) $(BUILD)/place/$(DESIGN).def --stage place --output $(SPARE_DIR)/place

# ---------------------------------------------------------------------------
# Bad copies of the layout
# ---------------------------------------------------------------------------

# The placed layout by default, SPARE_FAULT_STAGE=final for the routed one
SPARE_FAULT_STAGE ?= place
SPARE_FAULT_DEF    = $(BUILD)/$(SPARE_FAULT_STAGE)/$(DESIGN).def
SPARE_FAULT_ARGS   = $(if $(filter final,$(SPARE_FAULT_STAGE)),--stage route --placed $(BUILD)/place/$(DESIGN).def,--stage place)
SPARE_FAULT_DIR    = $(SPARE_DIR)/faults/$(SPARE_FAULT_STAGE)

# The removed group stands at the street's east end among the resampler's cells,
# several hundred of which have no other group within the radius. Group
# numbers follow the grid points that found a free place, so this one moves
# when the grid does.
SPARE_REMOVED_GROUP ?= 048

# Moves every load of revision bit 2 onto the net of bit 1's tie cell and
# leaves bit 2's tie cell alone on its net.
define revision_fault
import re, sys
source, target, prefix = sys.argv[1:]
text = open(source).read()
orphan = "( " + prefix + "u_drive_2 L_LO )"
keeper = "( " + prefix + "u_drive_1 L_LO )"
if text.count(orphan) != 1 or text.count(keeper) != 1:
    sys.exit("revision bits 1 and 2 are not each on one net")
at = text.index(orphan)
start = text.rindex("\n", 0, text.rindex("- ", 0, at)) + 1
end = re.compile(r"\s\+\s|;").search(text, at).start()
name = text[start:end].split()[1]
loads = [item for item in re.findall(r"\(\s*\S+\s+\S+\s*\)", text[start:end]) if item != orphan]
if not loads:
    sys.exit("revision bit 2 has no loads to move")
text = text[:start] + "    - " + name + " " + orphan + text[end:]
text = text.replace(keeper, keeper + " " + " ".join(loads))
open(target, "w").write(text)
print(f"moved {len(loads)} loads of {name} to the net of {keeper}")
endef
export revision_fault

# Runs the check on one bad copy, which must fail in the given item with a
# figure, taken from the report by the sed expression, above that of the
# unchanged layout.
define expect_failure
	$(SPARE_CHECK) $(SPARE_FAULT_DIR)/$(1).def $(SPARE_FAULT_ARGS) --output $(SPARE_FAULT_DIR)/$(1) \
	    > $(SPARE_FAULT_DIR)/$(1).log 2>&1; \
	    status=$$?; \
	    before=$$(sed -n '$(3)' $(SPARE_FAULT_DIR)/unchanged.log | head -1); \
	    after=$$(sed -n '$(3)' $(SPARE_FAULT_DIR)/$(1).log | head -1); \
	    grep "^FAIL  $(2)" $(SPARE_FAULT_DIR)/$(1).log | head -3; \
	    echo "SPARE FAULT $(1): $${before:-0} in the unchanged layout, $${after:-0} in the copy"; \
	    if [ $$status -ne 1 ] || [ "$${after:-0}" -le "$${before:-0}" ]; then echo "SPARE FAULT $(1): not caught"; exit 1; fi; \
	    echo "SPARE FAULT $(1): caught"; rm -f $(SPARE_FAULT_DIR)/$(1).def
endef

spare-check-fails:
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	-$(SPARE_CHECK) $(SPARE_FAULT_DEF) $(SPARE_FAULT_ARGS) --output $(SPARE_FAULT_DIR)/unchanged > $(SPARE_FAULT_DIR)/unchanged.log 2>&1
	awk -v group=spare_g$(SPARE_REMOVED_GROUP)_ ' \
	    /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && index($$2, group) == 1 { removed++; next } \
	    { gsub("\\( " group "[^ ]+ [^ ]+ \\) ?", ""); print } \
	    END { print "removed", removed + 0, "cells of " group > "/dev/stderr"; exit removed < 18 }' \
	    $(SPARE_FAULT_DEF) > $(SPARE_FAULT_DIR)/group_removed.def
	$(PYTHON) -c "$$revision_fault" $(SPARE_FAULT_DEF) $(SPARE_FAULT_DIR)/revision_shared.def $(REVISION_CELLS)
	@$(call expect_failure,group_removed,distance,s/^FAIL  distance  *\([0-9]*\) of [0-9]* functional cells lack.*/\1/p)
	@$(call expect_failure,revision_shared,revision,s/^FAIL  revision  *bit 2: .* reaches no functional logic.*/1/p)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# The spare groups (yellow) and the revision cells (red) over the placed
# layout, drawn from the DEF
SPARE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(SRAM_CELL).lef

.PHONY: spare-picture
spare-picture:
	mkdir -p $(SPARE_DIR)
	$(PYTHON_EXE) scripts/spare_picture.py $(BUILD)/place/$(DESIGN).def $(SPARE_DIR)/$(DESIGN)_spares.png --lef $(SPARE_LEFS)
