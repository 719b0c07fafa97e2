BUILD ?= build
THREADS ?= 4

# The build folder is made as a plain folder on every call, and named by its real path where a tool refuses links.
BUILD_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)
TOP := dronne_ais
PARAMETERS ?=
KIT := $(PDK_ROOT)/sky130A/libs.ref
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/func.sdc
VIEWS := $(BUILD)/views
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place clock route final gds views signoff check-floorplan early equivalence picture spare-report clean FORCE

all: gds
ci: synth floorplan place check-floorplan early equivalence

# STAMPS
# A stage's stamp is rewritten only when the content of its inputs or settings changes, so a stage is redone
# on a change of content and never on a change of date alone.
stamp = mkdir -p $(@D) && { echo '$(1)'; sha256sum $(2); } | sha256sum > $@.next && \
	if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# VIEWS
# Run-time copies of the SRAM views: Liberty without the 0.04 ns pin limit that no cell meets, and LEF with
# a gate area on each input pin, so that antenna repair protects them, and met4 opened from each ring end to the
# outline, where the kit's GDS is empty, so that the grid's straps reach the rings.
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

$(VIEWS)/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef $(KIT)/sky130_sram_macros/gds/%.gds flow/sram_view.py
	@mkdir -p $(@D)
	python3 flow/sram_view.py $(word 1,$^) $(word 2,$^) $@

# SYNTHESIS
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl

synth: $(BUILD)/synth/netlist.v $(BUILD)/synth/unit_cells.tsv

$(BUILD)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	@$(call stamp,$(TOOL_VERSIONS) $(PARAMETERS) $(SYNTH_BLACKBOXES),$(SYNTH_INPUTS))

$(BUILD)/synth/netlist.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(TOP),$(RTL_FILES),$(PARAMETERS),$(FLOW_SDC))

$(BUILD)/synth/unit_cells.tsv: $(BUILD)/synth/netlist.v flow/unit_cells.py
	python3 flow/unit_cells.py $< > $@

# LAYOUT
# Each stage reads the database of the one before and writes its own database and a DEF.
LAYOUT_COMMON := flow/setup.tcl flow/settings.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl $(SRAM_VIEWS)

define stage
$(BUILD)/$(1)/inputs.sha256: $(2) $(3) $(LAYOUT_COMMON) FORCE
	@$$(call stamp,$(TOOL_VERSIONS) $(THREADS),$(2) $(3) $(LAYOUT_COMMON))

$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/inputs.sha256
	$$(call layout,$(3),$(4),$(BUILD)/$(1))
endef

$(eval $(call stage,floorplan,$(BUILD)/synth/netlist.v flow/abstract-1.0.txt,flow/floorplan.tcl,$(BUILD)/synth/netlist.v))
$(eval $(call stage,pdn,$(BUILD)/floorplan/floorplan.def,flow/pdn.tcl,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,scan,$(BUILD)/pdn/pdn.def,flow/scan_swap.tcl,$(BUILD)/pdn/pdn.odb))
$(eval $(call stage,place,$(BUILD)/scan/scan.def flow/scan_stitch.tcl flow/spares.tcl,flow/place.tcl,$(BUILD)/scan/scan.odb))
$(eval $(call stage,report,$(BUILD)/place/place.def,flow/report.tcl,$(BUILD)/place/place.odb))

$(eval $(call stage,clock,$(BUILD)/report/report.def $(BUILD)/place/place.def flow/clock_trunk.tcl flow/clocks.tcl tools/tools.mk,flow/clock.tcl,$(BUILD)/place/place.odb))
$(eval $(call stage,repair,$(BUILD)/clock/clock.def flow/clocks.tcl,flow/repair.tcl,$(BUILD)/clock/clock.odb))
$(eval $(call stage,route,$(BUILD)/repair/repair.def flow/clocks.tcl,flow/route.tcl,$(BUILD)/repair/repair.odb))
$(eval $(call stage,final,$(BUILD)/route/route.def flow/clocks.tcl,flow/final.tcl,$(BUILD)/route/route.odb))

