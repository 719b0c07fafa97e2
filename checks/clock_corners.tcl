# CLOCK ARRIVALS AT ONE CORNER
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_verilog $::env(CHECK_NETLIST)
link_design dronne_ais
read_spef $::env(CHECK_SPEF)

# The port budgets count from the trees' mean arrival, so the trees count as built.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SINKS
proc reached_by {pin clock} {
    foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} {
            return 1
        }
    }
    return 0
}

proc stats {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]
}

# Register means are taken midway between the late and early arrival, as the port budgets' reference is.
set macro_cells [get_cells -filter "ref_name =~ sky130_sram_*" *]
foreach clock {dsp_clk smp_clk pclk bus_clk} {
    set middle {}
    set late_all {}
    set early_all {}
    set latest {0 none}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]] || ![reached_by $pin $clock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend middle [expr {($late + $early) / 2.0}]
        lappend late_all $late
        lappend early_all $early
        if {$late > [lindex $latest 0]} {
            set latest [list $late [get_full_name $pin]]
        }
    }
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock] || ![reached_by $pin $clock]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            lappend late_all $late
            lappend early_all [get_property $pin arrival_min_rise]
            if {$late > [lindex $latest 0]} {
                set latest [list $late [get_full_name $pin]]
            }
        }
    }
    lassign [stats $middle] count mean
    lassign [stats $late_all] sinks - late_low late_high
    lassign [stats $early_all] - - early_low
    puts [format "CLOCK %s %s registers %d mean %.3f, sinks %d latest %.3f at %s, skew %.3f, spread with OCV %.3f" \
        $corner $clock $count $mean $sinks $late_high [lindex $latest 1] [expr {$late_high - $late_low}] \
        [expr {$late_high - $early_low}]]
}
puts "CLOCK CORNER DONE"
