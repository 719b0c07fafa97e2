# CORE CLOCK TRUNK
# The core clock's pin is about 4 mm west of the last SRAM column, too far for the tree builder. A spine of large
# inverters runs from the root gate at the pin along the central channel, and every tap drives one level of leaf
# buffers.
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set spine_master [[ord::get_db] findMaster $spine_cell]
set spine_inverts [string match *inv* $spine_cell]
set tap_inverter_master [[ord::get_db] findMaster $tap_inverter]
set small_tap_master [[ord::get_db] findMaster $small_tap_cell]
set small_tap_inverter_master [[ord::get_db] findMaster $small_tap_inverter]

# ROOT GATE
# The root gate is the clock gate on the clock port's net; its output net carries the gated core clock.
set root_net [[$block findBTerm $trunk_clock] getNet]
set root_gate ""
foreach iterm [$root_net getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        set root_gate [$iterm getInst]
    }
}
if {$root_gate eq ""} {
    error "no clock gate on the $trunk_clock net"
}
set gated_net [[$root_gate findITerm GCLK] getNet]

# GEOMETRY
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set north_bottom $core_top
set north_top $core_bottom
set south_bottom $core_top
set south_top $core_bottom
set array_west $core_right
set sample_west $core_right
set columns {}
foreach inst [concat [find_macros $sample_macro] [find_macros $table_macro]] {
    set box [$inst getBBox]
    set array_west [expr {min($array_west, [microns [$box xMin]])}]
    dict set columns [microns [$box xMin]] [microns [$box xMax]]
}
foreach inst [find_macros $sample_macro] {
    set sample_west [expr {min($sample_west, [microns [[$inst getBBox] xMin]])}]
}

# Rows are those of the sample array; the message buffer and burst table stand within them.
foreach inst [find_macros $sample_macro] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
        set north_top [expr {max($north_top, [microns [$box yMax]])}]
    } else {
        set south_bottom [expr {min($south_bottom, [microns [$box yMin]])}]
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    }
}
set spine_y [expr {($south_top + $north_bottom) / 2.0}]
set north_channel_y [expr {($north_top + $core_top) / 2.0}]
set south_channel_y [expr {($core_bottom + $south_bottom) / 2.0}]

# TAPS
# A tap is {x y class}; a sink takes the nearest tap of its own class, so that no leaf tree crosses a macro.
set taps {}
set logic_columns [expr {max(1, int(round(($array_west - $core_left) / $logic_tap_pitch)))}]
set logic_width [expr {($array_west - $core_left) / $logic_columns}]
for {set column 0} {$column < $logic_columns} {incr column} {
    for {set row 0} {$row < $logic_tap_rows} {incr row} {
        lappend taps [list [expr {$core_left + ($column + 0.5) * $logic_width}] \
            [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $logic_tap_rows}] logic]
    }
}
set column_edges [lsort -real -stride 2 -index 0 $columns]
foreach {west east} $column_edges {
    lappend taps [list [expr {($west + $east) / 2.0}] $spine_y central]
}

# Outer channel taps stand at each column channel and at quarters along each column, fed down the column channels.
set channel_west [lindex $column_edges 1]
set east_edge [expr {min($core_right, [lindex $column_edges end] + $east_channel)}]
foreach {west east} [concat [lrange $column_edges 2 end] [list $east_edge $east_edge]] {
    set x [expr {($channel_west + $west) / 2.0}]
    lappend taps [list $x $north_channel_y north] [list $x $south_channel_y south]
    if {$west < $east_edge} {
        foreach share {0.25 0.5 0.75} {
            set x [expr {$west + $share * ($east - $west)}]
            lappend taps [list $x $north_channel_y north] [list $x $south_channel_y south]
        }
    }
    set channel_west $east
}

proc sink_class {x y} {
    upvar #0 array_west array_west north_bottom north_bottom north_top north_top south_bottom south_bottom south_top south_top
    if {$x < $array_west} {
        return logic
    }
    if {$y > ($north_bottom + $north_top) / 2.0} {
        return north
    }
    if {$y < ($south_bottom + $south_top) / 2.0} {
        return south
    }
    return central
}

