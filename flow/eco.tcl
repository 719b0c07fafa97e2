source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set out $::env(FLOW_OUT)
source $::env(ECO_PATCH)
set dbu [$block getDefUnits]
set db [ord::get_db]
set original_insts [dict create]
foreach inst [$block getInsts] {
    dict set original_insts [$inst getName] 1
}

# PATCH PROCEDURES
proc is_buffer {inst} {
    regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A net and every net behind buffers that it drives, which all carry the same logic.
proc buffered_copies {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Of a net's buffered copies, the one whose nearest load lies closest to a point.
proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_distance ""
    set copies [buffered_copies $net]
    # A port's own net feeds only its input buffer, so new loads go on the buffered copies.
    if {[llength $copies] > 1 && [llength [$net getBTerms]]} {
        set copies [lrange $copies 1 end]
        set best [lindex $copies 0]
    }
    foreach copy $copies {
        foreach iterm [$copy getITerms] {
            if {![$iterm isInputSignal]} { continue }
            lassign [inst_centre [$iterm getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

# The database holds bus brackets of synthesis names escaped, as the released netlist was read.
proc escaped {name} {
    string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO no instance $name in the layout"
    }
    return $inst
}

# The layout's net for a reference of the patch, and the instance that anchors it in place.
proc reference_net {reference} {
    set block [ord::get_db_block]
    if {[dict exists $reference port]} {
        return [[$block findBTerm [dict get $reference port]] getNet]
    }
    if {[dict exists $reference net]} {
        set net [$block findNet [dict get $reference net]]
        if {$net eq "NULL"} { error "ECO no net [dict get $reference net] in the layout" }
        return $net
    }
    if {[dict exists $reference register]} {
        return [[[find_inst [dict get $reference register]] findITerm [dict get $reference pin]] getNet]
    }
    if {[dict exists $reference register_pin]} {
        return [[[find_inst [dict get $reference register_pin]] findITerm [dict get $reference pin]] getNet]
    }
    set name [dict get $reference new]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Nets of every added cell and every net whose pins changed lose their wires, so that the incremental global
# route that follows gives them new guides and the detailed router routes them again; all other wires stay.
proc clear_touched_wires {} {
    upvar #0 block block touched touched original_insts original_insts
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match eco_fill_* $name] || [dict exists $original_insts $name]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# APB LOGIC
# New cells start at the mean place of what they connect to, or of the APB registers where that is only new logic.
set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]]} {
        lassign [inst_centre $inst] x y
        incr apb_x $x
        incr apb_y $y
        incr apb_count
    }
}
set apb_centre [list [expr {$apb_x / $apb_count}] [expr {$apb_y / $apb_count}]]
puts "ECO APB logic centre [microns [lindex $apb_centre 0]] [microns [lindex $apb_centre 1]] um"

# NEW CELLS
# The patch's combinational cells keep the names it gives; its new registers keep their synthesis names and
# become scan flip-flops, as the released registers did.
set new_cells {}
foreach cell [dict get $patch cells] {
    lappend new_cells [list [dict get $cell name] [dict get $cell master] [dict get $cell pins]]
}
foreach register [dict get $patch registers] {
    set twin [scan_twin [dict get $register master]]
    if {$twin eq ""} { error "ECO no scan twin for [dict get $register master]" }
    lappend new_cells [list [dict get $register name] $twin [dict get $register pins]]
}
set new_registers [lmap register [dict get $patch registers] { dict get $register name }]

# Each cell's start point is pulled towards the fixed cells it connects to and towards the other new cells,
# over rounds enough for the deepest cone.
set place [dict create]
set neighbours [dict create]
set fixed [dict create]
set source_of [dict create]
foreach entry $new_cells {
    lassign $entry name master pins
    dict set place $name $apb_centre
    dict set neighbours $name {}
    dict set fixed $name {}
    dict for {pin reference} $pins {
        if {[dict exists $reference new]} {
            regexp {^(.*)_[A-Z0-9]+$} [dict get $reference new] -> source
            if {$source ne $name} { dict set source_of $name,$pin $source }
        }
    }
}
foreach entry $new_cells {
    lassign $entry name master pins
    dict for {pin reference} $pins {
        if {[dict exists $source_of $name,$pin]} {
            set source [dict get $source_of $name,$pin]
            dict lappend neighbours $name $source
            dict lappend neighbours $source $name
        } elseif {[dict exists $reference register] || [dict exists $reference register_pin]} {
            set anchor [expr {[dict exists $reference register] ? [dict get $reference register] : [dict get $reference register_pin]}]
            if {[dict exists $place $anchor]} {
                dict lappend neighbours $name $anchor
                dict lappend neighbours $anchor $name
            } else {
                dict lappend fixed $name [inst_centre [find_inst $anchor]]
            }
        } elseif {[dict exists $reference net]} {
            foreach iterm [[$block findNet [dict get $reference net]] getITerms] {
                if {[$iterm isOutputSignal]} { dict lappend fixed $name [inst_centre [$iterm getInst]] }
            }
        }
    }
}
foreach endpoint [dict get $patch endpoints] {
    set reference [dict get $endpoint net]
    if {[dict exists $reference new]} {
        regexp {^(.*)_[A-Z0-9]+$} [dict get $reference new] -> source
        dict lappend fixed $source [inst_centre [find_inst [dict get $endpoint register]]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach entry $new_cells {
        set name [lindex $entry 0]
        set points [dict get $fixed $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $place $other]
        }
        if {![llength $points]} { continue }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        dict set place $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# FREE SITES
# Only fill stands in the way: a new cell takes a run of fill nearest its start point, that fill goes, and what
# the cell leaves of a fill cell is filled again. A site is kept free beside the cell's neighbours, so that no
# padded cell loses its spacing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters [lmap name $fill_cells { $db findMaster $name }]
set fill_widths [lmap master $fill_masters { expr {[$master getWidth] / $site_width} }]

# Fill cells by row, sorted by x.
set fill_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
foreach y [dict keys $fill_by_row] {
    dict set fill_by_row $y [lsort -integer -index 0 [dict get $fill_by_row $y]]
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Runs of touching fill cells in one row, as {x_start x_end {instances}}.
proc fill_runs {y} {
    upvar #0 fill_by_row fill_by_row
    set runs {}
    set start ""
    foreach entry [dict get $fill_by_row $y] {
        lassign $entry x0 x1 inst
        if {$start ne "" && $x0 == $end} {
            set end $x1
            lappend members $inst
        } else {
            if {$start ne ""} { lappend runs [list $start $end $members] }
            set start $x0
            set end $x1
            set members [list $inst]
        }
    }
    if {$start ne ""} { lappend runs [list $start $end $members] }
    return $runs
}

proc fill_gap {x0 x1 y orient} {
    upvar #0 fill_masters masters fill_widths widths site_width site fill_by_row fill_by_row block block eco_fill_count count
    set x $x0
    while {$x < $x1} {
        foreach master $masters width $widths {
            if {$x + $width * $site <= $x1} { break }
        }
        set inst [odb::dbInst_create $block $master "eco_fill_[incr count]"]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict lappend fill_by_row $y [list $x [expr {$x + [$master getWidth]}] $inst]
        set x [expr {$x + [$master getWidth]}]
    }
}

set eco_fill_count 0
set fill_removed 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set search_rows 40

# A cell takes the run of fill nearest its start point.
proc place_in_fill {inst target} {
    upvar #0 fill_by_row fill_by_row row_height row_height search_rows search_rows site_width site_width \
        row_orient row_orient fill_removed fill_removed
    lassign $target target_x target_y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [dict keys $fill_by_row] {
        if {abs($y - $target_y) > $search_rows * $row_height} { continue }
        foreach run [fill_runs $y] {
            lassign $run x0 x1 members
            set low [expr {$x0 + $site_width}]
            set high [expr {$x1 - $site_width - $width}]
            if {$high < $low} { continue }
            set x [expr {max($low, min($high, $target_x - $width / 2))}]
            set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
            set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y]
            }
        }
    }
    if {$best eq ""} { error "ECO no free sites for [$inst getName]" }
    lassign $best distance x y
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # The fill under the cell goes; the parts of it beside the cell are filled again.
    set kept {}
    set gaps {}
    foreach entry [dict get $fill_by_row $y] {
        lassign $entry f0 f1 fill
        if {$f1 <= $x || $f0 >= $x + $width} {
            lappend kept $entry
            continue
        }
        if {$f0 < $x} { lappend gaps [list $f0 $x] }
        if {$f1 > $x + $width} { lappend gaps [list [expr {$x + $width}] $f1] }
        odb::dbInst_destroy $fill
        incr fill_removed
    }
    dict set fill_by_row $y $kept
    foreach gap $gaps {
        fill_gap {*}$gap $y [dict get $row_orient $y]
    }
    dict set fill_by_row $y [lsort -integer -index 0 [dict get $fill_by_row $y]]
}

# NETLIST EDITS
# Global routing is opened for incremental changes before any cell or net is added.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells go down largest first, so the flip-flops find room nearest their start points.
foreach entry [lsort -decreasing -integer -index 3 [lmap entry $new_cells {
    list {*}$entry [[$db findMaster [lindex $entry 1]] getWidth]
}]] {
    lassign $entry name master_name pins
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [escaped $name]]
    place_in_fill $inst [dict get $place $name]
}

set touched [dict create]

# Register outputs of the new registers go on nets named as in synthesis, which the new cells read.
foreach register [dict get $patch registers] {
    dict for {pin net_name} [dict get $register outputs] {
        set net [odb::dbNet_create $block [escaped $net_name]]
        [[$block findInst [dict get $register name]] findITerm $pin] connect $net
    }
}
foreach entry $new_cells {
    lassign $entry name master_name pins
    set inst [$block findInst $name]
    set point [inst_centre $inst]
    dict for {pin reference} $pins {
        set net [reference_net $reference]
        if {![dict exists $reference new]} {
            set net [nearest_copy $net $point]
        }
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Changed inputs of released registers.
foreach endpoint [dict get $patch endpoints] {
    set iterm [[find_inst [dict get $endpoint register]] findITerm [dict get $endpoint pin]]
    set old [$iterm getNet]
    set net [reference_net [dict get $endpoint net]]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
    puts "ECO [dict get $endpoint register]/[dict get $endpoint pin] now on [$net getName], was [$old getName]"
}

# Released cells whose loads all moved to the new logic stay in place, unloaded, and are listed.
set unloaded {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set stack [list $net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[llength [$net getBTerms]]} { continue }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || [lsearch -exact $unloaded [$driver getName]] >= 0} { continue }
        if {[[$driver getMaster] getType] ne "CORE" || [string match eco_* [$driver getName]]} { continue }
        set all_unloaded 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set all_unloaded 0 }
        }
        if {!$all_unloaded} { continue }
        lappend unloaded [$driver getName]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                set others 0
                foreach other [$input getITerms] {
                    if {[$other isInputSignal] && [lsearch -exact $unloaded [[$other getInst] getName]] < 0} { incr others }
                }
                if {$others == 0} { lappend stack $input }
            }
        }
    }
}
puts "ECO released cells left without loads [llength $unloaded]: [join $unloaded { }]"

