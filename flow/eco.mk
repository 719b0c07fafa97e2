# ECO
# The patches in eco/ are applied to a copy of the sources in the build folder; the copy is synthesized, and the
# changed registers' logic is brought into the routed database that the stages above rebuild. Release 1.1 was made
# this way on the database of release 1.0; the sources now hold that change, and eco/ holds no patch until the next
# one.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(RTL_FILES) $(wildcard tb/*.sv)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/src/design.json"))["files"]))')

# Registers whose next state the patch changes, as patterns of the flat netlist's names, such as
# 'u_apb_regs.irq_status[[]3]*'. The equivalence checks of the result find any that the list leaves out.
ECO_REGISTERS ?=

.PHONY: eco-sources eco-synth eco eco-gds eco-signoff eco-equivalence eco-picture

eco-sources: $(ECO)/src/design.json
eco-synth: $(ECO)/synth/netlist.v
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
	python3 flow/eco_design.py design.json $(ECO)/src > $@

# SYNTHESIS
$(ECO)/synth/inputs.sha256: $(ECO)/src/design.json tools/synth.tcl $(FLOW_SDC) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(PARAMETERS),$(ECO)/src/design.json $(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC))

$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(TOP),$(ECO_RTL_FILES),$(PARAMETERS),$(FLOW_SDC))

# PATCH
ECO_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(SRAM_VIEWS))

$(ECO)/patch/patch.json: $(ECO)/synth/netlist.v $(BUILD)/synth/netlist.v $(BUILD)/final/final.def flow/eco_cones.py
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --released $(BUILD)/synth/netlist.v --patched $(ECO)/synth/netlist.v \
		--layout-netlist $(BUILD)/final/final.v $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
		$(foreach register,$(ECO_REGISTERS),--register $(register)) --out $@ > $(@D)/patch.log
	cat $(@D)/patch.log

# LAYOUT
$(ECO)/final/inputs.sha256: $(ECO)/patch/patch.json $(BUILD)/final/final.def flow/eco.tcl flow/clocks.tcl $(LAYOUT_COMMON) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(THREADS),$(ECO)/patch/patch.json $(BUILD)/final/final.def flow/eco.tcl flow/clocks.tcl $(LAYOUT_COMMON))

$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	ECO_PATCH=$(ECO)/patch/patch.tcl $(call layout,flow/eco.tcl,$(BUILD)/final/final.odb,$(ECO)/final)

$(ECO)/final/$(TOP).gds: $(ECO)/final/final.def flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM)/sky130hd.lyt $< $@ $(GDS_LEF) $(GDS_CELLS) > $(ECO)/final/gds.log 2>&1

# SIGN-OFF
# The ECO's configuration, then the project's own checks on the ECO layout: the pclk chain at its new length, the
# four-state and reset release simulations of the patched RTL, the outline and the clock tree.
eco-signoff: $(ECO)/final/$(TOP).gds $(ECO)/synth/netlist.v
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(THREADS) $(RECORD) --out $(BUILD_REAL)/signoff/$(TOP)-eco || status=1; \
	$(MAKE) --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) CHECKS=$(ECO)/checks \
		SCAN_CHAINS=$(ECO)/final/eco.log SCAN_NETLIST=$(ECO)/final/final.v CHECK_RTL="$(ECO_RTL_FILES)" \
		OUTLINE_DEF=$(ECO)/final/final.def CLOCK_TREE_DEF=$(ECO)/final/final.def \
		CLOCK_TREE_SPEF=$(ECO)/final/final_max.spef checks || status=1; \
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
