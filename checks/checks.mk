include tools/checks.mk

CHECKS ?= $(BUILD)/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CHECK_LEFS := $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef)
CHECK_SEED ?= 1

# Layouts judged: the outline on the placed DEF until the final one is built, the clock tree on the layout after
# its stage, or on the final DEF with its extracted parasitics once routed.
OUTLINE_DEF ?= $(BUILD)/place/place.def
CLOCK_TREE_DEF ?= $(BUILD)/clock/clock.def
CLOCK_TREE_SPEF ?=

.PHONY: checks check-scan check-reset-release check-outline check-clock-tree check-xcheck check-gating \
	check-gating-fault report-clocks check-reset-domains

checks: check-xcheck check-reset-release check-reset-domains check-scan check-outline check-clock-tree check-gating

# SCAN SHIFT
# Every chain of the placed netlist, at its length in the placement log's chain record.
SCAN_CHAINS ?= $(BUILD)/place/place.log
SCAN_NETLIST ?= $(BUILD)/place/place.v
CHECK_RTL ?= $(RTL_FILES)

check-scan: $(SCAN_NETLIST) checks/run_bench.py checks/scan/scan_shift.py checks/scan/scan_shift_tb.sv
	python3 checks/scan/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
		--out $(CHECKS)/scan --seed $(CHECK_SEED) --simulate '$(CHECK_SIMULATOR)'

# CORE RESET RELEASE
check-reset-release: $(CHECK_RTL) checks/run_bench.py checks/reset_release/reset_release_tb.sv
	python3 checks/run_bench.py --name 'RESET RELEASE' --top reset_release_tb --out $(CHECKS)/reset_release \
		--seed $(CHECK_SEED) --simulate '$(CHECK_SIMULATOR)' $(CHECK_RTL) checks/reset_release/reset_release_tb.sv

# UTILIZATION AND OUTLINE
# Utilization is judged on the floorplan after the scan swap, the outline on the layout given.
check-outline: $(BUILD)/scan/scan.def $(OUTLINE_DEF) $(SRAM_VIEWS) checks/outline.py
	python3 checks/outline.py $(OUTLINE_DEF) --floorplan $(BUILD)/scan/scan.def \
		$(foreach lef,$(CHECK_LEFS),--lef $(lef))

# CLOCK SKEW AND INSERTION DELAY
CLOCK_TREE_LOG := $(CHECKS)/clock_tree/clock_tree.log

check-clock-tree: $(CLOCK_TREE_DEF) $(SRAM_VIEWS) checks/clock_tree.tcl
	@mkdir -p $(CHECKS)/clock_tree
	@env CHECK_DEF=$(CLOCK_TREE_DEF) CHECK_SPEF=$(CLOCK_TREE_SPEF) CHECK_SDC=$(FLOW_SDC) CHECK_VIEWS=$(VIEWS) \
		$(CHECK_TCL) checks/clock_tree.tcl > $(CLOCK_TREE_LOG) 2>&1; status=$$?; \
		grep -E '^(clock |CLOCK TREE )' $(CLOCK_TREE_LOG); \
		grep -q '^CLOCK TREE ' $(CLOCK_TREE_LOG) || echo "CLOCK TREE FAIL no verdict, status $$status; see $(CLOCK_TREE_LOG)"; \
		grep -q '^CLOCK TREE PASS' $(CLOCK_TREE_LOG) && test $$status -eq 0

# CLOCK GATING PROOF
# The gated RTL against the same sources with release 2.0's clock gating taken out, register by register, with every
# clock gate read as an enable and the test inputs low. checks/gating/ungate.patch takes release 2.0's gating out:
# it began as the difference from release 2.0's sources (commit 0fd1b69) back to release 1.1's (commit 6c46601) in
# rtl/, and where a later change met a hunk, that hunk was written again on the new code with the same effect (the
# lanes' and the peak registers' gates replaced by the ungated clock, since every register behind them keeps its own
# load condition). It takes about six minutes and 15 GB.
GATING_REFERENCE_PATCH := checks/gating/ungate.patch

check-gating: $(CHECK_RTL) checks/gating/gating_proof.py $(GATING_REFERENCE_PATCH)
	rm -rf $(CHECKS)/gating && mkdir -p $(CHECKS)/gating/reference
	cp -r rtl design.json $(CHECKS)/gating/reference/
	patch -s -p1 -d $(CHECKS)/gating/reference < $(GATING_REFERENCE_PATCH)
	python3 checks/gating/gating_proof.py --reference $(CHECKS)/gating/reference --design . --out $(CHECKS)/gating/proof

