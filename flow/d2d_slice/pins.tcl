# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(FOOTPRINT_TCL)] .. hackberry_d2d outline.tcl]

namespace eval slice_pins {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_top [expr {[$die yMax] / double($dbu)}]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set middle [expr {($core_left + $core_right) / 2}]

    # M5 straps as in pdn.tcl (width, spacing, pitch, offset from the core edge)
    set strap_width 0.12
    set strap_spacing 0.072
    set strap_pitch 5.4
    set strap_offset 0.3
    set strap_clearance 0.06

    # The slices stand at four offsets under the top's band straps. An M5 pin
    # of the north edge keeps clear of those straps at every offset, or the
    # top's wire to it has to leave M5 under the strap's end.
    set slice_pitch [outline::pitch_of [expr {[$die xMax] / double($dbu)}]]
    proc clear_of_band {x} {
        variable slice_pitch
        for {set k 0} {$k < 4} {incr k} {
            if {![outline::clear_of_straps M5 [expr {$x + $k * $slice_pitch}]]} { return 0 }
        }
        return 1
    }

    # every second track of a layer between two x, as {x layer}
    proc pin_slots {layer_name x_low x_high {edge south}} {
        variable block
        variable dbu
        variable core_left
        variable strap_width
        variable strap_spacing
        variable strap_pitch
        variable strap_offset
        variable strap_clearance
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set slots {}
        set count 0
        foreach x_dbu [$grid getGridX] {
            set x [expr {$x_dbu / double($dbu)}]
            if {$x < $x_low || $x > $x_high} continue
            if {[incr count] % 2} continue
            if {$layer_name eq "M5"} {
                set phase [expr {fmod($x - $core_left - $strap_offset, $strap_pitch)}]
                if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
                set covered [expr {2 * $strap_width + $strap_spacing}]
                if {$phase < $covered + $strap_clearance || $phase > $strap_pitch - $strap_clearance} continue
                if {$edge eq "north" && ![clear_of_band $x]} continue
            }
            lappend slots [list $x $layer_name]
        }
        return $slots
    }

    # spreads an ordered list of ports evenly over the free slots of a span
    proc place_row {names x_low x_high edge} {
        variable die_top
        set slots [lsort -real -index 0 [concat [pin_slots M3 $x_low $x_high] [pin_slots M5 $x_low $x_high $edge]]]
        set count [llength $names]
        if {$count > [llength $slots]} {
            utl::error FLW 901 "[llength $slots] pin slots for $count pins between $x_low and $x_high"
        }
        set y [expr {$edge eq "south" ? 0.0 : $die_top}]
        set step [expr {[llength $slots] / double($count)}]
        set index 0
        foreach name $names {
            lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
            incr index
        }
    }

    proc bits {bus low high} {
        set names {}
        for {set i $low} {$i <= $high} {incr i} { lappend names "$bus\[$i\]" }
        return $names
    }

    # phy lanes, byte group by byte group, each lane's 16 unit intervals together
    proc lanes {prefix clock} {
        set names {}
        for {set group 0} {$group < 4} {incr group} {
            if {$group == 2} {
                lappend names $clock {*}[bits ${prefix}_par 0 15]
            }
            lappend names {*}[bits ${prefix}_data [expr {128 * $group}] [expr {128 * $group + 127}]]
            lappend names {*}[bits ${prefix}_dbi [expr {16 * $group}] [expr {16 * $group + 15}]]
        }
        return $names
    }

    proc core_side {prefix controls} {
        set names {}
        for {set group 0} {$group < 4} {incr group} {
            if {$group == 2} { lappend names {*}$controls }
            lappend names {*}[bits ${prefix}_data [expr {128 * $group}] [expr {128 * $group + 127}]]
        }
        return $names
    }

    set tx_side [lanes tx_lane tx_clk]
    set rx_side [lanes rx_lane rx_clk]
    set txf_side [core_side txf {txf_write txf_kind[0] txf_kind[1] txf_ready txf_room}]
    set rxf_side [core_side rxf {rxf_valid rxf_read rxf_flags[0] rxf_flags[1]}]
    set centre [list core_clk core_rst_n tx_rst_n rx_rst_n ctl_rx_train {ctl_rx_offset[0]} {ctl_rx_offset[1]} \
        sts_rx_locked sts_rx_far_locked sts_rx_loa sts_rx_overrun sts_tx_underrun sts_rx_active sts_tx_active \
        scan_en test_mode {*}[bits scan_in 0 11] {*}[bits scan_out 0 11]]

    # ports that the plan does not name go to the centre of the north edge
    set planned [concat $tx_side $rx_side $txf_side $rxf_side $centre]
    foreach name $planned { set known($name) 1 }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![info exists known($name)]} {
            utl::warn FLW 902 "port $name is not in the pin plan, placed at the north centre"
            lappend centre $name
        }
    }
    foreach list_name {tx_side rx_side txf_side rxf_side centre} {
        set present {}
        foreach name [set $list_name] {
            if {[$block findBTerm $name] ne "NULL"} { lappend present $name }
        }
        set $list_name $present
    }

    # south: transmit lanes west, receive lanes east
    set gap 0.5
    place_row $tx_side [expr {$core_left + $gap}] [expr {$middle - $gap}] south
    place_row $rx_side [expr {$middle + $gap}] [expr {$core_right - $gap}] south

    # north: txf above the transmit lanes, rxf above the receive lanes, clock, control and test between
    set centre_half [expr {0.1 * [llength $centre] + 1.0}]
    place_row $txf_side [expr {$core_left + $gap}] [expr {$middle - $centre_half}] north
    place_row $centre [expr {$middle - $centre_half + $gap}] [expr {$middle + $centre_half - $gap}] north
    place_row $rxf_side [expr {$middle + $centre_half}] [expr {$core_right - $gap}] north
}
