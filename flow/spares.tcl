# LOGIC REGION
# The standard-cell logic fills the core west of the SRAM array.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set region_left [expr {[$core xMin] / double($dbu)}]
set region_bottom [expr {[$core yMin] / double($dbu)}]
set region_top [expr {[$core yMax] / double($dbu)}]
set region_right [expr {[$core xMax] / double($dbu)}]
foreach inst [concat [find_macros $sample_macro] [find_macros $table_macro]] {
    set region_right [expr {min($region_right, [[$inst getBBox] xMin] / double($dbu) - $macro_halo)}]
}

# CLOCKS
# Core spares join the gated core clock at the root gate's output, so that the clock stage hangs them on the
# nearest leaf like any other gated register.
set core_clock_net ""
foreach iterm [[[$block findBTerm $trunk_clock] getNet] getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        set core_clock_net [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
if {$core_clock_net eq ""} {
    error "no clock gate on the $trunk_clock net"
}
set apb_clock_net [[$block findBTerm $spare_apb_clock] getNet]

# APB LOGIC
# The APB logic's extent is the middle 90% of its cells in each direction, so that a few cells pulled far
# away by their nets do not stretch it.
set apb_xs {}
set apb_ys {}
foreach inst [$block getInsts] {
    if {[string match $spare_apb_pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend apb_xs [expr {$x / double($dbu)}]
        lappend apb_ys [expr {$y / double($dbu)}]
    }
}
if {![llength $apb_xs]} {
    error "no cell matches $spare_apb_pattern"
}
set apb_xs [lsort -real $apb_xs]
set apb_ys [lsort -real $apb_ys]
set low [expr {int(0.05 * [llength $apb_xs])}]
set high [expr {int(0.95 * [llength $apb_xs])}]
set apb_box [list [lindex $apb_xs $low] [lindex $apb_ys $low] [lindex $apb_xs $high] [lindex $apb_ys $high]]
lassign $apb_box west south east north
set apb_centre [list [expr {($west + $east) / 2.0}] [expr {($south + $north) / 2.0}]]

# GRID
set columns [expr {max(1, int(round(($region_right - $region_left) / $spare_pitch)))}]
set rows [expr {max(1, int(round(($region_top - $region_bottom) / $spare_pitch)))}]
set column_step [expr {($region_right - $region_left) / $columns}]
set row_step [expr {($region_top - $region_bottom) / $rows}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend sites [list $column $row [expr {$region_left + ($column + 0.5) * $column_step}] \
            [expr {$region_bottom + ($row + 0.5) * $row_step}]]
    }
}

# Groups inside the APB logic's extent clock their flip-flops on pclk; if none is, the group nearest its centre does.
set apb_sites {}
set nearest ""
set nearest_distance 1e30
foreach site $sites {
    lassign $site column row x y
    if {$west <= $x && $x <= $east && $south <= $y && $y <= $north} {
        lappend apb_sites "$column $row"
    }
    set distance [expr {abs($x - [lindex $apb_centre 0]) + abs($y - [lindex $apb_centre 1])}]
    if {$distance < $nearest_distance} {
        set nearest "$column $row"
        set nearest_distance $distance
    }
}
if {![llength $apb_sites]} {
    lappend apb_sites $nearest
}

# GROUPS
# Every group is laid out in two rows at its grid point, one copy of each cell a row, and detailed placement
# then moves each cell to the nearest free site. Active-low inputs (RESET_B) are tied high and all others low.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set spare_insts {}
foreach site $sites {
    lassign $site column row x y
    set group spare_${column}_${row}
    set clock_net [expr {"$column $row" in $apb_sites ? $apb_clock_net : $core_clock_net}]
    set left [expr {$region_left + round(($x - $region_left) / $site_width) * $site_width}]
    set bottom [expr {$region_bottom + floor(($y - $region_bottom) / $row_height) * $row_height}]

    set tie [odb::dbInst_create $block $tie_master ${group}_tie]
    $tie setLocation [expr {round($left * $dbu)}] [expr {round(($bottom + $row_height) * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend spare_insts $tie
    set high_net [odb::dbNet_create $block ${group}_high]
    set low_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm HI] connect $high_net
    [$tie findITerm LO] connect $low_net

    for {set copy 0} {$copy < $spare_copies} {incr copy} {
        set cell_x [expr {$left + $site_width * 3}]
        set cell_y [expr {$bottom + $copy * $row_height}]
        foreach {kind master_name} $spare_cells {
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
            $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            set cell_x [expr {$cell_x + [$master getWidth] / double($dbu)}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[string match *_B $pin]} {
                    $iterm connect $high_net
                } else {
                    $iterm connect $low_net
                }
            }
        }
    }
}
global_connect

# SUMMARY
set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_cell && ![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "SPARES %d groups of %d cells on a %d by %d grid at %.0f by %.0f um, %.0f um2, %.2f%% of the %.0f um2 of logic cells" \
    [llength $sites] [expr {[llength $spare_insts] / [llength $sites]}] $columns $rows $column_step $row_step \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts "SPARES flip-flops on $spare_apb_clock in groups [join [lmap site $apb_sites { join $site _ }] {, }], on the gated $trunk_clock elsewhere"