floorplan: $(BUILD)/scan/scan.def
place: $(BUILD)/report/report.def
clock: $(BUILD)/repair/repair.def
route: $(BUILD)/route/route.def
final: $(BUILD)/final/final.def

# GDS
# The final DEF with the kit's cell layouts and the SRAM layouts in place of their abstracts.
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
GDS_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(SRAM_VIEWS))
GDS_CELLS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/final.def flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM)/sky130hd.lyt $< $@ $(GDS_LEF) $(GDS_CELLS) > $(BUILD)/final/gds.log 2>&1

# SIGN-OFF
# Every check of the sign-off configuration, both modes and every corner, on the layout built from this checkout,
# then the project's own checks on the final layout. Each part runs whatever the other gives, and either fails the
# target.
# Each whole run adds its figures to runs/signoff.csv; RECORD= leaves the table as it is.
RECORD ?= --record

signoff: $(BUILD)/final/$(TOP).gds $(BUILD)/synth/netlist.v
	status=0; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) $(RECORD) --out $(BUILD_REAL)/signoff/$(TOP) || status=1; \
	$(MAKE) -k --no-print-directory BUILD=$(BUILD) THREADS=$(THREADS) OUTLINE_DEF=$(BUILD)/final/final.def \
		CLOCK_TREE_DEF=$(BUILD)/final/final.def CLOCK_TREE_SPEF=$(BUILD)/final/final_max.spef checks || status=1; \
	exit $$status

check-floorplan: $(BUILD)/place/place.def flow/check_floorplan.py
	FLOW_VIEWS=$(VIEWS) python3 flow/check_floorplan.py $(BUILD)/place/place.def $(BUILD)/place/settings.json $(BUILD)/scan/scan.def

# EARLY SIGN-OFF
early: $(BUILD)/place/place.def
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(BUILD)/place/place.def

# EQUIVALENCE
# The placed netlist against the RTL, in functional mode with the scan enable held low.
equivalence: $(BUILD)/equivalence/pass

$(BUILD)/equivalence/pass: $(BUILD)/place/place.def $(RTL_FILES) $(EQUIVALENCE_INPUTS)
	$(call equivalence,$(BUILD_REAL)/equivalence,$(BUILD)/place/place.v,$(BUILD)/synth/stages)
	touch $@

# PICTURE
picture: $(BUILD)/picture/layout.png

# The routed layout, rewritten with a palette to keep the file small.
$(BUILD)/picture/layout.png: $(BUILD)/final/final.def flow/picture.tcl flow/png_palette.py
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(VIEWS) PICTURE_DEF=$< PICTURE_PNG=$(@D)/layout_rgba.png \
		openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/png_palette.py $(@D)/layout_rgba.png $@

# SPARE CELLS
# The spare cell groups with their places and a count by type, for metal-only changes; RUN= names the run.
SPARE_DEF ?= $(BUILD)/final/final.def

spare-report: $(BUILD)/spares/spare_cells.rst

$(BUILD)/spares/spare_cells.rst: $(SPARE_DEF) flow/spare_report.py
	@mkdir -p $(@D)
	python3 flow/spare_report.py $< $@ $(if $(RUN),--run $(RUN))

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/report \
		$(BUILD)/clock $(BUILD)/repair $(BUILD)/route $(BUILD)/final $(BUILD)/equivalence $(BUILD)/picture $(BUILD)/spares $(VIEWS) \
		$(BUILD)/handoff

FORCE:

include checks/checks.mk
include flow/views.mk

# Release 2.1's metal-only trial on release 2.0's spare cells (eco/, flow/eco.mk, flow/masks.mk and the change's
# sign-off configuration) builds on release 2.0's sources and runs from a checkout of commit a8d3c26.