# The same proof on copies of the sources with one enable wrong must fail, each on the signals behind that gate.
GATING_FAULTS := wrong_clock_enable:u_window.ring wrong_memory_enable:u_macro.csb1

check-gating-fault: checks/gating/gating_proof.py $(GATING_REFERENCE_PATCH) $(foreach fault,$(GATING_FAULTS),tests/faults/$(firstword $(subst :, ,$(fault))).patch)
	rm -rf $(CHECKS)/gating_fault && mkdir -p $(CHECKS)/gating_fault/reference
	cp -r rtl design.json $(CHECKS)/gating_fault/reference/
	patch -s -p1 -d $(CHECKS)/gating_fault/reference < $(GATING_REFERENCE_PATCH)
	for fault in $(GATING_FAULTS); do \
		name=$${fault%%:*}; expected=$${fault#*:}; copy=$(CHECKS)/gating_fault/$$name; \
		mkdir -p $$copy/design && cp -r rtl design.json $$copy/design/ || exit 1; \
		patch -s -p1 -d $$copy/design < tests/faults/$$name.patch || exit 1; \
		python3 checks/gating/gating_proof.py --reference $(CHECKS)/gating_fault/reference \
			--design $$copy/design --out $$copy/proof > $$copy/proof.log; status=$$?; \
		echo "$$name: $$(tail -n 1 $$copy/proof.log)"; \
		test $$status -eq 1 && grep -q "FAIL.*$$expected" $$copy/proof.log || { echo "$$name was not caught"; exit 1; }; \
	done

# RESET DOMAIN CROSSINGS
# Each register group that a reset of one domain alone keeps, on the synthesized netlist: no data, enable or clock
# gate enable cone may reach that reset's pin or a register that the reset clears or sets asynchronously, unless the
# register is itself cleared by it. The groups and their instance patterns are in groups.tsv.
RESET_DOMAINS_NETLIST ?= $(BUILD)/synth/netlist.v
RESET_DOMAINS_LIBERTY := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach macro,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

check-reset-domains: $(RESET_DOMAINS_NETLIST) checks/reset_domains/reset_domains.py checks/reset_domains/groups.tsv
	@mkdir -p $(CHECKS)/reset_domains
	@python3 checks/reset_domains/reset_domains.py --netlist $(RESET_DOMAINS_NETLIST) \
		--groups checks/reset_domains/groups.tsv $(foreach lib,$(RESET_DOMAINS_LIBERTY),--liberty $(lib)) \
		> $(CHECKS)/reset_domains/reset_domains.log; status=$$?; \
		cat $(CHECKS)/reset_domains/reset_domains.log; exit $$status

# FOUR-STATE RESET CHECK
check-xcheck: $(CHECK_RTL) checks/run_bench.py tests/xcheck/xcheck_tb.sv
	python3 checks/run_bench.py --name XCHECK --top xcheck_tb --out $(CHECKS)/xcheck \
		--seed $(CHECK_SEED) --simulate '$(CHECK_SIMULATOR)' $(CHECK_RTL) tests/xcheck/xcheck_tb.sv

# CLOCK ARRIVALS BY CORNER
# Mean arrival at the registers, latest sink and skew of every clock at ss, tt and ff on the final netlist, each
# corner in a run of its own with its own extraction, for the integration notes.
CLOCK_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min

report-clocks: $(BUILD)/final/final.def $(SRAM_VIEWS) checks/clock_corners.tcl
	@mkdir -p $(CHECKS)/clock_corners
	@for entry in $(CLOCK_CORNERS); do \
		corner=$${entry%%:*}; rc=$${entry##*:}; \
		env CHECK_CORNER=$$corner CHECK_NETLIST=$(BUILD)/final/final.v CHECK_SPEF=$(BUILD)/final/final_$$rc.spef \
			CHECK_SDC=$(FLOW_SDC) CHECK_VIEWS=$(VIEWS) sta -no_splash -exit checks/clock_corners.tcl \
			> $(CHECKS)/clock_corners/$$corner.log 2>&1; \
		grep '^CLOCK ' $(CHECKS)/clock_corners/$$corner.log; \
		grep -q '^CLOCK CORNER DONE' $(CHECKS)/clock_corners/$$corner.log || { echo "no result at $$corner"; exit 1; }; \
	done
