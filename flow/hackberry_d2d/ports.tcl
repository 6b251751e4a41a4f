# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(POST_TAPCELL_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

namespace eval top_ports {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set strip_buffer [$db findMaster BUFx2_ASAP7_75t_R]
    set input_buffer [$db findMaster BUFx4_ASAP7_75t_R]
    set output_buffer [$db findMaster BUFx2_ASAP7_75t_R]

    # one buffer on each port that switches: the port keeps its net, and the
    # cells behind it move to a new one
    proc buffer_port {bterm master index} {
        variable block
        set net [$bterm getNet]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set inner {}
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} { set driven 1 }
                if {!$input} { lappend inner $iterm }
            } elseif {$input} {
                lappend inner $iterm
            }
        }
        if {![llength $inner] || (!$input && !$driven)} { return "NULL" }

        set buffer [odb::dbInst_create $block $master port_buffer_$index]
        set inner_net [odb::dbNet_create $block port_net_$index]
        foreach iterm $inner {
            $iterm disconnect
            $iterm connect $inner_net
        }
        [$buffer findITerm A] connect [expr {$input ? $net : $inner_net}]
        [$buffer findITerm Y] connect [expr {$input ? $inner_net : $net}]
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        return $buffer
    }

    # The channels between the slices carry wires only: the tapcell step's
    # taps go, and a placement blockage covers their rows. The rows stay,
    # because the placement check of the sign-off indexes rows by height and
    # stops on a gap in them. Each row gets back one fixed tap at its west
    # end, outside the blockage, since the channels are 8 um wide and would
    # otherwise lie up to 80 um from the taps of the strip and the band.
    set strip_top [expr {round($outline::strip * $dbu)}]
    set band_bottom [expr {round($outline::band_bottom * $dbu)}]
    set channel_taps 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
        set y [[$inst getBBox] yMin]
        if {$y >= $strip_top && $y < $band_bottom} {
            odb::dbInst_destroy $inst
            incr channel_taps
        }
    }
    set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
    set tap_width [$tap_master getWidth]
    set channels {}
    set row_taps 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $strip_top || [$box yMin] >= $band_bottom} continue
        set tap [odb::dbInst_create $block $tap_master channel_tap_$row_taps]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
        incr row_taps
        set key [list [expr {[$box xMin] + $tap_width}] [$box xMax]]
        if {[dict exists $channels $key]} {
            lassign [dict get $channels $key] low high
            dict set channels $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        } else {
            dict set channels $key [list [$box yMin] [$box yMax]]
        }
    }
    dict for {key span} $channels {
        odb::dbBlockage_create $block [lindex $key 0] [lindex $span 0] [lindex $key 1] [lindex $span 1]
    }
    utl::info FLW 944 "[dict size $channels] channels blocked, $channel_taps taps replaced by $row_taps"

    # strip rows below the slices, as lists of free sites
    set rows {}
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] >= $strip_top} continue
        lappend rows $row
        set free($row) [lrepeat [$row getSiteCount] 1]
    }
    set site [[lindex $rows 0] getSpacing]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach row $rows {
            lassign [$row getOrigin] row_x row_y
            if {[$box yMin] > $row_y || [$box yMax] <= $row_y} continue
            for {set s [expr {([$box xMin] - $row_x) / $site}]} {$s < ([$box xMax] - $row_x) / $site} {incr s} {
                lset free($row) $s 0
            }
        }
    }

    # nearest run of free sites to a wanted site, searched both ways
    proc nearest {row wanted width} {
        variable free
        set count [llength $free($row)]
        for {set step 0} {$step < 200} {incr step} {
            foreach start [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
                if {$start < 0 || $start + $width > $count} continue
                if {[lsearch -exact [lrange $free($row) $start [expr {$start + $width - 1}]] 0] < 0} {
                    return [list $step $start]
                }
            }
        }
        return [list 1e9 -1]
    }

    # PHY ports: a fixed buffer in the strip right above each, in the row
    # that keeps it nearest to its port, below the top row, whose upper rail
    # is fed only in the channels
    set phy {}
    set others {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        if {[regexp {^(tx|rx)_(clk[0-3]|lane_)} [$bterm getName]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend phy [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
        } else {
            lappend others $bterm
        }
    }
    set index 0
    set width [expr {[$strip_buffer getWidth] / $site}]
    foreach entry [lsort -integer -index 0 $phy] {
        lassign $entry x bterm
        set buffer [buffer_port $bterm $strip_buffer $index]
        incr index
        if {$buffer eq "NULL"} continue
        set best {1e9 -1 NULL}
        foreach row $rows {
            if {[lindex [$row getOrigin] 1] + [[$row getSite] getHeight] >= $strip_top} continue
            lassign [$row getOrigin] row_x
            set wanted [expr {round(($x - $row_x - [$strip_buffer getWidth] / 2.0) / $site)}]
            lassign [nearest $row $wanted $width] distance start
            if {$distance < [lindex $best 0]} { set best [list $distance $start $row] }
        }
        lassign $best distance start row
        if {$row eq "NULL"} {
            utl::error FLW 940 "no room in the strip for the buffer of [$bterm getName]"
        }
        for {set s $start} {$s < $start + $width} {incr s} { lset free($row) $s 0 }
        lassign [$row getOrigin] row_x row_y
        $buffer setOrient [$row getOrient]
        $buffer setLocation [expr {$row_x + $start * $site}] $row_y
        $buffer setPlacementStatus FIRM
        [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet] setDoNotTouch 1
    }
    utl::info FLW 941 "[llength $phy] PHY ports buffered in the strip"

    # The strip holds the port buffers alone. Its free sites are blocked run by
    # run, since a blockage over fixed cells fails the placement check.
    set blocked 0
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set height [[$row getSite] getHeight]
        set start -1
        foreach s [concat [lsearch -all -exact $free($row) 1] -1] {
            if {$start >= 0 && $s == $last + 1} {
                set last $s
                continue
            }
            if {$start >= 0} {
                odb::dbBlockage_create $block [expr {$row_x + $start * $site}] $row_y \
                    [expr {$row_x + ($last + 1) * $site}] [expr {$row_y + $height}]
                incr blocked
            }
            set start $s
            set last $s
        }
    }
    utl::info FLW 943 "$blocked free runs of the strip blocked"

    # The ground rail on the north edge lies half outside the die, and the
    # north pins leave room for its vias only at the corners and in the
    # outer channels, up to 100 um apart. The top row is blocked between its
    # taps, so that no cell draws current from that rail. Fill goes in at
    # the end.
    set die [$block getDieArea]
    set row_bottom [expr {[$die yMax] - [[[lindex $rows 0] getSite] getHeight]}]
    set taken {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box yMax] > $row_bottom} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    set start [$die xMin]
    set top_runs 0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$die xMax] [$die xMax]]]] {
        lassign $span left right
        if {$left > $start} {
            odb::dbBlockage_create $block $start $row_bottom $left [$die yMax]
            incr top_runs
        }
        set start [expr {max($start, $right)}]
    }
    utl::info FLW 945 "top row blocked in $top_runs runs"

    # other ports: a buffer that the placer puts next to the pin
    set buffered 0
    foreach bterm $others {
        set master [expr {[$bterm getIoType] eq "INPUT" ? $input_buffer : $output_buffer}]
        if {[buffer_port $bterm $master $index] ne "NULL"} { incr buffered }
        incr index
    }
    utl::info FLW 942 "$buffered other ports buffered"
}
