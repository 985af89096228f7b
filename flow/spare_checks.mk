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
# Layout of a metal-only change
# ---------------------------------------------------------------------------

# Used spares may drive functional nets and leave their ties, every other
# spare keeps the base rules, and the radius counts unused spares alone. The
# spare cells are held to the base's placement.
SPARE_ECO_DEF      ?= $(BUILD)/eco/final/$(DESIGN).def
SPARE_USED         ?= $(BUILD)/eco/used_spares.txt
SPARE_ECO_REVISION ?= 0x02
SPARE_ECO_CHECK     = $(PYTHON) scripts/spare_check.py --settings flow/settings.tcl --stage route \
                      --placed $(BUILD)/place/$(DESIGN).def --base-revision $(SPARE_REVISION)

.PHONY: spare-check-eco spare-check-eco-fails
spare-check-eco:
	$(SPARE_ECO_CHECK) $(SPARE_ECO_DEF) --revision $(SPARE_ECO_REVISION) --used $(SPARE_USED) --output $(SPARE_DIR)/eco

# ---------------------------------------------------------------------------
# Bad copies of a metal-only change
# ---------------------------------------------------------------------------

# A copy of the routed base with revision 0x02 and five spares of one group
# in use: a buffer and an inverter pair on a functional net near the group,
# and a flop that holds its value through the group's MUX2. The group is one
# of those beside a control unit, whose single cells no functional cell
# depends on for its radius.
SPARE_ECO_GROUP     ?= 139
SPARE_ECO_FAULT_DIR  = $(SPARE_DIR)/faults/eco

define spare_eco_copy
import re, sys
sys.path.insert(0, "scripts")
import numpy, spare_check, utilization
source, target, prefix, group, used_list = sys.argv[1:]
layout = spare_check.Layout(source, spare_check.read_lef(utilization.LEF_FILES))
members = spare_check.spare_groups(layout).get(group, {})
spares = {role: members.get(key) for role, key in
          (("buffer", ("buf", 0)), ("first inverter", ("inv", 0)), ("second inverter", ("inv", 1)),
           ("hold multiplexer", ("mux2", 0)), ("held flop", ("flop", 0)))}
if None in spares.values():
    sys.exit(f"group {group} lacks a buffer, two inverters, a MUX2 or a flop")
middle = numpy.mean([layout.centre(name) for name in members.values()], axis=0)

# Functional nets with one cell driver and data loads, nearest first
def data_net(net):
    drivers, sinks = layout.drivers.get(net, []), layout.sinks.get(net, [])
    return (len(drivers) == 1 and drivers[0][0] != "PIN" and not spare_check.SPARE.match(drivers[0][0])
            and not spare_check.TIE.match(layout.master(drivers[0][0])) and not net.startswith("clknet")
            and len(sinks) >= 3 and all(instance != "PIN" and not spare_check.SPARE.match(instance)
                                        and pin not in ("CLK", "RESET_B", "SCE", "SCD", "D") for instance, pin in sinks))
nets = sorted((numpy.hypot(*(numpy.array(layout.centre(layout.drivers[net][0][0])) - middle)), net)
              for net in layout.nets if data_net(net))
if len(nets) < 2:
    sys.exit("no two functional nets with three data loads")
(_, near), (_, other) = nets[:2]
moved = layout.sinks[near][:2]

def spelled(name):
    return re.sub(r"([\[\]])", r"\\\1", name)
edits = [
    (prefix + "u_drive_0", "L_HI", "-"), (prefix + "u_opposite_0", "L_LO", prefix + "level[0]"),
    (prefix + "u_drive_1", "L_LO", "-"), (prefix + "u_opposite_1", "L_HI", prefix + "level[1]"),
    (spares["buffer"], "A", near), (*moved[0], "eco_buffered"), (spares["buffer"], "X", "eco_buffered"),
    (spares["first inverter"], "A", near), (spares["first inverter"], "Y", "eco_inverted"),
    (spares["second inverter"], "A", "eco_inverted"), (*moved[1], "eco_restored"),
    (spares["second inverter"], "Y", "eco_restored"),
    (spares["hold multiplexer"], "A0", layout.pin_net[(spares["held flop"], "Q")]),
    (spares["hold multiplexer"], "A1", other), (spares["hold multiplexer"], "S", near),
    (spares["hold multiplexer"], "X", "eco_held"), (spares["held flop"], "D", "eco_held"),
]

