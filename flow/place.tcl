source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains and the scan enable's loads join the placement before legalisation.
global_placement -incremental -timing_driven -density $place_density

# SPARE CELLS
# Spares join after the chains are stitched, so that they stay out of them, and are legalized with the rest.
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Spares keep their legal sites through the later stages, which place new cells around them.
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}

# SETTINGS FOR THE FLOORPLAN CHECK
# The flow's settings and each register's clock, for the floorplan and scan check.
set fh [open $::env(FLOW_OUT)/settings.json w]
puts $fh "\{"
puts $fh "  \"utilization\": $utilization,"
puts $fh "  \"aspect\": $aspect, \"logic_width\": $frozen_logic_width,"
puts $fh "  \"central_channel\": $central_channel, \"least_outer_channel\": $least_outer_channel,"
puts $fh "  \"column_channel\": $column_channel, \"east_channel\": $east_channel,"
puts $fh "  \"macro_grid\": $macro_grid, \"macro_grid_offset\": $macro_grid_offset,"
puts $fh "  \"routing_layers\": \[\"[join $routing_layers {", "}]\"\],"
puts $fh "  \"scan_chain_limit\": $scan_chain_limit,"
set domains {}
foreach {clock chains} $scan_domains {
    lappend domains "\"$clock\": \[[join $chains {, }]\]"
}
puts $fh "  \"scan_domains\": \{[join $domains {, }]\},"
set clocks {}
foreach {clock chains} $scan_domains {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        lappend clocks "\"[string map {\\ \\\\ \" \\\"} $name]\": \"$clock\""
    }
}
puts $fh "  \"register_clocks\": \{[join $clocks {, }]\}"
puts $fh "\}"
close $fh

# RESULT
write_db $::env(FLOW_OUT)/place.odb
write_def $::env(FLOW_OUT)/place.def
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT)/place.v
