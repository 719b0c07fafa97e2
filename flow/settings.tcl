# OUTLINE
set utilization 0.46
set released_die {5135.44 1283.84}  ;# release 1.0's outline, um, where its pin table was drawn
set aspect 4.0
set core_margin 10.0
set frozen_core {11309 472}   ;# sites and rows, 5,202.14 x 1,283.84 um, sized at 46% for release 2.2's repaired RTL

# MACROS
set sample_macro sky130_sram_2kbyte_1rw1r_32x512_8
set table_macro sky130_sram_1kbyte_1rw1r_32x256_8
set message_macro_pattern *msg_ram*
set central_channel 120.0
set least_outer_channel 80.0
set column_channel 60.0
set east_channel 40.0
set macro_halo 2.0

# LOGIC REGION
# The logic fills the core from the west edge, and the table SRAMs and the sample array follow directly east of it.
# What the outline leaves over lies east of the array. The width is release 1.0's, 0.45 of its cells with scan
# flip-flops counted: at 0.55 the correlator lanes spilled into the array's channels and 2,377 nets had to pass its
# west column, so the logic is given more room, and the channels keep only a band along the SRAM edges open for the
# port registers.
set frozen_logic_width 1415.0
set port_band 25.0

# SRAM columns routed clean with their top edge 0.8 um above a multiple of the 6.9 um grid.
set macro_grid 6.9
set macro_grid_offset 0.8

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# LAYERS
set routing_layers {met1 met4}
set clock_layers {met3 met4}

# SCAN
set scan_enable scan_en
set scan_domains {dsp_clk {0 1 2 3 4 5 6 7 8} smp_clk {9 10} pclk {11} bus_clk {12}}
# The specification bounds a chain at about 1,460 flip-flops (Modes and scan), read as 1,460 plus 1%. The nine core
# chains held 1,201 each up to release 2.0, and the preamble-form repair adds about 2,300 core flip-flops, which a
# tenth chain could only take with new scan ports.
set scan_chain_limit 1475
set scan_band 40.0

# PLACEMENT
set place_density 0.60
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# SPARE CELLS
# Groups of spare cells for metal-only changes stand on a grid of about spare_pitch over the logic region, each with
# spare_copies of every cell below and one tie cell. The flip-flops have a reset pin, tied inactive, so that a
# change can use them for the many registers of the block that take their domain's asynchronous reset.
set spare_pitch 230.0
set spare_copies 2
set spare_cells {
    flop sky130_fd_sc_hd__dfrtp_1
    nand sky130_fd_sc_hd__nand2_1
    nor sky130_fd_sc_hd__nor2_1
    inverter sky130_fd_sc_hd__inv_1
    mux sky130_fd_sc_hd__mux2_1
    buffer sky130_fd_sc_hd__buf_1
}
set spare_tie_cell sky130_fd_sc_hd__conb_1
set spare_apb_pattern u_apb_regs.*
set spare_apb_clock pclk

# QUERIES
proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc sample_index {inst} {
    if {![regexp {sample_ram\D{0,2}(\d+)} [$inst getName] -> index]} {
        error "[$inst getName] has no sample_ram index"
    }
    return $index
}

proc macro_order {a b} {
    expr {[sample_index $a] - [sample_index $b]}
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Scan twin of a flip-flop cell, or nothing for other cells.
proc scan_twin {master_name} {
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> kind]} {
        return sky130_fd_sc_hd__s$kind
    }
    return ""
}

# GRID
proc snap_macro_y {y height} {
    upvar #0 macro_grid grid macro_grid_offset offset
    set top [expr {round(($y + $height - $offset) / $grid) * $grid + $offset}]
    return [expr {round(($top - $height) * 1000) / 1000.0}]
}

# POWER GRID
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57
set sram_halo 2.0

# An SRAM column stands where its met4 rings keep this far from the core straps, so that the straps fed onto the
# rings run between them.
set strap_clearance 1.0

# Upright met4 supply shapes of a macro, as pin, left and right edge in microns from its origin.
proc ring_shapes {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                    lappend shapes [list [$mterm getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
                }
            }
        }
    }
    return $shapes
}