proc nearest_tap {taps x y} {
    set class [sink_class $x $y]
    set best -1
    set best_distance 1e30
    for {set index 0} {$index < [llength $taps]} {incr index} {
        lassign [lindex $taps $index] tap_x tap_y tap_class
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$tap_class eq $class && $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# CELLS AND NETS
proc trunk_cell {name x y input {master ""}} {
    if {$master eq ""} {
        set master $::trunk_master
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $output
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [microns $x] [microns $y]
}

# SINK GROUPS
# Groups of sinks, as {x y iterm}, come from halving a set across its longer extent until each part has few enough
# sinks and, for leaves, a small enough width and height together, so that they stay compact.
proc leaf_groups {points size {span 1e9}} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && ($width + $height <= $span || [llength $points] == 1)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] [leaf_groups [lrange $sorted $half end] $size $span]
}

proc group_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    list $x $y
}

# CORE CLOCK GATES
# The sinks of a clock gate inside the core get taps of their own, at the centres of groups of at most tap_size of
# them, and every leaf of such a tap gets a copy of the gate beside its leaf buffer, ahead of it. The copies share
# the gate's enable and test enable. A tap then holds the sinks of one gate or ungated sinks alone, so the balance
# gives a gated tap less delay ahead of it, by what the gate adds. A copy drives its leaf buffer and not the
# registers, since its drive is a quarter of a leaf buffer's: 24 registers on it left 4,429 clock pins over the
# 150 ps slew limit at tt (run gated-first). One copy ahead of a whole tap's leaves came 0.7 ns late and set the
# insertion delay to 4.16 ns. A gate of fewer sinks than a leaf, an SRAM port's, gets a tap of its own with a small
# tap buffer that drives the wire to the macro, and stands at the macro pin. On a shared tap its pin came 0.4 ns
# after the tap's leaves, and behind a full tap buffer and a leaf it loaded the spine so that the far taps came
# 0.3 ns later (run gated-second). Beside its tap buffer on the spine, driving the wire to a south write port
# itself, it came 1 ns after its tap and set the balance target (run clock-2.2).
set core_gates [clock_gates_on $gated_net]
set gate_sinks [dict create]
set gate_of [dict create]
foreach gate $core_gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $gated_net
        dict lappend gate_sinks $gate $iterm
        dict set gate_of $iterm $gate
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $gate_net
}

# SINKS TO TAPS
# Every gated sink joins its tap's net; the ungated registers join one tap of their own beside the root gate.
set tap_nets {}
set tap_sinks [dict create]
foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $gate_of $iterm]} {
        continue
    }
    dict lappend tap_sinks [nearest_tap $taps {*}[iterm_xy $iterm]] $iterm
}
set tap_gate [dict create]
set small_taps {}
# A gated tap west of the sample array hangs on a logic branch, even where its registers stand in the channel
# between the burst table and the message buffer, because the spine's second stage reaches that channel about
# 0.4 ns after the branches and the gate copy already adds 0.5 ns. A Viterbi detector tap there set the balance
# target and the insertion delay to 3.505 ns (run signoff-2.2).
dict for {gate sinks} $gate_sinks {
    set points [lmap iterm $sinks { concat [iterm_xy $iterm] [list $iterm] }]
    if {[llength $sinks] < $leaf_size} {
        lappend small_taps [llength $taps]
    }
    foreach group [leaf_groups $points $tap_size] {
        lassign [group_centre $group] x y
        set class [sink_class $x $y]
        if {$x < $sample_west && [llength $sinks] >= $leaf_size} {
            set class logic
        }
        dict set tap_gate [llength $taps] $gate
        dict set tap_sinks [llength $taps] [lmap point $group { lindex $point 2 }]
        lappend taps [list $x $y $class]
    }
}

# A tap with more than tap_size sinks is split into taps at the centres of groups of its sinks, so that no tap
# buffer drives more than tap_size / leaf_size leaves.
foreach index [lsort -integer [dict keys $tap_sinks]] {
    set sinks [dict get $tap_sinks $index]
    if {[llength $sinks] <= $tap_size} {
        continue
    }
    set class [lindex $taps $index 2]
    set points [lmap iterm $sinks { concat [iterm_xy $iterm] [list $iterm] }]
    set groups [leaf_groups $points $tap_size]
    dict set tap_sinks $index [lmap point [lindex $groups 0] { lindex $point 2 }]
    lset taps $index [concat [group_centre [lindex $groups 0]] [list $class]]
    foreach group [lrange $groups 1 end] {
        dict set tap_sinks [llength $taps] [lmap point $group { lindex $point 2 }]
        lappend taps [concat [group_centre $group] [list $class]]
    }
}

# ROOT GATE AND UNGATED BRANCH
# The root gate stands at the clock pin, on the spine's line. The ungated registers hang on taps of their own,
# fed from a node beside the pin.
set port_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set gate_x [expr {max($core_left, [microns [$port_box xMax]]) + 4.0}]
$root_gate setLocation [database_units $gate_x] [database_units $spine_y]

