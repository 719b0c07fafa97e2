# HAND-OFF VIEWS
# The views for chip integration come from the final layout of the build folder and are never committed.
VIEW_FINAL ?= $(BUILD)/final
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
FINAL_DEF := $(VIEW_FINAL)/final.def
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Extraction rules of each Liberty corner: largest RC at ss, nominal at tt, least at ff.
extraction_of = $(if $(filter ss_%,$(1)),max,$(if $(filter tt_%,$(1)),nom,min))

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_supplies.v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(call extraction_of,$(corner)).spef) \
	$(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc $(HANDOFF)/README.rst

# LAYOUT
$(HANDOFF)/$(TOP).gds: $(VIEW_FINAL)/$(TOP).gds
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_supplies.v &: $(FINAL_DEF) flow/views_abstract.tcl flow/settings.tcl $(SRAM_VIEWS)
	@mkdir -p $(HANDOFF_WORK)
	$(call write_view,flow/views_abstract.tcl,$(HANDOFF),$(HANDOFF_WORK)/abstract.log)

$(HANDOFF)/$(TOP).v: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_WORK)
	cp $(VIEW_FINAL)/final.v $@

# PARASITICS
# The final stage extracts the largest, nominal and least RC.
$(HANDOFF)/$(TOP)_%.spef: $(FINAL_DEF)
	@mkdir -p $(HANDOFF_WORK)
	cp $(VIEW_FINAL)/final_$*.spef $@

# TIMING MODELS
# Functional mode, one run a corner. The models are written from a copy of the SDC without set_driving_cell,
# because a driving cell would enter every arc of the model and be counted again behind the chip's own driver.
MODEL_SDC := $(HANDOFF_WORK)/func_model.sdc

$(MODEL_SDC): $(FLOW_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@

define view_corner
$(HANDOFF)/$(TOP)_$(1).lib: $(HANDOFF)/$(TOP)_$(2).spef $(MODEL_SDC) /opt/signoff/sdc.tcl $(FINAL_DEF) flow/views_timing.tcl $(SRAM_VIEWS)
	$$(call write_view,flow/views_timing.tcl,$(HANDOFF),$(HANDOFF_WORK)/timing_$(1).log,FLOW_CORNER=$(1) \
		FLOW_SPEF=$(HANDOFF)/$(TOP)_$(2).spef FLOW_SDC=$(MODEL_SDC))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner),$(call extraction_of,$(corner)))))

# CONSTRAINTS
$(HANDOFF)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

define HANDOFF_README
Hand-off views
==============

These views of the block $(TOP) were made by ``make views`` from the final layout of this build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - $(TOP).gds
     - the layout, with the cell and SRAM layouts of the kit in place
   * - $(TOP).lef
     - the abstract: outline, signal pins at the edges, the supplies vccd1 and vssd1 as pins on the met4
       straps, and every layer up to met4 blocked over the outline, so met5 is free for the chip
   * - $(TOP).v, $(TOP)_supplies.v
     - the final netlist without and with supply connections; taps and fill, which hold no devices, are left
       out of both
   * - $(TOP)_ss_100C_1v60.lib, $(TOP)_tt_025C_1v80.lib, $(TOP)_ff_n40C_1v95.lib
     - timing models in functional mode, each written with its own corner alone, from the routed layout with
       the parasitics below
   * - $(TOP)_max.spef, $(TOP)_nom.spef, $(TOP)_min.spef
     - parasitics extracted with the kit's largest, nominal and least RC rules, used with ss, tt and ff
   * - $(TOP)_func.sdc, $(TOP)_shift.sdc
     - the constraints of both modes, as the sign-off reads them

Both SDC files source /opt/signoff/sdc.tcl, which must be at that path. It gives the procedures
at_mean_arrival and mean_clock_arrival, which refer the port budgets to the register nearest each clock's mean
arrival in the routed layout.

The timing models hold port checks, clock-to-output and combinational arcs, and each clock's insertion delay
as min and max clock tree paths. They carry no on-chip variation derate, clock uncertainty, port delay or path
exception, so the chip's SDC brings its own, with the block's exceptions at its ports (in the functional SDC,
the bound on presetn into the other clock domains). The SRAMs have a typical view only, so arcs through them
are estimates at every corner. The models were written from work/func_model.sdc, the functional SDC without
its set_driving_cell line.

The folder work/ holds the logs of each run and of the read-back.
endef

$(HANDOFF)/README.rst: export HANDOFF_README_TEXT = $(HANDOFF_README)
$(HANDOFF)/README.rst: flow/views.mk
	@mkdir -p $(HANDOFF_WORK)
	printf '%s\n' "$$HANDOFF_README_TEXT" > $@

# READ-BACK
# Every view is read again: the GDS in KLayout, the abstract and both netlists in OpenROAD, and each corner's
# model with the netlist and its parasitics in OpenSTA. Every step runs, and any failure fails the target.
# $(call check_view,STEP,PROGRAM,LOG,SETTINGS)
check_view = env CHECK_STEP=$(1) CHECK_TOP=$(TOP) CHECK_HANDOFF=$(HANDOFF) CHECK_VIEWS=$(VIEWS) $(4) \
	$(2) -threads $(THREADS) -no_splash -exit flow/views_check.tcl > $(3) 2>&1; result=$$?; \
	grep '^VIEWS' $(3); \
	test $$result -eq 0 && grep -q '^VIEWS $(1)[ A-Za-z0-9_]* PASS$$' $(3) || { status=1; echo "VIEWS $(1) FAIL: exit $$result, see $(3)"; }

# RELEASED BOUNDARY
# The abstract is compared with the table of release 2.2's boundary, which lef_compare.py --derive writes from the
# table of release 1.0's abstract and the grown outline: every signal pin keeps its edge, order and place along the
# edge, and those on the north edge move up with it. The supply straps follow the grid of the grown core, so only
# their pins' names, direction and order are compared.
RELEASED_ABSTRACT := flow/abstract-2.2.txt

views: $(HANDOFF_VIEWS) $(RELEASED_ABSTRACT) flow/views_check.tcl flow/views_check.py flow/lef_compare.py
	@status=0; \
	python3 flow/lef_compare.py $(RELEASED_ABSTRACT) $(HANDOFF)/$(TOP).lef || status=1; \
	python3 flow/views_check.py $(HANDOFF)/$(TOP).gds --lef $(HANDOFF)/$(TOP).lef --top $(TOP) \
		> $(HANDOFF_WORK)/check_gds.log 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/check_gds.log; \
	$(call check_view,abstract,openroad,$(HANDOFF_WORK)/check_abstract.log); \
	$(call check_view,supplies,openroad,$(HANDOFF_WORK)/check_supplies.log); \
	$(foreach corner,$(VIEW_CORNERS),$(call check_view,timing,sta,$(HANDOFF_WORK)/check_timing_$(corner).log,CHECK_CORNER=$(corner) \
		CHECK_SPEF=$(HANDOFF)/$(TOP)_$(call extraction_of,$(corner)).spef);) \
	$(call check_view,corners,sta,$(HANDOFF_WORK)/check_corners.log); \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS $(HANDOFF)"; else echo "VIEWS FAIL $(HANDOFF)"; fi; \
	exit $$status
