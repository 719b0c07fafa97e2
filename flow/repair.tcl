source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# PORT BUFFERS
# Each port that switches gets a buffer of its own beside its pin; clock and constant ports are left out.
buffer_ports -inputs -outputs
detailed_placement

# The nets between the pins and their buffers are held, so that no later repair splits one and puts logic on a pin,
# as a hold repair did to dsp_rst_n in run gated-second.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}

# REPAIR
# Slew is repaired with the test pins free, so that their own nets are too. Setup is repaired in the functional
# mode at the slow corner, and hold at the fast corner with the test pins free again, for the shift paths.
estimate_parasitics -placement
report_slack tree
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORT
# Functional mode, as the sign-off's main mode has it.
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_slack repaired
foreach miss [report_clock_tree] {
    puts "CLOCK MISS $miss"
}
report_design_area

# RESULT
write_db $::env(FLOW_OUT)/repair.odb
write_def $::env(FLOW_OUT)/repair.def
