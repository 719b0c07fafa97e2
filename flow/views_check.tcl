# INPUTS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(CHECK_VIEWS)
set handoff $::env(CHECK_HANDOFF)
set top $::env(CHECK_TOP)
set step $::env(CHECK_STEP)
set label $step
if {$step eq "timing"} {
    append label " $::env(CHECK_CORNER)"
}

set failures 0
proc fail {text} {
    upvar #0 failures failures label label
    incr failures
    puts "VIEWS FAIL $label: $text"
}

proc note {text} {
    upvar #0 label label
    puts "VIEWS $label: $text"
}

proc verdict {} {
    upvar #0 failures failures label label
    if {$failures} {
        puts "VIEWS $label FAIL ($failures)"
        exit 1
    }
    puts "VIEWS $label PASS"
    exit 0
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty $path"
        verdict
    }
}

proc read_router_libraries {} {
    upvar #0 platform platform views views
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_lef $views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
}

# ABSTRACT AND NETLIST IN THE ROUTER
if {$step eq "abstract"} {
    set lef $handoff/$top.lef
    set netlist $handoff/$top.v
    need_file $lef
    need_file $netlist
    read_router_libraries
    read_lef $lef

    set tech [ord::get_db_tech]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        fail "$lef holds no macro $top"
        verdict
    }
    if {[$master getType] ne "BLOCK"} {
        fail "$top is of class [$master getType], not BLOCK"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set dbu [$tech getDbUnitsPerMicron]
    note "outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"

    # Layers above met4 belong to the chip: no pin and no obstruction may use them.
    set met4 [[$tech findLayer met4] getNumber]
    proc above_met4 {layer} {
        upvar #0 met4 met4
        expr {[$layer getNumber] > $met4}
    }

    # Pins
    set pin_layers [dict create]
    set supply_pins {}
    set lef_pins [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins $name [string tolower [$mterm getIoType]]
        }
        if {![llength $boxes]} {
            fail "pin $name has no geometry"
            continue
        }
        set layers {}
        set on_edge 0
        foreach box $boxes {
            set layer [$box getTechLayer]
            lappend layers [$layer getName]
            if {[above_met4 $layer]} {
                fail "pin $name has a shape on [$layer getName]"
            }
            if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                set on_edge 1
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins "$name [$mterm getSigType] [llength $boxes] shapes on $layers"
            if {$layers ne "met4"} {
                fail "supply pin $name lies on $layers, not on met4 alone"
            }
            continue
        }
        foreach layer $layers {
            dict incr pin_layers $layer
        }
        # Every signal layer is blocked over the outline, so a signal pin is reached only from the edge.
        if {!$on_edge} {
            fail "signal pin $name does not reach the outline"
        }
    }
    note "signal pins [dict size $lef_pins], by layer $pin_layers"
    foreach supply $supply_pins {
        note "supply pin $supply"
    }
    foreach type {POWER GROUND} {
        if {![llength [lsearch -all -index 1 $supply_pins $type]]} {
            fail "no $type pin"
        }
    }

    # Obstructions
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend obstructed [$layer getName]
        if {[above_met4 $layer]} {
            fail "obstruction on [$layer getName]"
        }
    }
    set obstructed [lsort -unique $obstructed]
    note "obstructions on $obstructed"
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $obstructed} {
            fail "no obstruction on $layer"
        }
    }

    # Netlist
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    note "netlist $netlist: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"
    set netlist_pins [dict create]
    foreach bterm [$block getBTerms] {
        dict set netlist_pins [$bterm getName] [string tolower [$bterm getIoType]]
    }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $netlist_pins $name]} {
            fail "LEF pin $name is no port of the netlist"
        } elseif {[dict get $netlist_pins $name] ne [dict get $lef_pins $name]} {
            fail "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $netlist_pins $name] in the netlist"
        }
    }
    foreach name [dict keys $netlist_pins] {
        if {![dict exists $lef_pins $name]} {
            fail "port $name of the netlist has no LEF pin"
        }
    }
    verdict
}