# Nets that the patch's empty references made but nothing drives are a fault of the patch.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers == 0} { error "ECO net $name has no driver" }
}

# SCAN
# The new flip-flops join the pclk chain at the link nearest them, in the order that keeps the detour short.
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach name $new_registers {
    set inst [$block findInst $name]
    set net [nearest_copy $enable_net [inst_centre $inst]]
    [$inst findITerm SCE] connect $net
    dict set touched [$net getName] 1
}

# The scan inputs of a chain in order, traced back from its scan output through any buffers.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc chain_links {chain} {
    set block [ord::get_db_block]
    set links {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        set inst [driver_inst $net]
        if {$inst eq ""} { error "ECO chain $chain breaks at net [$net getName]" }
        if {[$inst findITerm SCD] ne "NULL"} {
            set links [linsert $links 0 [$inst findITerm SCD]]
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $links
}

set pclk_chain [lindex [dict get $scan_domains pclk] 0]
set centre_x 0
set centre_y 0
foreach name $new_registers {
    lassign [inst_centre [$block findInst $name]] x y
    incr centre_x $x
    incr centre_y $y
}
set count [llength $new_registers]
set centre [list [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
set best ""
foreach link [chain_links $pclk_chain] {
    lassign [inst_centre [$link getInst]] x y
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $link]
    }
}
set link [lindex $best 1]
set previous [$link getNet]
$link disconnect
foreach name $new_registers {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    dict set touched [$previous getName] 1
    set previous [[$inst findITerm Q] getNet]
}
$link connect $previous
dict set touched [$previous getName] 1
puts "ECO new flip-flops join chain $pclk_chain ahead of [[$link getInst] getName]"

foreach {clock chains} $scan_domains {
    foreach chain $chains {
        set links [chain_links $chain]
        puts "SCAN chain $chain on $clock: [llength $links] flip-flops, ends on [[[lindex $links end] getInst] getName]"
    }
}

global_connect
check_placement -verbose

clear_touched_wires
global_route -end_incremental

# REPAIR OF THE NEW NETS
# Every cell is held as it is, so repair can only add buffers; it does so where the new loads broke a slew,
# capacitance or setup limit. Hold is checked at the fast corner on every input of a new cell and changed register,
# and a miss gets a delay cell on that pin alone. The added cells are placed in fill like the rest.
set released_insts [dict create]
foreach inst [$block getInsts] {
    dict set released_insts [$inst getName] 1
}
proc place_added {} {
    upvar #0 block block released_insts released_insts
    foreach inst [$block getInsts] {
        if {![dict exists $released_insts [$inst getName]] && ![string match eco_fill_* [$inst getName]]} {
            place_in_fill $inst [inst_centre $inst]
            dict set released_insts [$inst getName] 1
            puts "ECO repair cell [$inst getName] [[$inst getMaster] getName]"
        }
    }
}

estimate_parasitics -global_routing
# Released cells are held, and so are the released nets but those that gained or lost a pin.
proc hold_cells {value} {
    upvar #0 touched touched original_insts original_insts
    set block [ord::get_db_block]
    set free $touched
    foreach inst [$block getInsts] {
        if {![dict exists $original_insts [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set free [[$iterm getNet] getName] 1 }
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            $inst setDoNotTouch $value
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch $value
        }
    }
}
hold_cells 1
global_route -start_incremental
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {test_mode scan_en}]
place_added
clear_touched_wires
global_route -end_incremental

estimate_parasitics -global_routing
set hold_pins {}
foreach entry $new_cells {
    foreach pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == input"] {
        lappend hold_pins $pin
    }
}
foreach endpoint [dict get $patch endpoints] {
    lappend hold_pins [get_pins "[dict get $endpoint register]/[dict get $endpoint pin]"]
}
set hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_count 0
global_route -start_incremental
foreach pin $hold_pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} { continue }
    set name "eco_hold_[incr delay_count]"
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_cell -buffer_name $name -net_name ${name}_net
    puts "ECO hold [get_full_name $pin] slack [format %.3f $slack], delay cell $name"
}
place_added
clear_touched_wires
global_route -end_incremental
hold_cells 0
puts "ECO hold delay cells $delay_count"
puts "ECO fill cells removed $fill_removed, fill cells added beside new cells $eco_fill_count"
global_connect
check_placement -verbose

clear_touched_wires
puts "ECO nets rerouted [dict size $touched]"

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# CHECKS
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "ECO antenna violations $antennas"

# RESULT
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/final.v

# TIMING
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