set ungated_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root_gate} {
        lappend ungated_sinks $iterm
    }
}
set points [lmap iterm $ungated_sinks { concat [iterm_xy $iterm] [list $iterm] }]
foreach iterm $ungated_sinks {
    $iterm disconnect
}
set node_net [trunk_cell trunk_ungated_node $gate_x [expr {$spine_y + 16.0}] $root_net]

# The ungated registers are spread along the strip, so they hang on two taps, each at the centre of half of them.
# One tap drove 21 leaves over 504 fF, and their inputs came 44 ps over the 0.75 ns slew limit at ss (run
# gated-second).
set half [expr {([llength $points] + 1) / 2}]
set ungated_index 0
foreach group [leaf_groups $points $half] {
    lassign [group_centre $group] x y
    set name [expr {$ungated_index ? "trunk_ungated_tap_$ungated_index" : "trunk_ungated_tap"}]
    set ungated_tap [trunk_cell $name $x $y $node_net]
    foreach point $group {
        [lindex $point 2] connect $ungated_tap
    }
    lappend tap_nets $ungated_tap
    incr ungated_index
}
set net_gate [dict create]
set small_tap_places [dict create]

# GATED SPINE
# The spine is a chain of large drivers at equal steps of at most trunk_step from the root gate to the east end.
# A tap is driven by the segment that its x lies on, through an inverter where the segment is inverted.
set east_end [tcl::mathfunc::max {*}[lmap tap $taps { lindex $tap 0 }]]
foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}

set segments {}
set count [expr {max(1, int(ceil(($east_end - $gate_x) / $trunk_step)))}]
set net $gated_net
for {set index 0} {$index < $count} {incr index} {
    set from [expr {$gate_x + $index * ($east_end - $gate_x) / double($count)}]
    set to [expr {$gate_x + ($index + 1) * ($east_end - $gate_x) / double($count)}]
    set net [trunk_cell trunk_spine_$index [expr {$from + 4.0}] $spine_y $net $spine_master]
    lappend segments [list $from $to $net [expr {$spine_inverts && $index % 2 == 0}]]
}

proc spine_segment {segments x} {
    foreach segment $segments {
        lassign $segment from to net inverted
        if {$from - 1.0 <= $x && $x <= $to + 1.0} {
            return [list $net $inverted]
        }
    }
    error "no spine segment reaches x $x"
}

# LOGIC BRANCHES
# Taps in the logic hang on branches of their own, so that the spine carries only the taps of the SRAM channels
# and reaches the east end sooner. Each branch is a buffer beside the root gate that drives at most
# logic_branch_taps taps, taken from the west, since one branch for all of them broke the slew limit. The
# logic's taps are early all the same.
set logic_taps {}
for {set index 0} {$index < [llength $taps]} {incr index} {
    if {[lindex $taps $index 2] eq "logic" && [dict exists $tap_sinks $index]} {
        lappend logic_taps [list $index [lindex $taps $index 0]]
    }
}
set logic_taps [lsort -real -index 1 $logic_taps]
set branch_nets [dict create]
for {set first 0} {$first < [llength $logic_taps]} {incr first $logic_branch_taps} {
    set branch [expr {$first / $logic_branch_taps}]
    set branch_net [trunk_cell trunk_logic_root_$branch $gate_x [expr {$spine_y - 16.0 - 8.0 * $branch}] $gated_net]
    foreach entry [lrange $logic_taps $first [expr {$first + $logic_branch_taps - 1}]] {
        dict set branch_nets [lindex $entry 0] $branch_net
    }
}

# GATE COPIES
# The first copy of a gate is the gate itself; later ones are new cells on its enable and test enable nets.
set gate_copies [dict create]
set gate_cells {}
set gated_nets {}
proc gate_copy {gate x y clock_net name} {
    upvar #0 gate_copies copies gate_cells cells gated_nets nets block block
    dict incr copies $gate
    set copy $gate
    if {[dict get $copies $gate] > 1} {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_[dict get $copies $gate]]
        foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
    }
    $copy setLocation [database_units $x] [database_units $y]
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    lappend cells $copy
    lappend nets [$output getName]
    return $output
}