# SRAM supply pins, as instance/pin, whose upright met4 rings do not all lie under a met4 wire of the pin's net.
proc unjoined_ring_pins {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set met4 [[ord::get_db_tech] findLayer met4]
    set joined 0
    set cut {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set x [lindex [$inst getLocation] 0]
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set wires {}
            if {[$iterm getNet] ne "NULL"} {
                set wires [[$iterm getNet] getSWires]
            }
            set shapes 0
            set covered 0
            foreach shape [ring_shapes [$inst getMaster]] {
                lassign $shape shape_pin left right
                if {$shape_pin ne $pin} {
                    continue
                }
                incr shapes
                set left [expr {$x + round($left * $dbu)}]
                set right [expr {$x + round($right * $dbu)}]
                set found 0
                foreach wire $wires {
                    foreach box [$wire getWires] {
                        if {![$box isVia] && [$box getTechLayer] eq $met4 && [$box xMin] <= $left && $right <= [$box xMax] \
                                && [$box yMin] < [$outline yMax] && [$outline yMin] < [$box yMax]} {
                            set found 1
                        }
                    }
                }
                incr covered $found
            }
            if {$shapes && $covered == $shapes} {
                incr joined
            } else {
                lappend cut "[$inst getName]/$pin"
            }
        }
    }
    puts "SRAM supply pins joined to the grid: $joined of [expr {$joined + [llength $cut]}]"
    return $cut
}

# Whether every ring of a macro placed at x keeps clear of the core straps, whose centres lie every half pitch.
proc clear_of_straps {master x} {
    upvar #0 strap_width width strap_pitch pitch strap_offset offset strap_clearance clearance
    set block [ord::get_db_block]
    set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
    set step [expr {$pitch / 2.0}]
    foreach shape [ring_shapes $master] {
        lassign $shape pin left right
        set low [expr {$x + $left - $clearance - $width / 2.0}]
        set high [expr {$x + $right + $clearance + $width / 2.0}]
        set centre [expr {$core_left + $offset + ceil(($low - $core_left - $offset) / $step) * $step}]
        if {$centre <= $high} {
            return 0
        }
    }
    return 1
}

# CLOCK TREE
set clock_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_cell sky130_fd_sc_hd__clkbuf_16

# Options of the tree builder beyond OpenROAD's own, as the tool layer gives them.
set tree_options [expr {[info exists ::env(FLOW_TREE_OPTIONS)] ? $::env(FLOW_TREE_OPTIONS) : ""}]

# The core clock gets its own trunk: a spine of large inverters along the central channel, tap buffers on it
# (inverters where the spine is inverted) for the SRAM channels, branches of their own from beside the root gate
# for the taps in the logic, and one level of leaf buffers under every tap. Logic taps stand about 320 um apart in four
# rows, and a tap with more than tap_size sinks is split, so that no tap drives more than ten leaves.
set trunk_clock dsp_clk
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set spine_cell sky130_fd_sc_hd__clkinv_16
set tap_inverter sky130_fd_sc_hd__clkinv_16    ;# clkinv_8 left the far channel taps 0.27 ns later (run gated-second)
set small_tap_cell sky130_fd_sc_hd__clkbuf_8       ;# tap of one SRAM port's gate, which stands at the macro pin
set small_tap_inverter sky130_fd_sc_hd__clkinv_8
set trunk_step 2000.0
set logic_tap_pitch 320.0
set logic_tap_rows 4

# Leaves are one level of buffers under each tap, since a second level cost 0.35 ns of insertion. A leaf over
# scattered sinks, the ungated registers, gave 250 ps of clock transition at tt against the 150 ps limit, so a
# leaf's sinks also keep within leaf_span of width and height together; 150 um cost 0.17 ns of insertion and
# 250 um 0.04 ns.
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set leaf_size 24
set leaf_span 250.0
set tap_size 240
set logic_branch_taps 12
set root_gate_loads 2      ;# spine and branch drivers on the root gate and on each of its copies

# Taps are balanced into a window of 0.15 ns below the latest tap that has no delay cell, and one later than that
# by 0.03 ns loses a delay cell. With about 0.15 ns of spread inside a tap, the skew stays near 0.35 ns, so that
# 0.25 ns of the 0.6 ns limit is left for the routes and extraction. At 0.05 ns a tap with delay cells could end
# 0.06 ns past the latest free tap and set the insertion delay (run clock-2.2).
set balance_window 0.15
set balance_tolerance 0.03

# Delay cells that bring early taps up to the latest one, longest first.
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
}

# Latency and skew limits of the specification, at ss_100C_1v60.
set clock_latency_limit {dsp_clk 3.5 smp_clk 4.0 pclk 4.0 bus_clk 4.0}
set clock_skew_limit {dsp_clk 0.6 smp_clk 0.8 pclk 0.8 bus_clk 0.8}

# REPAIR
# With the logic packed at the west end the correlator lanes' adder paths came out of repair at +0.051 ns on the
# extracted wires (run floorplan-west); a margin of 0.15 ns gave +0.152 ns for 4,800 um2 more cells.
set setup_margin 0.15
set hold_margin 0.10
set slew_margin 15

# GLOBAL ROUTE
# Capacity kept back on each layer for the detailed router, lowest layers most.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.10}
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# EXTRACTION
# The kit's RC rules, largest for the clock tree and setup, least for hold.
set extraction_rules $kit/../libs.tech/openlane/rules.openrcx.sky130A

# FILL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
