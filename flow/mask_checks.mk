# ===========================================================================
# mask_checks.mk -- mask comparison of the base and ECO layouts
# ===========================================================================

# Included by the Makefile, whose DESIGN, BUILD and KIT_DIR it uses. The
# rules read both GDS files as they stand and build neither.

BASE_GDS     ?= $(BUILD)/final/$(DESIGN).gds
ECO_GDS      ?= $(BUILD)/eco/final/$(DESIGN).gds
MASK_DIR     ?= $(BUILD)/masks
MASK_LAYERS  ?= $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.lyp
MASK_THREADS ?= 4
MASK_COMPARE  = $(PYTHON_EXE) scripts/mask_compare.py --layers $(MASK_LAYERS) --threads $(MASK_THREADS)

# ---------------------------------------------------------------------------
# Base against ECO
# ---------------------------------------------------------------------------

.PHONY: mask-compare mask-compare-fails
mask-compare:
	@mkdir -p $(MASK_DIR)
	$(MASK_COMPARE) $(BASE_GDS) $(ECO_GDS) --report $(MASK_DIR)/report.txt

# ---------------------------------------------------------------------------
# Copies of the base
# ---------------------------------------------------------------------------

# One copy moves the first instance of a standard cell, which must fail on
# the base layers. The other adds one Metal2 wire, which must pass with
# Metal2 reported changed.
MASK_MOVED_CELL ?= sg13g2_nand2_1
MASK_MOVE_UM    ?= 3.0
MASK_FAULT_DIR   = $(MASK_DIR)/faults

define mask_copy
import sys
sys.path.insert(0, "scripts")
import klayout.db as db
from mask_compare import read_layer_names, top_cell
source, target, layers, change, *values = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = top_cell(layout, None, source)
if change == "move":
    cell = layout.cell(values[0])
    instance = next((item for item in top.each_inst() if cell is not None and item.cell_index == cell.cell_index()), None)
    if instance is None:
        sys.exit(f"{source}: no instance of {values[0]} in {top.name}")
    before = instance.bbox()
    instance.transform(db.DCplxTrans(db.DVector(float(values[1]), 0.0)))
    print(f"moved {values[0]} at {before} by {values[1]} um in x")
else:
    numbers = [pair for pair, name in read_layer_names(layers).items() if name == "Metal2.drawing"]
    if len(numbers) != 1:
        sys.exit(f"{layers} names Metal2.drawing {len(numbers)} times")
    centre = top.dbbox().center()
    wire = db.DBox(centre.x, centre.y, centre.x + 20.0, centre.y + 0.2)
    top.shapes(layout.layer(*numbers[0])).insert(wire)
    print(f"added {wire} on Metal2.drawing {numbers[0][0]}/{numbers[0][1]}")
layout.write(target)
endef
export mask_copy

mask-compare-fails:
	rm -rf $(MASK_FAULT_DIR)
	mkdir -p $(MASK_FAULT_DIR)
	$(PYTHON_EXE) -c "$$mask_copy" $(BASE_GDS) $(MASK_FAULT_DIR)/cell_moved.gds $(MASK_LAYERS) move $(MASK_MOVED_CELL) $(MASK_MOVE_UM)
	@$(MASK_COMPARE) $(BASE_GDS) $(MASK_FAULT_DIR)/cell_moved.gds --report $(MASK_FAULT_DIR)/cell_moved.txt \
	    > $(MASK_FAULT_DIR)/cell_moved.log 2>&1; \
	    status=$$?; \
	    grep "^FAIL\|^MASKS" $(MASK_FAULT_DIR)/cell_moved.log; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL  frozen      Activ.drawing" $(MASK_FAULT_DIR)/cell_moved.log; then \
	        echo "MASK FAULT cell_moved: not caught"; exit 1; fi; \
	    echo "MASK FAULT cell_moved: caught"
	rm -f $(MASK_FAULT_DIR)/cell_moved.gds
	$(PYTHON_EXE) -c "$$mask_copy" $(BASE_GDS) $(MASK_FAULT_DIR)/wire_added.gds $(MASK_LAYERS) wire
	@$(MASK_COMPARE) $(BASE_GDS) $(MASK_FAULT_DIR)/wire_added.gds --report $(MASK_FAULT_DIR)/wire_added.txt \
	    > $(MASK_FAULT_DIR)/wire_added.log 2>&1; \
	    status=$$?; \
	    grep "^INFO  changed\|^FAIL\|^MASKS" $(MASK_FAULT_DIR)/wire_added.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^INFO  changed     Metal2.drawing" $(MASK_FAULT_DIR)/wire_added.log; then \
	        echo "MASK COPY wire_added: not passed with Metal2 changed"; exit 1; fi; \
	    echo "MASK COPY wire_added: passed with Metal2 changed"
	rm -f $(MASK_FAULT_DIR)/wire_added.gds
