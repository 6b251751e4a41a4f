# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(POST_PDN_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

namespace eval grid_post {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set strip_top [expr {round($outline::strip * $dbu)}]
    set channels {}
    for {set k 0} {$k < 3} {incr k} {
        set left [expr {round(([lindex [outline::slice_origin $k] 0] + $outline::slice_width) * $dbu)}]
        lappend channels [list $left [expr {$left + round($outline::channel * $dbu)}]]
    }

    proc in_channel {box} {
        variable channels
        foreach channel $channels {
            lassign $channel left right
            if {[$box xMin] >= $left && [$box xMax] <= $right} { return 1 }
        }
        return 0
    }

    proc via_of {box} {
        expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}
    }

    # The strip's PHY wires run on M3 and M5 right under the slice pins, so
    # the band's M5 straps and their vias from M2 to M6 stay out of the strip
    # but in the channels. The M3 and M4 pads of the removed via stacks go
    # with them, or they stand unconnected.
    set removed 0
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box yMin] >= $strip_top || [in_channel $box]} continue
                if {[$box isVia]} {
                    if {[[[via_of $box] getBottomLayer] getName] ni {M2 M3 M4 M5}} continue
                } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
                    continue
                }
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    utl::info FLW 950 "$removed supply shapes taken out of the strip"

    # tracks of the PHY ports, with a free track kept on either side
    set taken {M3 {} M5 {}}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box yMin] >= $strip_top || ![dict exists $taken $layer]} continue
                dict lappend taken $layer [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    foreach layer {M3 M5} {
        set pitch [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
        set step [expr {[lindex $pitch 1] - [lindex $pitch 0]}]
        set blocked($layer) {}
        foreach x [dict get $taken $layer] {
            foreach offset [list -$step 0 $step] { dict set blocked($layer) [expr {$x + $offset}] 1 }
        }
        set grid($layer) $pitch
        set track_step($layer) $step
    }

    # Rails and M6 straps of each net in the strip. The rail on the strip's
    # top edge gets no column: the placement check takes the slices from that
    # row edge, and fails them for any M3 shape above it. The top row holds
    # no port buffer, so that rail carries no current.
    foreach net_name {VDD VSS} {
        set rails($net_name) {}
        set strap($net_name) {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box yMax] > $strip_top + $dbu / 10} continue
                set layer [[$box getTechLayer] getName]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer eq "M2" && [$box getDX] > [$box getDY] && $y < $strip_top} { lappend rails($net_name) $y }
                if {$layer eq "M6" && [$box yMax] <= $strip_top} { set strap($net_name) [list [$box yMin] [$box yMax]] }
            }
        }
        set rails($net_name) [lsort -integer -unique $rails($net_name)]
        if {![llength $rails($net_name)] || ![llength $strap($net_name)]} {
            utl::error FLW 951 "no M2 rails or M6 strap of $net_name in the strip"
        }
    }

    # The strip's rails would otherwise be fed only in the channels, up to
    # 100 um away, over 18 nm of M1 and M2. Each net gets a column every
    # 2.7 um: an M3 strap on a free track joins all its rails, and two
    # single-cut stacks join the strap to the M6 strap over the strip, with an
    # M4 jog to the nearest free M5 track, at least 96 nm long for the M4
    # minimum area.
    set pitch [expr {round(2.7 * $dbu)}]
    set via23 [$tech findVia VIA23]
    set via34 [$tech findVia VIA34]
    set via45 [$tech findVia VIA45]
    set via56 [$tech findVia VIA56]
    set m3 [$tech findLayer M3]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set m4_tracks [[$block findTrackGrid $m4] getGridY]
    set width [[$block getDieArea] xMax]
    set used {}

    proc free_m3 {x} {
        variable blocked
        variable used
        expr {![dict exists $blocked(M3) $x] && ![dict exists $used $x]}
    }

    proc nearest_m5 {x reach} {
        variable blocked
        variable grid
        variable track_step
        set first [lindex $grid(M5) 0]
        set base [expr {$first + (($x - $first) / $track_step(M5)) * $track_step(M5)}]
        set best {}
        for {set k -3} {$k <= 3} {incr k} {
            set candidate [expr {$base + $k * $track_step(M5)}]
            if {abs($candidate - $x) > $reach || [dict exists $blocked(M5) $candidate]} continue
            if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
        }
        return $best
    }

    set columns 0
    foreach net_name {VDD VSS} phase {0 0.5} {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        lassign $strap($net_name) strap_low strap_high
        set middle [expr {($strap_low + $strap_high) / 2}]
        set stack_ys {}
        foreach y [lsort -integer -command [list apply {{middle a b} {expr {abs($a - $middle) - abs($b - $middle)}}} $middle] $m4_tracks] {
            if {$y - 16 < $strap_low || $y + 16 > $strap_high} continue
            if {[lsearch -exact $rails($net_name) $y] >= 0} continue
            if {[llength $stack_ys] && abs($y - [lindex $stack_ys 0]) < 96} continue
            lappend stack_ys $y
            if {[llength $stack_ys] == 2} break
        }
        set stack_ys [lsort -integer $stack_ys]
        set low [expr {[lindex $rails($net_name) 0] - 14}]
        set high [expr {[lindex $rails($net_name) end] + 14}]

        for {set target [expr {round(($phase + 0.5) * $pitch)}]} {$target < $width - $dbu} {incr target $pitch} {
            set found {}
            set first [lindex $grid(M3) 0]
            set base [expr {$first + (($target - $first) / $track_step(M3)) * $track_step(M3)}]
            for {set k 0} {$k < 24 && $found eq ""} {incr k} {
                foreach x [list [expr {$base + $k * $track_step(M3)}] [expr {$base - $k * $track_step(M3)}]] {
                    if {![free_m3 $x]} continue
                    set x5 [nearest_m5 $x 100]
                    if {$x5 ne ""} {
                        set found [list $x $x5]
                        break
                    }
                }
            }
            if {$found eq ""} continue
            lassign $found x x5
            set clash 0
            foreach channel $channels {
                lassign $channel left right
                if {$x > $left - 200 && $x < $right + 200} { set clash 1 }
            }
            if {$clash} continue
            dict set used $x 1
            dict set used [expr {$x - $track_step(M3)}] 1
            dict set used [expr {$x + $track_step(M3)}] 1

            odb::dbSBox_create $wire $m3 [expr {$x - 9}] $low [expr {$x + 9}] $high STRIPE
            foreach y $rails($net_name) {
                odb::dbSBox_create $wire $via23 $x $y STRIPE
            }
            odb::dbSBox_create $wire $m5 [expr {$x5 - 12}] [expr {[lindex $stack_ys 0] - 27}] \
                [expr {$x5 + 12}] [expr {[lindex $stack_ys end] + 27}] STRIPE
            foreach y $stack_ys {
                odb::dbSBox_create $wire $via34 $x $y STRIPE
                set left [expr {min($x, $x5) - 23}]
                set right [expr {max(max($x, $x5) + 23, $left + 96)}]
                odb::dbSBox_create $wire $m4 $left [expr {$y - 12}] $right [expr {$y + 12}] STRIPE
                odb::dbSBox_create $wire $via45 $x5 $y STRIPE
                odb::dbSBox_create $wire $via56 $x5 $y STRIPE
            }
            incr columns
        }
    }
    utl::info FLW 952 "$columns supply columns over the strip"
}
