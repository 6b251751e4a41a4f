# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval slice_grid {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set core_top [[$block getCoreArea] yMax]

    # The txf port buffers fill the top rows of the west half, which the M5
    # straps alone fed through one stack a rail every 5.4 um. The rails of
    # this band get more columns than the rest of the core.
    set band_bottom [expr {$core_top - round(2.5 * $dbu)}]

    # rails, M6 straps and M5 straps of each net
    set straps {}
    foreach net_name {VDD VSS} {
        set rails($net_name) {}
        set m6($net_name) {}
        set m5_x($net_name) {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "M2" && [$box getDX] > [$box getDY]} {
                    lappend rails($net_name) [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                if {$layer eq "M6"} { lappend m6($net_name) [list [$box yMin] [$box yMax]] }
                if {$layer eq "M5"} {
                    lappend straps [list [$box xMin] [$box xMax]]
                    lappend m5_x($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set rails($net_name) [lsort -integer -unique $rails($net_name)]
        set m6($net_name) [lsort -integer -index 0 $m6($net_name)]
        set m5_x($net_name) [lsort -integer -unique $m5_x($net_name)]
        set band($net_name) {}
        foreach y $rails($net_name) {
            if {$y >= $band_bottom} { lappend band($net_name) $y }
        }
        if {![llength $band($net_name)] || ![llength $m6($net_name)] || ![llength $m5_x($net_name)]} {
            utl::error FLW 960 "no band rails, M6 or M5 straps of $net_name"
        }
        lassign [lindex $m6($net_name) end] low high
        if {$low < [lindex $band($net_name) 0] || $high > [lindex $band($net_name) end]} {
            utl::error FLW 961 "the top M6 strap of $net_name lies outside the north band"
        }
    }

    # The stacks of the M5 straps keep M3 pads of 90 nm at every rail, so
    # columns and their M4 jogs keep 60 nm clear of each M5 strap.
    set clearance 60
    proc near_strap {left right} {
        variable straps
        variable clearance
        foreach span $straps {
            lassign $span low high
            if {$right > $low - $clearance && $left < $high + $clearance} { return 1 }
        }
        return 0
    }

    # The full-height columns cross the rows of both pin edges, so pin tracks
    # stay free on M3 and M5 from end to end.
    set taken {M3 {} M5 {}}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {![dict exists $taken $layer]} continue
                dict lappend taken $layer [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    foreach layer {M3 M5} {
        set grid($layer) [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
        set track_step($layer) [expr {[lindex $grid($layer) 1] - [lindex $grid($layer) 0]}]
        set blocked($layer) {}
        foreach x [dict get $taken $layer] { dict set blocked($layer) $x 1 }
    }
    set used {}

    proc free_m3 {x} {
        variable blocked
        variable used
        expr {![dict exists $blocked(M3) $x] && ![dict exists $used $x] && ![near_strap [expr {$x - 9}] [expr {$x + 9}]]}
    }

    proc nearest_m5 {x reach} {
        variable blocked
        variable grid
        variable track_step
        set first [lindex $grid(M5) 0]
        set base [expr {$first + (($x - $first) / $track_step(M5)) * $track_step(M5)}]
        set best {}
        for {set k -4} {$k <= 4} {incr k} {
            set candidate [expr {$base + $k * $track_step(M5)}]
            if {abs($candidate - $x) > $reach || [dict exists $blocked(M5) $candidate]} continue
            if {[near_strap [expr {min($x, $candidate) - 23}] [expr {max($x, $candidate) + 23}]]} continue
            if {$best eq "" || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
        }
        return $best
    }

    set via23 [$tech findVia VIA23]
    set via34 [$tech findVia VIA34]
    set via45 [$tech findVia VIA45]
    set via56 [$tech findVia VIA56]
    set m3 [$tech findLayer M3]
    set m4 [$tech findLayer M4]
    set m5 [$tech findLayer M5]
    set m4_tracks [[$block findTrackGrid $m4] getGridY]
    set left_edge [[$block getCoreArea] xMin]
    set right_edge [[$block getCoreArea] xMax]

    # Each column is an M3 strap on a free track joined to the given rails, and
    # to every M6 strap of its net over them by two single-cut stacks, with an
    # M4 jog of at least 96 nm (M4 minimum area) to a free M5 track.
    proc column {net_name target rail_ys} {
        variable block
        variable grid
        variable track_step
        variable used
        variable blocked
        variable m6
        variable m3
        variable m4
        variable m5
        variable m4_tracks
        variable via23
        variable via34
        variable via45
        variable via56
        variable left_edge
        variable right_edge

        set found {}
        set first [lindex $grid(M3) 0]
        set base [expr {$first + (($target - $first) / $track_step(M3)) * $track_step(M3)}]
        for {set k 0} {$k < 16 && $found eq ""} {incr k} {
            foreach x [list [expr {$base + $k * $track_step(M3)}] [expr {$base - $k * $track_step(M3)}]] {
                if {$x <= $left_edge || $x >= $right_edge || ![free_m3 $x]} continue
                set x5 [nearest_m5 $x 200]
                if {$x5 ne ""} {
                    set found [list $x $x5]
                    break
                }
            }
        }
        if {$found eq ""} { return 0 }
        lassign $found x x5
        foreach offset [list -$track_step(M3) 0 $track_step(M3)] { dict set used [expr {$x + $offset}] 1 }
        foreach offset [list -$track_step(M5) 0 $track_step(M5)] { dict set blocked(M5) [expr {$x5 + $offset}] 1 }

        set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        set low [expr {[lindex $rail_ys 0] - 14}]
        set high [expr {[lindex $rail_ys end] + 14}]
        odb::dbSBox_create $wire $m3 [expr {$x - 9}] $low [expr {$x + 9}] $high STRIPE
        foreach y $rail_ys {
            odb::dbSBox_create $wire $via23 $x $y STRIPE
        }
        foreach strap $m6($net_name) {
            lassign $strap strap_low strap_high
            if {$strap_low < $low || $strap_high > $high} continue
            set middle [expr {($strap_low + $strap_high) / 2}]
            set stack_ys {}
            foreach y [lsort -integer -command [list apply {{middle a b} {expr {abs($a - $middle) - abs($b - $middle)}}} $middle] $m4_tracks] {
                if {abs($y - $middle) > 200} continue
                if {$y - 16 < $strap_low || $y + 16 > $strap_high} continue
                if {[llength $stack_ys] && abs($y - [lindex $stack_ys 0]) < 96} continue
                lappend stack_ys $y
                if {[llength $stack_ys] == 2} break
            }
            set stack_ys [lsort -integer $stack_ys]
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
        }
        return 1
    }

    # Full-height columns halfway between the M5 straps, and one past the last,
    # since the east end of each rail lies 4.9 um beyond it and was fed from
    # one side only.
    set columns 0
    foreach net_name {VDD VSS} {
        set half [expr {round(2.7 * $dbu)}]
        foreach strap_x $m5_x($net_name) {
            incr columns [column $net_name [expr {$strap_x + $half}] $rails($net_name)]
        }
    }
    utl::info FLW 962 "$columns full-height supply columns"

    set pitch [expr {round(1.8 * $dbu)}]
    set columns 0
    foreach net_name {VDD VSS} phase {0 0.5} {
        for {set target [expr {$left_edge + round(($phase + 0.5) * $pitch)}]} {$target < $right_edge} {incr target $pitch} {
            incr columns [column $net_name $target $band($net_name)]
        }
    }
    utl::info FLW 963 "$columns supply columns over the north band"
}
