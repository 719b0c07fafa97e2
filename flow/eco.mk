# ECO
# The patches in eco/ are applied to a copy of the sources in the build folder, and the copy is synthesized to
# show the new logic. The change itself is a metal-only edit of the routed database that the stages above rebuild:
# eco/spares.tcl wires the logic onto spare cells, and only the nets whose pins change are routed again. Release
# 1.1 was made on release 1.0 with added cells; the sources now hold that change.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_WIRING := eco/spares.tcl
ECO_COPIED := design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard eco/tests.txt)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/src/design.json"))["files"]))')

# Spare groups within reach of the changed logic, whose pins are analysed for access before they are wired.
ECO_SPARE_GROUPS := spare_4_3 spare_4_4 spare_5_3 spare_5_4

.PHONY: eco-sources eco-synth eco-pin-access eco eco-gds eco-signoff eco-equivalence eco-picture

eco-sources: $(ECO)/src/design.json
eco-synth: $(ECO)/synth/netlist.v
eco-pin-access: $(ECO)/pin_access/pin_access.rpt
eco: $(ECO)/final/final.def
eco-gds: $(ECO)/final/$(TOP).gds

# SOURCES
$(ECO)/src/inputs.sha256: $(ECO_PATCHES) $(ECO_COPIED) flow/eco_design.py FORCE
	@$(call stamp,,$(ECO_PATCHES) $(ECO_COPIED) flow/eco_design.py)

$(ECO)/src/design.json: $(ECO)/src/inputs.sha256
	rm -rf $(ECO)/src/rtl $(ECO)/src/tb
	mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src --no-backup-if-mismatch < $$patch || exit 1; done
	python3 flow/eco_design.py design.json $(ECO)/src $(wildcard eco/tests.txt) > $@

# SYNTHESIS
$(ECO)/synth/inputs.sha256: $(ECO)/src/design.json tools/synth.tcl $(FLOW_SDC) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(PARAMETERS),$(ECO)/src/design.json $(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC))

$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(TOP),$(ECO_RTL_FILES),$(PARAMETERS),$(FLOW_SDC))

# PIN ACCESS
# Every signal pin of the spare groups near the change, on the routed start layout: a pin whose access points
# are all covered by other nets' routing counts as a missing spare, and none of those may be wired.
$(ECO)/pin_access/pin_access.rpt: $(BUILD)/final/final.def $(ECO_WIRING) flow/eco_pin_access.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	ECO_SPARE_GROUPS="$(ECO_SPARE_GROUPS)" ECO_WIRING=$(ECO_WIRING) \
		$(call layout,flow/eco_pin_access.tcl,$(BUILD)/final/final.odb,$(@D)) || { tail -20 $(@D)/eco_pin_access.log; exit 1; }
	grep '^PIN ACCESS' $(@D)/eco_pin_access.log
	grep -q '^PIN ACCESS PASS' $(@D)/eco_pin_access.log

# LAYOUT
$(ECO)/final/inputs.sha256: $(ECO_WIRING) $(BUILD)/final/final.def flow/eco_metal.tcl flow/clocks.tcl $(LAYOUT_COMMON) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(THREADS),$(ECO_WIRING) $(BUILD)/final/final.def flow/eco_metal.tcl flow/clocks.tcl $(LAYOUT_COMMON))

$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	ECO_WIRING=$(ECO_WIRING) $(call layout,flow/eco_metal.tcl,$(BUILD)/final/final.odb,$(ECO)/final)

$(ECO)/final/$(TOP).gds: $(ECO)/final/final.def flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM)/sky130hd.lyt $< $@ $(GDS_LEF) $(GDS_CELLS) > $(ECO)/final/gds.log 2>&1

# SIGN-OFF
# The ECO's configuration, then the project's own checks on the ECO layout: the scan chains as the base build
# stitched them, the four-state and reset release simulations of the patched RTL, the outline, the clock tree, the
# pin access of the spares used and the mask list against the base GDS. The clock gating proof is a check of the
# base build alone, since the patch changes the function that it compares.
ECO_CHECKS := check-xcheck check-reset-release check-scan check-outline check-clock-tree eco-pin-access mask-list

eco-signoff: $(ECO)/final/$(TOP).gds $(ECO)/synth/netlist.v
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(THREADS) $(RECORD) --out $(BUILD_REAL)/signoff/$(TOP)-eco || status=1; \
	$(MAKE) -k --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) CHECKS=$(ECO)/checks \
		SCAN_NETLIST=$(ECO)/final/final.v CHECK_RTL="$(ECO_RTL_FILES)" \
		OUTLINE_DEF=$(ECO)/final/final.def CLOCK_TREE_DEF=$(ECO)/final/final.def \
		CLOCK_TREE_SPEF=$(ECO)/final/final_max.spef $(ECO_CHECKS) || status=1; \
	exit $$status

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, in functional mode with the scan enable held low.
eco-equivalence: $(ECO)/equivalence/pass

$(ECO)/equivalence/pass: RTL_FILES = $(ECO_RTL_FILES)
$(ECO)/equivalence/pass: $(ECO)/final/final.def $(EQUIVALENCE_INPUTS)
	$(call equivalence,$(BUILD_REAL)/eco/equivalence,$(ECO)/final/final.v,$(ECO)/synth/stages)
	touch $@

# PICTURE
eco-picture: $(ECO)/picture/layout.png

# The routed ECO layout as the 1.0 picture is drawn, rewritten with a palette to keep the file small.
$(ECO)/picture/layout.png: $(ECO)/final/final.def flow/picture.tcl flow/png_palette.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(@D)/layout_rgba.png \
		openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/png_palette.py $(@D)/layout_rgba.png $@
