# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set out $::env(SYNTH_OUT)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off's
# register-by-register comparison with the RTL pairs every flip-flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules for the cell count by unit; logic is still optimised across them.
set_keep_hierarchy -all -across

# SOURCES
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
# Bits of unpacked arrays are named as the sign-off's RTL reader names them, by first index and bit, so that its
# register pairing finds them.
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$boxes -arrays bits -include rtl {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The root clock gates are instantiated cells and stay as placed, also while a test pin holds them open.
set root_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $root_gates]} {
    set_dont_touch $root_gates
}

# SYNTHESIS
synthesize -effort medium -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_unit.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/netlist.v