# NETLIST WITH SUPPLIES IN THE ROUTER
if {$step eq "supplies"} {
    set netlist $handoff/${top}_supplies.v
    need_file $netlist
    need_file $handoff/$top.v
    read_router_libraries
    read_verilog $netlist
    link_design $top
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    note "netlist $netlist: $instances instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

    # Each supply pin of every cell and SRAM joins one net of its kind, and that net is a port.
    set supply_nets [dict create POWER {} GROUND {}]
    set open 0
    set joined 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
                continue
            }
            incr joined
            if {$net ni [dict get $supply_nets $type]} {
                dict lappend supply_nets $type $net
            }
        }
    }
    note "supply pins of instances: $joined joined, $open open"
    if {$open} {
        fail "$open supply pins of instances are open"
    }
    dict for {type nets} $supply_nets {
        set names [lmap net $nets { $net getName }]
        if {[llength $nets] != 1} {
            fail "$type pins of instances join [llength $nets] nets: $names"
        } elseif {![llength [[lindex $nets 0] getBTerms]]} {
            fail "$type net $names is no port"
        } else {
            note "$type port $names"
        }
    }

    # Both netlists hold the same instances, so taps and fill are left out of both.
    set plain 0
    set file [open $handoff/$top.v]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*sky130_\w+\s+\S+\s*\(} $line]} {
            incr plain
        }
    }
    close $file
    if {$plain != $instances} {
        fail "$plain instances in $top.v against $instances with supplies"
    }
    verdict
}

# LIBERTY, NETLIST AND SPEF IN THE TIMER
if {$step eq "timing"} {
    set corner $::env(CHECK_CORNER)
    set liberty $handoff/${top}_$corner.lib
    set spef $::env(CHECK_SPEF)
    set netlist $handoff/$top.v
    set sdc $handoff/${top}_func.sdc
    foreach path [list $liberty $spef $netlist $sdc] {
        need_file $path
    }

    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_liberty $liberty
    set model [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $model]} {
        fail "$liberty holds no cell ${top}_$corner/$top"
        verdict
    }

    read_verilog $netlist
    link_design $top

    # Parasitics
    # A driver that the SPEF leaves out fails only where its net reaches another pin or a port: unused outputs of
    # tie cells, adders, SRAM read ports and antenna loads carry no wire.
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set missing [dict create unannotated {} partial {}]
    set counted 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
            set section unannotated
            incr counted
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
            set section partial
            incr counted
        } elseif {[string trim $line] ne ""} {
            if {$section eq ""} {
                fail "unparsed annotation line: $line"
                continue
            }
            dict lappend missing $section [string trim $line]
        }
    }
    if {$counted != 2} {
        fail "no annotation counts in: $annotation"
    }
    dict for {kind names} $missing {
        set loaded {}
        foreach name $names {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                fail "$kind driver $name is not in the netlist"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "NULL" || ![llength $net]} {
                continue
            }
            if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                lappend loaded $name
            }
        }
        note "[file tail $spef]: [llength $names] drivers $kind, [llength $loaded] of them with loads"
        if {[llength $loaded]} {
            fail "[llength $loaded] loaded drivers $kind in $spef, first [lindex $loaded 0]"
        }
    }

    # Functional timing of the netlist on its parasitics, for the log
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

    # Ports: the model against the netlist
    set model_ports [dict create]
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set model_ports [get_name $member] [get_property $member direction]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            dict set model_ports [get_name $port] [get_property $port direction]
        }
    }
    $iterator finish
    set netlist_ports [dict create]
    foreach port [get_ports *] {
        dict set netlist_ports [get_full_name $port] [get_property $port direction]
    }
    foreach name [dict keys $netlist_ports] {
        if {![dict exists $model_ports $name]} {
            fail "port $name of the netlist is not in the model"
        } elseif {[dict get $model_ports $name] ne [dict get $netlist_ports $name]} {
            fail "port $name is [dict get $model_ports $name] in the model and [dict get $netlist_ports $name] in the netlist"
        }
    }
    foreach name [dict keys $model_ports] {
        if {![dict exists $netlist_ports $name]} {
            fail "model port $name is no port of the netlist"
        }
    }

    # Arcs of the model, by role
    set roles [dict create]
    set arcs_from [dict create]
    set arcs_to [dict create]
    foreach arc_set [$model timing_arc_sets] {
        set role [$arc_set role]
        dict incr roles $role
        dict lappend arcs_to [get_name [$arc_set to]] $role
        if {[$arc_set from] ne "NULL"} {
            dict set arcs_from [get_name [$arc_set from]] 1
        }
    }
    note "model ${top}_$corner: [dict size $model_ports] ports, arcs by role $roles"

    # Clocks: every clock of the SDC enters at a port that the model marks as a clock, with its insertion.
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            set port [lindex [get_lib_pins -quiet ${top}_$corner/$top/$name] 0]
            if {$port eq ""} {
                fail "clock [get_name $clock] enters at $name, which the model lacks"
                continue
            }
            if {![get_property $port is_clock]} {
                fail "model port $name of clock [get_name $clock] is not a clock"
            }
            set found [expr {[dict exists $arcs_to $name] ? [dict get $arcs_to $name] : {}}]
            foreach role {{min clock tree path} {max clock tree path}} {
                if {$role ni $found} {
                    fail "clock [get_name $clock] at $name has no $role in the model"
                }
            }
        }
    }
    note "clocks [lmap clock [all_clocks] { get_name $clock }]"

    # Ports without arcs are listed, since unread inputs and tied outputs have none.
    set bare {}
    foreach name [lsort -dictionary [dict keys $model_ports]] {
        if {![dict exists $arcs_from $name] && ![dict exists $arcs_to $name]} {
            lappend bare $name
        }
    }
    note "ports without arcs ([llength $bare]): $bare"
    verdict
}

