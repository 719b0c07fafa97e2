source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# OTHER CLOCKS
# The capture, APB and stream clocks get balanced trees from the tree builder, gated and free branches together.
# The core clock is skipped on both sides of its root gate and behind its inner clock gates; its trunk comes next.
set core_nets [list [[$block findBTerm $trunk_clock] getNet]]
foreach iterm [[lindex $core_nets 0] getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend core_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
foreach gate [clock_gates_on [lindex $core_nets end]] {
    lappend core_nets [[$gate findITerm GCLK] getNet]
}
set_cts_config -skip_nets [lmap net $core_nets { $net getName }]
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell {*}$tree_options

# CORE CLOCK
source [file join [file dirname [info script]] clock_trunk.tcl]

# GATED NETS
# Every net behind a core clock gate goes to the tree builder, which keeps it as the trunk built it. Left to build
# them, it put a root buffer under each gate, a stage that the ungated branches lack, and the core clock's skew rose
# to 0.887 ns at this stage.
set keep_options [expr {[info exists ::env(FLOW_KEEP_TREE_OPTIONS)] ? $::env(FLOW_KEEP_TREE_OPTIONS) : ""}]
if {$keep_options ne ""} {
    set_cts_config -skip_nets {}
    clock_tree_synthesis -clk_nets $gated_nets {*}$keep_options {*}$tree_options
}
detailed_placement
balance_taps $tap_nets 4 -placement balance_tree
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] || [string match balance_* [$inst getName]] || $inst eq $root_gate
        || $inst in $gate_cells} {
        $inst setPlacementStatus FIRM
    }
}

# TREE
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set tree_misses [report_clock_tree]
foreach miss $tree_misses {
    puts "CLOCK MISS $miss"
}

# RESULT
write_db $::env(FLOW_OUT)/clock.odb
write_def $::env(FLOW_OUT)/clock.def
