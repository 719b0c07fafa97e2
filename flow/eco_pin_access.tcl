source [file join [file dirname [info script]] setup.tcl]

set out $::env(FLOW_OUT)
set groups $::env(ECO_SPARE_GROUPS)
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]

# PROBE NETS
# The router finds access points only for pins on a net, so every open pin of the spare groups gets a probe
# net of its own in this session alone; nothing is written back.
set spares {}
foreach group $groups {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match ${group}_* [$inst getName]] && [$inst getName] ne "${group}_tie"} {
            lappend spares $inst
            incr found
        }
    }
    if {!$found} {
        error "PIN ACCESS no cells in group $group"
    }
}
set probes 0
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "pin_access_probe_[incr probes]"]
            $iterm connect $net
        }
    }
}
puts "PIN ACCESS [llength $spares] spare cells in [llength $groups] groups, $probes open pins given probe nets"

pin_access

# ROUTED SHAPES NEAR THE SPARES
# Every wire and via shape of other nets on li1, mcon and met1 within reach of the groups, and the met1 rails.
set reach [expr {round(20.0 * $dbu)}]
set windows {}
foreach group $groups {
    set x_min ""
    foreach inst $spares {
        if {![string match ${group}_* [$inst getName]]} { continue }
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    lappend windows [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] [expr {$x_max + $reach}] [expr {$y_max + $reach}]]
}

proc in_windows {x0 y0 x1 y1} {
    upvar #0 windows windows
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} { return 1 }
    }
    return 0
}

set checked_layers {li1 mcon met1}
set obstacles {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                foreach box [[$shape getTechVia] getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $checked_layers} { continue }
                    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[in_windows {*}$rect]} { lappend obstacles [list [$net getName] $layer {*}$rect] }
                }
            } else {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $checked_layers} { continue }
                set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[in_windows {*}$rect]} { lappend obstacles [list [$net getName] $layer {*}$rect] }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $checked_layers} { continue }
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[in_windows {*}$rect]} { lappend obstacles [list [$net getName] $layer {*}$rect] }
        }
    }
}
puts "PIN ACCESS [llength $obstacles] routed shapes on li1, mcon and met1 near the groups"

# ACCESS POINTS
# An access point is free when the met1 pad of an mcon on it, in either direction, keeps the met1 spacing from every
# shape of another net, and no other net's li1 or mcon lies on it. Shapes of the group's own tie nets count apart,
# since a used spare is cut from its tie and those nets are routed again.
set pad_long [expr {round(0.145 * $dbu)}]
set pad_short [expr {round(0.115 * $dbu)}]
set spacing [expr {round(0.14 * $dbu)}]
set cut [expr {round(0.085 * $dbu)}]

proc overlaps {rect x0 y0 x1 y1} {
    lassign $rect a0 b0 a1 b1
    expr {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1}
}

proc blockers {x y own_nets tie_nets obstacles} {
    upvar #0 pad_long long pad_short short spacing spacing cut cut
    set found {}
    foreach orientation {0 1} {
        set half_x [expr {($orientation ? $short : $long) + $spacing}]
        set half_y [expr {($orientation ? $long : $short) + $spacing}]
        set hits {}
        foreach obstacle $obstacles {
            lassign $obstacle name layer x0 y0 x1 y1
            if {$name in $own_nets} { continue }
            if {$layer eq "met1"} {
                set hit [overlaps [list $x0 $y0 $x1 $y1] [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
            } else {
                set hit [overlaps [list $x0 $y0 $x1 $y1] [expr {$x - $cut}] [expr {$y - $cut}] [expr {$x + $cut}] [expr {$y + $cut}]]
            }
            if {$hit} { lappend hits [expr {$name in $tie_nets ? "tie:$name" : $name}] }
        }
        if {![llength $hits]} { return {} }
        lappend found {*}$hits
    }
    return [lsort -unique $found]
}

proc placed_point {inst x y} {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
        MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $height - $y}]] }
        R180 { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $height - $y}]] }
        MY { return [list [expr {[$box xMin] + $width - $x}] [expr {[$box yMin] + $y}]] }
        default { error "PIN ACCESS orientation [$inst getOrient] of [$inst getName]" }
    }
}

# PINS THAT THE CHANGE USES
# Read from the wiring script's use_spare lines, when it is given: the pins that it names, and the clock pin of a
# flip-flop that keeps its leaf.
set used_pins [dict create]
if {[info exists ::env(ECO_WIRING)] && $::env(ECO_WIRING) ne ""} {
    set handle [open $::env(ECO_WIRING)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^use_spare\s+(\S+)\s+\{(.*)\}\s*$} $line -> instance connections]} {
            foreach {pin target} $connections {
                dict set used_pins $instance/$pin 1
            }
            if {[string match *_flop_* $instance]} {
                dict set used_pins $instance/CLK 1
            }
        }
    }
    close $handle
    if {![dict size $used_pins]} {
        error "PIN ACCESS no use_spare line in $::env(ECO_WIRING)"
    }
}

set report [open $out/pin_access.rpt w]
puts $report [format "%-28s %-8s %8s %6s %5s  %s" instance pin points free used "blocked by"]
set blocked_pins 0
set blocked_used 0
set pins 0
foreach inst $spares {
    set group [join [lrange [split [$inst getName] _] 0 2] _]
    set tie_nets [list ${group}_low ${group}_high]
    set box [$inst getBBox]
    set margin [expr {$dbu}]
    set near {}
    foreach obstacle $obstacles {
        if {[overlaps [lrange $obstacle 2 5] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]} {
            lappend near $obstacle
        }
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        incr pins
        set own [list [[$iterm getNet] getName]]
        set unique [dict create]
        foreach point [$iterm getAccessPoints] {
            dict set unique [$point getPoint] 1
        }
        set points [concat {*}[dict keys $unique]]
        set free 0
        set reasons {}
        foreach {x y} $points {
            lassign [placed_point $inst $x $y] px py
            set hits [blockers $px $py $own $tie_nets $near]
            if {![llength $hits]} {
                incr free
            } else {
                lappend reasons {*}$hits
            }
        }
        set reasons [lsort -unique $reasons]
        set only_tie [expr {[llength $reasons] && [llength [lsearch -all -inline -not $reasons tie:*]] == 0}]
        set used [dict exists $used_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$free == 0 && !$only_tie} {
            incr blocked_pins
            if {$used} { incr blocked_used }
        }
        if {$used} { dict unset used_pins [$inst getName]/[[$iterm getMTerm] getName] }
        puts $report [format "%-28s %-8s %8d %6d %5s  %s" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {[llength $points] / 2}] $free [expr {$used ? "yes" : "no"}] [join $reasons { }]]
    }
}
close $report
puts "PIN ACCESS $pins pins, $blocked_pins without a free access point, which count as missing spares"
if {[dict size $used_pins]} {
    puts "PIN ACCESS FAIL the wiring script uses pins outside the groups: [dict keys $used_pins]"
} elseif {$blocked_used} {
    puts "PIN ACCESS FAIL $blocked_used pins that the wiring script uses are blocked, see $out/pin_access.rpt"
} elseif {[info exists ::env(ECO_WIRING)] && $::env(ECO_WIRING) ne ""} {
    puts "PIN ACCESS PASS every pin that $::env(ECO_WIRING) uses has a free access point"
} else {
    puts "PIN ACCESS PASS analysis only, no wiring script given"
}