# CORNERS OF THE MODEL
# Each model was written in a run of its own corner, so each carries that corner's conditions, and every clock's
# latest insertion falls from ss to tt to ff.
if {$step eq "corners"} {
    set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    set insertion [dict create]
    foreach corner $corners {
        set liberty $handoff/${top}_$corner.lib
        need_file $liberty
        read_liberty $liberty
        set file [open $liberty]
        set text [read $file]
        close $file

        regexp {(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)} $corner -> process sign degrees units hundredths
        set temperature [expr {($sign eq "n" ? -1 : 1) * [scan $degrees %d]}]
        set voltage $units.$hundredths
        if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> found_temperature]
                || ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> found_voltage]} {
            fail "$liberty gives no nominal conditions"
        } elseif {$found_temperature != $temperature || $found_voltage != $voltage} {
            fail "$liberty is at $found_temperature C and $found_voltage V, not at $corner"
        }

        # Latest insertion of each clock at the smallest input slew, from each clock pin's group
        foreach {match name} [regexp -all -inline {pin\("(\w+)"\)} $text] {
            set start [string first $match $text]
            set end [string first "\n    pin(" $text $start+1]
            set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
            if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $group -> value]} {
                dict set insertion $name $corner $value
            }
        }
    }
    dict for {clock values} $insertion {
        note "latest insertion of $clock: [join [lmap corner $corners { expr {[dict exists $values $corner] ? "$corner [dict get $values $corner]" : "$corner none"} }] {, }] ns"
        if {[dict size $values] != 3} {
            fail "clock $clock has no insertion at every corner"
        } elseif {!([dict get $values ss_100C_1v60] > [dict get $values tt_025C_1v80] && [dict get $values tt_025C_1v80] > [dict get $values ff_n40C_1v95])} {
            fail "insertion of $clock does not fall from ss to tt to ff"
        }
    }
    if {![dict size $insertion]} {
        fail "no clock insertion in any model"
    }
    verdict
}

puts "VIEWS FAIL unknown step $step"
exit 1
