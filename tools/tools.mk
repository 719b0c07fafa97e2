# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# SYNTHESIS
# $(call synthesize,OUT,TOP,FILES,PARAMETERS,SDC)
synthesize = env SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_PARAMETERS="$(4)" SYNTH_SDC=$(5) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# Equivalence reference of the RTL, with the scan outputs taken off as the netlist's are.
# $(call reference,OUT,TOP,FILES,PARAMETERS)
reference = gatesyn ref --top $(2) --names slang $(foreach setting,$(4),-G $(setting)) \
	--lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	--lib $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	--lib $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	--remove-port scan_out --findings $(1)/ref.findings -I rtl -o $(1)/ref.v $(3) > $(1)/ref.log 2>&1

# LAYOUT
# The tree builder spends skew on timing unless -max_skew bounds it; the bound is passed to the clock stage. Its
# -keep_tree takes the nets behind the core's clock gates as the trunk built them. The metal-only change routes
# with -bridge_antennas, which cures antenna faults with metal alone, since any added cell breaks the base layers.
# $(call layout,SCRIPT,IN,OUT)
layout = env FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_TOP=$(TOP) FLOW_SDC=$(FLOW_SDC) FLOW_VIEWS=$(VIEWS) FLOW_TREE_OPTIONS="-max_skew 0.3" \
	FLOW_KEEP_TREE_OPTIONS="-keep_tree" FLOW_METAL_ROUTE_OPTIONS="-bridge_antennas" \
	laypnr -threads $(THREADS) -no_splash -exit -log $(3)/$(notdir $(basename $(1))).log $(1) > /dev/null

# HAND-OFF VIEWS
# $(call write_view,SCRIPT,OUT,LOG,SETTINGS): one run on the final database of VIEW_FINAL, with the script's own settings given
# as environment words, such as FLOW_CORNER=tt_025C_1v80.
write_view = env FLOW_IN=$(VIEW_FINAL)/final.odb FLOW_OUT=$(2) FLOW_TOP=$(TOP) FLOW_VIEWS=$(VIEWS) $(4) \
	laypnr -threads $(THREADS) -no_splash -exit -log $(3) $(1) > /dev/null

# EQUIVALENCE
# $(call equivalence,FOLDER,NETLIST,STAGES): the placed netlist against the RTL in functional mode, with the
# scan enable held low and the scan outputs taken off both sides. eqcheck wants real folders, inputs one below.
EQUIVALENCE_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
EQUIVALENCE_INPUTS := tools/eqcheck.yaml tools/strip_ports.py
comma := ,
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	python3 tools/strip_ports.py scan_out < $(2) > $(1)/in/netlist.v && \
	cp -r $(3) $(1)/in/stages && \
	gatesyn ref --top $(TOP) --names slang $(foreach setting,$(PARAMETERS),-G $(setting)) $(foreach lib,$(EQUIVALENCE_LIBERTY),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/in/ref.findings -I rtl -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 && \
	sed -e 's/TOP/$(TOP)/' -e "s|LIBERTY|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBERTY),'$(lib)'))|" \
		tools/eqcheck.yaml > $(1)/job.yaml && \
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1
