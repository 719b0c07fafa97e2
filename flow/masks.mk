# MASK LIST
# The GDS of the released layout against the GDS of a metal-only change, layer by layer as an XOR of merged
# polygons. No layer below mcon may change, and li1 only by pads that lie inside its merged shapes.
MASKS := $(BUILD)/masks
MASK_BASE_GDS ?= $(BUILD)/final/$(TOP).gds
MASK_CHANGED_GDS ?= $(BUILD)/eco/final/$(TOP).gds
MASK_LIST = python3 flow/mask_list.py --technology $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --top $(TOP) \
	--threads $(THREADS)

.PHONY: mask-list check-mask-list-fault

mask-list: $(MASK_BASE_GDS) $(MASK_CHANGED_GDS) flow/mask_list.py
	@mkdir -p $(MASKS)
	$(MASK_LIST) --out $(MASKS)/mask_list.rst $(MASK_BASE_GDS) $(MASK_CHANGED_GDS) > $(MASKS)/mask_list.log 2>&1; \
		status=$$?; grep '^MASK LIST' $(MASKS)/mask_list.log; \
		grep -q '^MASK LIST PASS' $(MASKS)/mask_list.log && test $$status -eq 0

# The base GDS with one standard cell moved by three sites must fail the list on the base layers of that cell.
check-mask-list-fault: $(MASK_BASE_GDS) flow/mask_list.py tests/moved_cell.py
	@mkdir -p $(MASKS)/fault
	python3 tests/moved_cell.py $(MASK_BASE_GDS) $(MASKS)/fault/moved_cell.gds --top $(TOP) --sites 3
	$(MASK_LIST) --out $(MASKS)/fault/mask_list.rst $(MASK_BASE_GDS) $(MASKS)/fault/moved_cell.gds \
		> $(MASKS)/fault/mask_list.log 2>&1; \
		status=$$?; grep '^MASK LIST' $(MASKS)/fault/mask_list.log; \
		test $$status -eq 1 && grep -q '^MASK LIST FAIL \(diff\|poly\|licon1\)\.drawing changed' $(MASKS)/fault/mask_list.log \
		|| { echo "the moved cell was not caught"; exit 1; }
