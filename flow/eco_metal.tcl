source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clocks.tcl]

set out $::env(FLOW_OUT)

# START
# Every cell of the start layout, with its master, place and orientation, and every net with its pins, so that
# the end can be held to it.
proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set record [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $record
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set start_cells [cell_record]
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}

# WIRING PROCEDURES
# The change script names each spare pin and each pin of the start layout that it moves; nets are found by name
# and new nets get the change's prefix. Every net whose pins change is listed, and only those are routed again.
set touched [dict create]
set used_spares {}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO no net $name in the layout"
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# The database holds bus brackets of synthesis names escaped.
proc pin_of {instance pin} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $instance]]
    }
    if {$inst eq "NULL"} {
        error "ECO no instance $instance in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO no pin $pin on $instance"
    }
    return $iterm
}

# Moves one pin to a net, and notes both nets.
proc move_pin {instance pin net} {
    upvar #0 touched touched
    set iterm [pin_of $instance $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
        set from [$old getName]
    } else {
        set from open
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    puts "ECO $instance/$pin from $from to [$net getName]"
}

# A spare joins the function: each listed pin goes to its net, inputs leave the tie cell, and an output gets the
# named new net. Pins that are not listed keep what they have, as a flip-flop keeps its clock leaf.
proc use_spare {instance connections} {
    upvar #0 used_spares used_spares
    if {![string match spare_* $instance]} {
        error "ECO $instance is not a spare cell"
    }
    if {$instance in $used_spares} {
        error "ECO spare $instance used twice"
    }
    lappend used_spares $instance
    set inst [[ord::get_db_block] findInst $instance]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {[$iterm isInputSignal] && ![dict exists $connections $pin] && $pin ne "CLK"} {
            error "ECO input $pin of spare $instance is left on its tie"
        }
    }
    dict for {pin target} $connections {
        lassign $target kind name
        switch $kind {
            net { move_pin $instance $pin [find_net $name] }
            new { move_pin $instance $pin [new_net $name] }
            default { error "ECO target $target of $instance/$pin" }
        }
    }
}

# A pin of the start layout leaves its net for another.
proc rewire {instance pin target} {
    lassign $target kind name
    switch $kind {
        net { move_pin $instance $pin [find_net $name] }
        new { move_pin $instance $pin [new_net $name] }
        default { error "ECO target $target of $instance/$pin" }
    }
}

# CHANGE
# Routing is opened for incremental changes before any pin moves.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

source $::env(ECO_WIRING)

# Every net of the change has one driver, and no used spare output is left open.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1} {
        error "ECO net $name has $drivers drivers"
    }
}
foreach instance $used_spares {
    foreach iterm [[$block findInst $instance] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            error "ECO output [[$iterm getMTerm] getName] of used spare $instance is open"
        }
    }
}

# The wires of every touched net go, so that the incremental route gives them guides and the detailed router
# draws them again; all other wires stay.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "ECO nets rerouted [dict size $touched]: [lsort [dict keys $touched]]"

# Antenna faults may be cured by metal alone, since any added cell would break the base layers; the router's
# option for that comes from the tool settings.
detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$::env(FLOW_METAL_ROUTE_OPTIONS)

# CHECKS
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "ECO antenna violations $antennas"

# No cell is added, removed, moved, flipped or resized, fill and spares included.
set end_cells [cell_record]
set differences 0
dict for {name entry} $start_cells {
    if {![dict exists $end_cells $name]} {
        puts "ECO CELL removed $name"
        incr differences
    } elseif {[dict get $end_cells $name] ne $entry} {
        puts "ECO CELL changed $name from $entry to [dict get $end_cells $name]"
        incr differences
    }
}
dict for {name entry} $end_cells {
    if {![dict exists $start_cells $name]} {
        puts "ECO CELL added $name $entry"
        incr differences
    }
}
if {$differences} {
    error "ECO $differences cells differ from the start layout"
}

# Only the touched nets have other pins than at the start.
set changed_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} { continue }
    if {![dict exists $touched $name]} {
        error "ECO net $name changed its pins outside the change"
    }
    incr changed_nets
}
puts "ECO cells [dict size $end_cells] as at the start, spares used [llength $used_spares], nets with new pins $changed_nets"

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
set new_pins {}
foreach instance $used_spares {
    foreach iterm [[$block findInst $instance] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
report_checks -through $new_pins -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
extract_parasitics -ext_model_file $extraction_rules.nom.calibre
write_spef $out/final_nom.spef
extract_parasitics -ext_model_file $extraction_rules.min.calibre
write_spef $out/final_min.spef
read_spef $out/final_min.spef
report_slack extracted_min
report_checks -through $new_pins -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end
report_design_area
