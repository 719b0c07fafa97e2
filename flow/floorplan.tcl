source [file join [file dirname [info script]] setup.tcl]

set dbu [$block getDefUnits]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

# AREA
# Cells are counted as they will stand after the scan swap, which puts each flip-flop's scan twin in its place.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + [um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
    }
}

# Taps stand in every row at a fixed pitch, so they take a fixed share of the rows' area.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $scan_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# OUTLINE
# The die is 4:1 with its long edges north and south, and the core inside it keeps whole rows and sites.
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# The outline is sized from the netlist's area at the target utilization, with whole rows and sites, unless it has
# frozen with the RTL. A frozen outline is kept whatever the netlist, and its utilization is reported below.
set b [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set sized_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set rows [expr {int(round(($sized_height - 2 * $margin_y) / $row_height))}]
if {[info exists frozen_core]} {
    set rows [lindex $frozen_core 1]
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set sites [expr {int(round(($aspect * $die_height - 2 * $margin_x) / $site_width))}]
if {[info exists frozen_core]} {
    set sites [lindex $frozen_core 0]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_layers

puts [format "FLOORPLAN cells %.0f um2, scan swap %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# SAMPLE ARRAY
# Channel A is the north row, mirrored so that its read ports face the central channel as channel B's do.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

set sample_macros [lsort -dictionary -command macro_order [find_macros $sample_macro]]
set table_macros [find_macros $table_macro]
if {[llength $sample_macros] != 6 || [llength $table_macros] != 2} {
    error "expected six sample SRAMs and two table SRAMs, found [llength $sample_macros] and [llength $table_macros]"
}

set sample_master [[lindex $sample_macros 0] getMaster]
set sample_width [um [$sample_master getWidth]]
set sample_height [um [$sample_master getHeight]]
set outer_channel [expr {($core_height - 2 * $sample_height - $central_channel) / 2.0}]
if {$outer_channel < $least_outer_channel} {
    error [format "the core is %.1f um high, too low for the sample array (outer channels %.1f um)" $core_height $outer_channel]
}

set south_y [snap_macro_y [expr {$core_bottom + $outer_channel}] $sample_height]
set north_y [snap_macro_y [expr {$south_y + $sample_height + $central_channel}] $sample_height]
set north_top [expr {$north_y + $sample_height}]

# Each macro stands on the first site east of its place at which its rings clear the core straps, so that no
# channel becomes narrower than planned.
proc clear_site {master x} {
    upvar #0 margin_x origin
    set step 0.46
    set x [expr {$origin + ceil(($x - $origin) / $step - 1e-6) * $step}]
    for {set tries 0} {![clear_of_straps $master $x]} {incr tries} {
        if {$tries > 60} {
            error "no site near x $x lets the rings of [$master getName] clear the core straps"
        }
        set x [expr {$x + $step}]
    }
    return [expr {round($x * 1000) / 1000.0}]
}

# LOGIC REGION
# The region keeps release 1.0's width, so that the SRAMs, their channels, the supply straps and the pins stand
# where they stood, and the density follows from the netlist.
set logic_width $frozen_logic_width
set logic_east [expr {$core_left + $logic_width}]
puts [format "FLOORPLAN logic region %.1f um wide at density %.3f" $logic_width \
    [expr {($cell_area + $scan_area) / ($logic_width * $core_height)}]]

# MESSAGE BUFFER AND BURST TABLE
# Both stand at the east edge of the logic: the message buffer north, its read port facing the stream pins, and
# the burst table south, its read port facing the scheduler.
set table_master [[lindex $table_macros 0] getMaster]
set table_width [um [$table_master getWidth]]
set table_height [um [$table_master getHeight]]
set table_x [clear_site $table_master $logic_east]
foreach inst $table_macros {
    if {[string match $message_macro_pattern [$inst getName]]} {
        set y [snap_macro_y [expr {$north_top - $table_height}] $table_height]
    } else {
        set y [snap_macro_y $south_y $table_height]
    }
    place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation R0 -exact
}

# SAMPLE ARRAY
# Columns follow the tables a column channel apart, from the west.
set column_x {}
set x [expr {$table_x + $table_width + $column_channel}]
foreach column {0 1 2} {
    set x [clear_site $sample_master $x]
    dict set column_x $column $x
    set x [expr {$x + $sample_width + $column_channel}]
}
set array_east [expr {[dict get $column_x 2] + $sample_width}]
if {$array_east + $east_channel > $core_right} {
    error [format "the sample array ends at %.1f um, too far east for the core's %.1f um" $array_east $core_right]
}
foreach inst $sample_macros {
    set index [sample_index $inst]
    set x [dict get $column_x [expr {$index % 3}]]
    if {$index < 3} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    }
}
set array_west [dict get $column_x 0]
foreach inst [concat $sample_macros $table_macros] {
    $inst setPlacementStatus FIRM
}

# CHANNELS
# The narrow channels between macros get soft blockages, so that global placement leaves their mouths free for
# wires. The central and outer channels stay open, since they hold the registers at the SRAM ports. The spare
# area east of the array is blocked the same way, so that no logic strays far from the clock root.
foreach column {1 2} {
    set x [expr {[dict get $column_x [expr {$column - 1}]] + $sample_width}]
    create_blockage -soft -region [list $x $south_y [dict get $column_x $column] $north_top]
}
create_blockage -soft -region [list $array_east $core_bottom $core_right $core_top]
create_blockage -soft -region [list [expr {$table_x + $table_width}] $south_y $array_west $north_top]

# The outer and central channels along the array hold the registers at the SRAM ports. Soft blockages keep the
# rest of the logic out of them, and leave a band of port_band along each row's edge for those registers, so that
# few nets have to pass the array's west column.
set south_top [expr {$south_y + $sample_height}]
foreach {bottom top} [list $core_bottom [expr {$south_y - $port_band}] \
        [expr {$south_top + $port_band}] [expr {$north_y - $port_band}] \
        [expr {$north_top + $port_band}] $core_top] {
    if {$top > $bottom} {
        create_blockage -soft -region [list $array_west $bottom $array_east $top]
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each interface faces its neighbour: the clock controller west, the down-converter south, the processor north.
# Every signal pin keeps its edge, order and place along the edge from release 1.0's abstract, read from the table
# of that abstract: pins on the north edge move up with it, so that the SoC's wiring keeps its order and offsets.
# Release 1.0 placed them along the edges after their logic: APB, stops and test over the west part of the logic,
# the samples under its east part beside capture and the sample FIFO, and the stream over the message buffer.
lassign $released_die released_width released_height
set north_shift [expr {$die_height - $released_height}]
set pin_table [open [file join [file dirname [info script]] abstract-1.0.txt]]
set pin_name ""
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "pin"} {
        set pin_name [expr {[lindex $words end] eq "SIGNAL" ? [lindex $words 1] : ""}]
    } elseif {$pin_name ne "" && [string match met* [lindex $words 0]]} {
        lassign $words layer x0 y0 x1 y1
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            error "the table of release 1.0's abstract has a pin $pin_name that the netlist lacks"
        }
        if {abs($y1 - $released_height) < 0.001} {
            set y0 [expr {$y0 + $north_shift}]
            set y1 [expr {$y1 + $north_shift}]
        } elseif {abs($x1 - $released_width) < 0.001} {
            error "pin $pin_name stands on the east edge, which the table does not follow"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$block getTech] findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
            expr {round($value * [$block getDefUnits])}
        }]
        $bpin setPlacementStatus "FIRM"
        set pin_name ""
        incr placed_pins
    }
}
close $pin_table
if {$placed_pins != [llength [$block getBTerms]]} {
    error "$placed_pins pins in the table of release 1.0's abstract for [llength [$block getBTerms]] ports"
}
puts [format "FLOORPLAN %d signal pins placed as in release 1.0's abstract, those on the north edge %.2f um higher" $placed_pins $north_shift]

set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "FLOORPLAN utilization %.2f%% with scan flip-flops and taps" \
    [expr {100 * ($cell_area + $scan_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

# RESULT
write_db $::env(FLOW_OUT)/floorplan.odb
write_def $::env(FLOW_OUT)/floorplan.def
