source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# GLOBAL ROUTE
# An overflow stops the flow here, since the detailed router would not close it.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

# CLOCK BALANCE
# The placement estimate misjudges the long tap wires unevenly, and delay cells can only be added, so the
# cells that it chose are taken out and the taps are balanced afresh on the routes.
global_route -start_incremental
puts "BALANCE removed [remove_delay_cells balance_tree_*] placement delay cells"
global_route -end_incremental
balance_taps [trunk_tap_nets] 3 -global_routing balance_route
foreach inst [$block getInsts] {
    if {[string match balance_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {test_mode scan_en}]
report_slack global

# REPAIR
# What the routes add over the placement estimate is repaired on the routes, as after the tree. Slews keep a
# margin below the limit for what extraction adds to the global routes.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin

# Setup repair can leave a long net on a small buffer, which a last pass of slew repair catches. The test
# pins stay free, so that their own nets are repaired too.
repair_design -slew_margin $slew_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The SRAM views carry gate areas on their inputs, so their nets are repaired too. A margin is kept below the
# ratios because the detailed routes differ from the global ones.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# REPORT
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
report_slack routed
foreach miss [report_clock_tree] {
    puts "CLOCK MISS $miss"
}
report_design_area

# RESULT
write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
