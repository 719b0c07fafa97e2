# UNITS
proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc database_units {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# CLOCK NETWORK QUERIES
# Cells that pass a clock on unchanged, so that the sinks below a net are found through them.
proc passes_clock {master_name} {
    regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master_name
}

# Register and macro clock pins below a net, through buffers and clock gates, as dbITerms.
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[passes_clock $master] || ([string match *sdlclkp* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Late arrival of the rising clock edge at a sink, over all corners, from the clock's own edge.
proc sink_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Every sink of a clock: register and macro clock pins below its port, through buffers and clock gates.
proc clock_sinks {clock} {
    set port [get_ports [get_property [lindex [get_clocks $clock] 0] sources]]
    set net [[sta::sta_to_db_port $port] getNet]
    set pins {}
    foreach iterm [sinks_below $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] || [$iterm isClocked]} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}

# Clock gates inside the core: every clock gate whose clock input is on the given net.
proc clock_gates_on {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            lappend gates $inst
        }
    }
    return $gates
}

# LATENCY AND SKEW
# Per clock: sinks, least and largest late latency at the slow corner, and their spread as the skew. Misses of the
# specification's limits are returned as text.
proc report_clock_tree {} {
    upvar #0 clock_latency_limit latency_limit clock_skew_limit skew_limit
    set misses {}
    foreach clock [lmap found [all_clocks] { get_name $found }] {
        set arrivals {}
        foreach pin [clock_sinks $clock] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && [string is double $arrival]} {
                lappend arrivals [list $arrival [get_full_name $pin]]
            }
        }
        if {![llength $arrivals]} {
            lappend misses "$clock reaches no sink"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        puts [format "CLOCK %s sinks %d latency %.3f to %.3f ns skew %.3f ns (earliest %s, latest %s)" \
            $clock [llength $arrivals] $earliest $latest $skew $earliest_pin $latest_pin]
        if {[dict exists $latency_limit $clock] && $latest > [dict get $latency_limit $clock]} {
            lappend misses [format "%s latency %.3f ns over %.1f ns" $clock $latest [dict get $latency_limit $clock]]
        }
        if {[dict exists $skew_limit $clock] && $skew > [dict get $skew_limit $clock]} {
            lappend misses [format "%s skew %.3f ns over %.1f ns" $clock $skew [dict get $skew_limit $clock]]
        }
    }
    return $misses
}

# Nets that the core trunk's taps drive, found by the names that the trunk gives its cells.
proc trunk_tap_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^trunk_(tap_\d+|ungated_tap(_\d+)?)$} [$inst getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
        }
    }
    return $nets
}

