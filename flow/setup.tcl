# LIBRARIES AND VIEWS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(FLOW_VIEWS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Setup is timed at the slow corner and hold at the fast one; the SRAMs have a typical view only.
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    read_liberty -corner $corner $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_liberty -corner $corner $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
}

# DESIGN
if {[file extension $::env(FLOW_IN)] eq ".v"} {
    read_verilog $::env(FLOW_IN)
    link_design $::env(FLOW_TOP)
} else {
    read_db $::env(FLOW_IN)
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] settings.tcl]

# PLACEMENT PADDING
# conb_1 and and2_0 break the kit's npc.2 spacing beside some cells (and2_0 beside buf_1 and o21ai), so each
# keeps a free site on both sides wherever cells are legalized.
set_placement_padding -masters $padded_cells -left 1 -right 1

# CONSTRAINTS
# Once the core trunk stands, the clock trees are built and port budgets count from their mean arrival.
set ::clock_tree_built [expr {[$block findInst trunk_ungated_node] ne "NULL"}]

# The reader's messages are kept, so that the checks can fail on a query that found nothing.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts $sdc_messages
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The flow leaves the test pins free, so that shift paths are timed and repaired beside functional ones.
unset_case_analysis [get_ports {test_mode scan_en}]

# Both test pins are static in each mode, so their own paths are not timed; the paths that they select are.
set_false_path -from [get_ports {test_mode scan_en}]

source $platform/setRC.tcl

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# LAYERS
# Signals route on met1 to met4, since met5 belongs to the chip. Layers need tracks, which the floorplan makes.
proc set_layers {} {
    upvar #0 routing_layers layers clock_layers clocks
    set_routing_layers -signal [join $layers -] -clock [join $clocks -]
}
if {[llength [$block getTrackGrids]]} {
    set_layers
}
