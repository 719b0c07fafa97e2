source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set out $::env(FLOW_OUT)

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# CLOCK BALANCE
# The global routes misjudge the long tap wires unevenly, and delay cells can only be added, so the cells that
# they chose are taken out and the taps are balanced afresh on extracted wires. Each round routes its delay cells
# before it extracts again.
global_route -start_incremental
puts "BALANCE removed [remove_delay_cells balance_*] routed delay cells"
global_route -end_incremental
detailed_route
balance_taps [trunk_tap_nets] 4 -extracted balance_final 0.7
foreach inst [$block getInsts] {
    if {[string match balance_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# REPAIR ON EXTRACTED WIRES
# One round of slew, setup and hold repair on the extracted wires and what the balance moved, routed
# incrementally.
global_route -start_incremental
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin $hold_margin

# Setup repair can leave a long net on a small buffer, which a last pass of slew repair catches. The test
# pins stay free, so that their own nets are repaired too.
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
detailed_route

# FILL
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "FINAL antenna violations $antennas"

# RESULT
# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/final.v

# TIMING
# Functional mode on extracted wires, with the kit's largest RC for the clock tree and setup, its least for hold.
set_case_analysis 0 [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $extraction_rules.max.calibre
write_spef $out/final_max.spef
read_spef $out/final_max.spef
report_slack extracted_max
foreach miss [report_clock_tree] {
    puts "CLOCK MISS $miss"
}
extract_parasitics -ext_model_file $extraction_rules.nom.calibre
write_spef $out/final_nom.spef
extract_parasitics -ext_model_file $extraction_rules.min.calibre
write_spef $out/final_min.spef
read_spef $out/final_min.spef
report_slack extracted_min
report_design_area