# BALANCE
# Each tap's mean latency is brought up towards the latest tap's by delay cells ahead of the tap buffer, on
# placed, globally routed or extracted wires. Each round asks for a share of what is still missing, with each
# cell's delay taken from the table below. A cell's delay grows with what it drives, so a share under 1 keeps taps
# from passing the target. A delay cell loads the spine less than the tap that it drives, so the spine, and with it
# every tap, becomes earlier as cells go in (0.4 ns at the east end of the spine, runs/clock-balance.rst). The
# target is therefore taken again in every round, as the latest mean of the taps that have no delay cell, and a tap
# that has passed it loses its top cell. Taps are brought only into a window below the target, since every delay
# cell adds to the insertion delay through the spine that it unloads and to the on-chip variation.
proc tap_means {tap_nets estimate} {
    upvar #0 extraction_rules rules
    if {$estimate eq "-extracted"} {
        extract_parasitics -ext_model_file $rules.max.calibre
        write_spef $::env(FLOW_OUT)/balance.spef
        read_spef $::env(FLOW_OUT)/balance.spef
    } else {
        estimate_parasitics $estimate
    }
    set means [dict create]
    foreach net $tap_nets {
        set total 0.0
        set count 0
        foreach iterm [sinks_below $net] {
            set arrival [sink_arrival $iterm]
            if {[string is double -strict $arrival]} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        if {$count} {
            dict set means $net [expr {$total / $count}]
        }
    }
    return $means
}

# Delay cells ahead of every tap whose names match the pattern are taken out, each tap reconnected to the net
# above its chain. Returns the count. On a routed database the caller routes the changed nets again.
proc remove_delay_cells {pattern} {
    set removed 0
    foreach net [trunk_tap_nets] {
        set tap [[$net getFirstOutput] getInst]
        set chain {}
        set top $tap
        while {[string match $pattern [[cell_above $top] getName]]} {
            set top [cell_above $top]
            lappend chain $top
        }
        if {![llength $chain]} {
            continue
        }
        set input [[$top findITerm A] getNet]
        [$tap findITerm A] disconnect
        foreach cell $chain {
            set output [[$cell getFirstOutput] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
            incr removed
        }
        [$tap findITerm A] connect $input

        # The net above the chain gains the tap's pin, so its wires are taken off for the router to redo.
        if {[$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
    }
    return $removed
}

proc cell_above {inst} {
    [[[$inst findITerm A] getNet] getFirstOutput] getInst
}

proc chain_top {driver} {
    set top $driver
    while {[string match balance_* [[cell_above $top] getName]]} {
        set top [cell_above $top]
    }
    return $top
}

# The topmost delay cell ahead of a tap buffer is taken out, and the cell below it reconnected to the net above.
proc remove_top_cell {driver} {
    set top [chain_top $driver]
    set input [[$top findITerm A] getNet]
    set output [[$top getFirstOutput] getNet]
    set below [lindex [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    $below disconnect
    odb::dbInst_destroy $top
    odb::dbNet_destroy $output
    $below connect $input
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
}

proc balance_taps {tap_nets rounds estimate prefix {share 1.0}} {
    upvar #0 balance_cells cells balance_window balance_window balance_tolerance balance_tolerance
    set guess [dict create]
    foreach cell $cells delay {1.00 0.60 0.42 0.15} {
        dict set guess $cell $delay
    }
    set added 0
    set removed 0
    set means [tap_means $tap_nets $estimate]
    foreach {net mean} [lrange [lsort -real -decreasing -stride 2 -index 1 $means] 0 7] {
        puts [format "BALANCE tap %s mean %.3f ns, %d sinks" [$net getName] $mean [llength [sinks_below $net]]]
    }

    for {set round 0} {$round < $rounds} {incr round} {
        set free {}
        dict for {net mean} $means {
            set driver [[$net getFirstOutput] getInst]
            if {[chain_top $driver] eq $driver} {
                lappend free $mean
            }
        }
        if {[llength $free]} {
            set target [tcl::mathfunc::max {*}$free]
        } elseif {$round == 0} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set changed 0
        if {$estimate ne "-placement"} {
            global_route -start_incremental
        }
        dict for {net mean} $means {
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y

            # A tap later than the target loses its topmost delay cell; the next round fills it up again with
            # smaller cells.
            set top [chain_top $driver]
            if {$mean > $target + $balance_tolerance} {
                if {$top ne $driver} {
                    remove_top_cell $driver
                    incr removed
                    set changed 1
                }
                continue
            }

            # A tap within the window below the target is left as it is; one below the window is brought to its
            # middle. New cells go at the top of the tap's chain, so that the cell that drives the tap is the
            # first and largest one.
            if {$target - $mean <= $balance_window} {
                continue
            }
            set need [expr {$share * ($target - 0.5 * $balance_window - $mean)}]
            foreach cell $cells {
                while {$need > [dict get $guess $cell] || ($cell eq [lindex $cells end] && $need > 0.6 * [dict get $guess $cell])} {
                    insert_buffer -buffer_cell $cell -load_pins [list [sta::db_to_sta_pin [$top findITerm A]]] \
                        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_$added -net_name ${prefix}_clock_$added
                    set need [expr {$need - [dict get $guess $cell]}]
                    set top [cell_above $top]
                    incr added
                    set changed 1
                }
            }
        }
        detailed_placement
        if {$estimate ne "-placement"} {
            global_route -end_incremental
        }
        if {$estimate eq "-extracted"} {
            detailed_route
        }
        set means [tap_means $tap_nets $estimate]
        set values [dict values $means]
        puts [format "BALANCE round %d: target %.3f ns, tap means %.3f to %.3f ns, %d delay cells added, %d taken out" \
            $round $target [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added $removed]
        if {!$changed} {
            break
        }
    }

    # Rounds can end with a tap that a cell took past the target, so such taps lose their top cells, with nothing
    # added, until none is late. In run gated-second one tap swung between 3.55 and 3.64 ns round by round.
    for {set pass 0} {$pass < $rounds} {incr pass} {
        set late {}
        dict for {net mean} $means {
            set driver [[$net getFirstOutput] getInst]
            if {$mean > $target + $balance_tolerance && [chain_top $driver] ne $driver} {
                lappend late $driver
            }
        }
        if {![llength $late]} {
            break
        }
        if {$estimate ne "-placement"} {
            global_route -start_incremental
        }
        foreach driver $late {
            remove_top_cell $driver
            incr removed
        }
        detailed_placement
        if {$estimate ne "-placement"} {
            global_route -end_incremental
        }
        if {$estimate eq "-extracted"} {
            detailed_route
        }
        set means [tap_means $tap_nets $estimate]
        set values [dict values $means]
        puts [format "BALANCE settle %d: %d late taps lost a cell, tap means %.3f to %.3f ns" \
            $pass [llength $late] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    return $added
}

# SLACK
# Worst and total negative slack of the ends that each clock captures, at each corner.
proc report_slack {label} {
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set figures {}
            foreach delay {max min} {
                set worst ""
                set total 0.0
                foreach path [find_timing_paths -path_delay $delay -to $clock -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
                    set total [expr {$total + [get_property $path slack]}]
                }
                foreach path [find_timing_paths -path_delay $delay -to $clock -corner $corner -group_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst eq ""} {
                    set worst nan
                }
                lappend figures $worst $total
            }
            puts [format "SLACK %s %s %s setup worst %.3f total %.3f hold worst %.3f total %.3f" \
                $label $corner [get_name $clock] {*}$figures]
        }
    }
}