# ROOT GATE COPIES
# The root gate drives the spine and every logic branch, about 80 fF, and took 1.1 ns from the clock pin at ss, a
# third of the insertion delay. Copies of it beside it, on its enable and test enable nets, each drive at most
# root_gate_loads of those drivers.
set root_loads [lmap iterm [$gated_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
set root_copies 0
for {set first $root_gate_loads} {$first < [llength $root_loads]} {incr first $root_gate_loads} {
    incr root_copies
    set copy [odb::dbInst_create $block [$root_gate getMaster] [$root_gate getName]_$root_copies]
    foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$root_gate findITerm $pin] getNet]
    }
    $copy setLocation [database_units $gate_x] [database_units [expr {$spine_y - 8.0 * $root_copies}]]
    $copy setPlacementStatus PLACED
    lappend gate_cells $copy
    [$copy findITerm CLK] connect $root_net
    set copy_net [odb::dbNet_create $block [$root_gate getName]_${root_copies}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [lrange $root_loads $first [expr {$first + $root_gate_loads - 1}]] {
        $iterm disconnect
        $iterm connect $copy_net
    }
}

# TAPS ON THE SPINE
# Every tap buffer stands on the spine at its tap's x and drives the wire to its tap, where its leaves stand.
# Buffers of taps above and below the spine stand just above and below it.
for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [lindex $taps $index] x y class
    if {![dict exists $tap_sinks $index]} {
        continue
    }
    set tap_y $spine_y
    if {$y > $spine_y + 50.0} {
        set tap_y [expr {$spine_y + 8.0}]
    } elseif {$y < $spine_y - 50.0} {
        set tap_y [expr {$spine_y - 8.0}]
    }
    if {$class eq "logic"} {
        lassign [list [dict get $branch_nets $index] 0] segment_net inverted
    } else {
        lassign [spine_segment $segments $x] segment_net inverted
    }
    if {$index in $small_taps} {
        set master [expr {$inverted ? $small_tap_inverter_master : $small_tap_master}]
    } else {
        set master [expr {$inverted ? $tap_inverter_master : $trunk_master}]
    }
    set tap_net [trunk_cell trunk_tap_$index $x $tap_y $segment_net $master]
    lappend tap_nets $tap_net
    if {$index in $small_taps} {
        dict set small_tap_places $tap_net [list $x $y]
    }
    if {[dict exists $tap_gate $index]} {
        dict set net_gate $tap_net [dict get $tap_gate $index]
    }
    foreach iterm [dict get $tap_sinks $index] {
        $iterm connect $tap_net
    }
}

# LEAVES
# Each tap drives one level of leaf buffers, each at the centre of a group of at most leaf_size sinks whose width
# and height add up to at most leaf_span. The sinks of a core clock gate form groups of their own, each driven by a
# copy of that gate in place of the leaf buffer.
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set leaf_count 0
foreach tap_net $tap_nets {
    set tap_name [[[$tap_net getFirstOutput] getInst] getName]
    set sinks [lmap iterm [$tap_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]

    # A small gate stands at its pins, at the end of its tap buffer's wire.
    if {[dict exists $small_tap_places $tap_net]} {
        foreach iterm $sinks {
            $iterm disconnect
        }
        set gated [gate_copy [dict get $net_gate $tap_net] {*}[dict get $small_tap_places $tap_net] $tap_net ${tap_name}_gated]
        foreach iterm $sinks {
            $iterm connect $gated
        }
        incr leaf_count
        continue
    }

    set points [lmap iterm $sinks { concat [iterm_xy $iterm] [list $iterm] }]
    set group_index 0
    foreach group [leaf_groups $points $leaf_size $leaf_span] {
        lassign [group_centre $group] x y
        foreach point $group {
            [lindex $point 2] disconnect
        }
        set leaf_input $tap_net
        if {[dict exists $net_gate $tap_net]} {
            set leaf_input [gate_copy [dict get $net_gate $tap_net] $x $y $tap_net ${tap_name}_gated_$group_index]
        }
        set leaf_net [trunk_cell ${tap_name}_leaf_$group_index $x $y $leaf_input $leaf_master]
        foreach point $group {
            [lindex $point 2] connect $leaf_net
        }
        incr group_index
        incr leaf_count
    }
}
global_connect

puts [format "TRUNK spine at y %.1f um from x %.1f to %.1f um, %d spine segments, %d taps, %d ungated sinks" \
    $spine_y $gate_x $east_end [llength $segments] [llength $tap_nets] [llength $ungated_sinks]]
puts "TRUNK root gate and $root_copies copies, each driving at most $root_gate_loads spine and branch drivers"
puts "TRUNK $leaf_count leaf buffers and clock gates of at most $leaf_size sinks"
dict for {gate copies} $gate_copies {
    puts "TRUNK clock gate [$gate getName] in $copies leaf copies"
}