# Each edit takes one pin off its net and puts it on another, new or old
text = open(source).read()
start, end = text.index("\nNETS "), text.index("\nEND NETS")
section = text[start:end]
for instance, pin, net in edits:
    connection = re.compile(r"\(\s*" + re.escape(spelled(instance)) + r"\s+" + re.escape(pin) + r"\s*\) ?")
    if len(connection.findall(section)) > 1:
        sys.exit(f"{instance} {pin} is on more than one net")
    section = connection.sub("", section)
    if net == "-":
        continue
    head = re.compile(r"(\n\s*- " + re.escape(spelled(net)) + r")(?=\s)")
    if head.search(section):
        section = head.sub(lambda match: match.group(1) + f" ( {spelled(instance)} {pin} )", section, count=1)
    else:
        section += f"\n    - {spelled(net)} ( {spelled(instance)} {pin} ) + USE SIGNAL ;"
open(target, "w").write(text[:start] + section + text[end:])
with open(used_list, "w") as handle:
    handle.write(f"# spares of group {group} in the copy\n")
    for role, name in spares.items():
        handle.write(f"{name} {role} in the copy\n")
print(f"revision 0x02 and {len(spares)} spares of group {group} in use on {near} and {other}")
endef
export spare_eco_copy

# Runs the check on the copy with one fault, which must fail in the given
# item that passes on the copy itself.
define expect_eco_failure
	$(SPARE_ECO_CHECK) $(SPARE_ECO_FAULT_DIR)/eco_copy.def $(2) --output $(SPARE_ECO_FAULT_DIR)/$(1) \
	    > $(SPARE_ECO_FAULT_DIR)/$(1).log 2>&1; \
	    status=$$?; \
	    grep "^FAIL  $(3)" $(SPARE_ECO_FAULT_DIR)/$(1).log | head -4; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL  $(3)" $(SPARE_ECO_FAULT_DIR)/$(1).log \
	        || ! grep -q "^PASS  $(3)" $(SPARE_ECO_FAULT_DIR)/copy.log; then echo "SPARE FAULT $(1): not caught"; exit 1; fi; \
	    echo "SPARE FAULT $(1): caught"
endef

spare-check-eco-fails:
	rm -rf $(SPARE_ECO_FAULT_DIR)
	mkdir -p $(SPARE_ECO_FAULT_DIR)
	$(PYTHON) -c "$$spare_eco_copy" $(BUILD)/final/$(DESIGN).def $(SPARE_ECO_FAULT_DIR)/eco_copy.def \
	    $(REVISION_CELLS) $(SPARE_ECO_GROUP) $(SPARE_ECO_FAULT_DIR)/used.txt
	@$(SPARE_ECO_CHECK) $(SPARE_ECO_FAULT_DIR)/eco_copy.def --revision 0x02 --used $(SPARE_ECO_FAULT_DIR)/used.txt \
	    --output $(SPARE_ECO_FAULT_DIR)/copy > $(SPARE_ECO_FAULT_DIR)/copy.log 2>&1 \
	    || (grep "^FAIL" $(SPARE_ECO_FAULT_DIR)/copy.log | head; echo "SPARE FAULT copy: the copy itself fails"; exit 1)
	@grep "^INFO  used\|^SPARES" $(SPARE_ECO_FAULT_DIR)/copy.log
	cp $(SPARE_ECO_FAULT_DIR)/used.txt $(SPARE_ECO_FAULT_DIR)/used_idle.txt
	echo "spare_g$(SPARE_ECO_GROUP)_nand2_0 listed but left on its tie" >> $(SPARE_ECO_FAULT_DIR)/used_idle.txt
	grep -v "_inv_1 " $(SPARE_ECO_FAULT_DIR)/used.txt > $(SPARE_ECO_FAULT_DIR)/used_short.txt
	@$(call expect_eco_failure,idle_spare_listed,--revision 0x02 --used $(SPARE_ECO_FAULT_DIR)/used_idle.txt,used)
	@$(call expect_eco_failure,used_spare_unlisted,--revision 0x02 --used $(SPARE_ECO_FAULT_DIR)/used_short.txt,outputs)
	@$(call expect_eco_failure,revision_0x01,--revision 0x01 --used $(SPARE_ECO_FAULT_DIR)/used.txt,revision)
	rm -f $(SPARE_ECO_FAULT_DIR)/eco_copy.def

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
