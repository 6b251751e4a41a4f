# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(FOOTPRINT_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

namespace eval top_pins {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    proc microns {value} {
        variable dbu
        expr {$value / double($dbu)}
    }

    # PHY ports on the tracks of the slice pins above them
    set slice [[ord::get_db] findMaster d2d_slice]
    set placed 0
    foreach mterm [$slice getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(tx|rx)_(clk|lane_(data|dbi|par)\[([0-9]+)\])$} $name -> side kind bus bit]} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set size [list [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
        set lanes [dict create data 512 dbi 64 par 16]
        for {set k 0} {$k < 4} {incr k} {
            if {$kind eq "clk"} {
                set port ${side}_clk$k
            } else {
                set port "${side}_lane_$bus\[[expr {[dict get $lanes $bus] * $k + $bit}]\]"
            }
            lassign [outline::slice_origin $k] slice_x
            place_pin -pin_name $port -layer $layer -location [list [expr {$slice_x + $x}] 0] \
                -pin_size $size -force_to_die_boundary
            incr placed
        }
    }
    utl::info FLW 920 "$placed PHY ports placed below their slice pins"

    # every second track of a layer between two coordinates, clear of the band straps
    proc slots {layer_name low high} {
        variable block
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set found {}
        set count 0
        foreach position [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
            set position [microns $position]
            if {$position < $low || $position > $high} continue
            if {[incr count] % 2} continue
            if {![outline::clear_of_straps $layer_name $position]} continue
            lappend found [list $position $layer_name]
        }
        return $found
    }

    # spreads an ordered list of ports evenly over the free slots of a span
    proc place_row {names layers low high edge} {
        set free {}
        foreach layer $layers {
            lappend free {*}[slots $layer $low $high]
        }
        set free [lsort -real -index 0 $free]
        set count [llength $names]
        if {$count > [llength $free]} {
            utl::error FLW 921 "[llength $free] pin slots for $count pins between $low and $high on the $edge edge"
        }
        set step [expr {[llength $free] / double($count)}]
        set index 0
        foreach name $names {
            lassign [lindex $free [expr {int(($index + 0.5) * $step)}]] position layer
            switch $edge {
                north { set location [list $position $outline::height] }
                west  { set location [list 0 $position] }
                east  { set location [list $outline::width $position] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }

    proc bits {bus low high} {
        set names {}
        for {set i $low} {$i <= $high} {incr i} { lappend names "$bus\[$i\]" }
        return $names
    }

    # north: fabric payload in flit bit order, transmit over the west half of
    # each column and receive over the east half, clock and handshakes in the
    # middle channel where the common read is decided
    set gap 0.5
    for {set k 0} {$k < 4} {incr k} {
        lassign [outline::slice_origin $k] left
        set middle [expr {$left + $outline::slice_width / 2}]
        set right [expr {$left + $outline::slice_width}]
        set low [expr {$k == 0 ? 0 : 512 * $k - 32}]
        set high [expr {512 * $k + 479}]
        place_row [bits fab_tx_data $low $high] {M3 M5} [expr {$left + $gap}] [expr {$middle - $gap}] north
        place_row [bits fab_rx_data $low $high] {M3 M5} [expr {$middle + $gap}] [expr {$right - $gap}] north
    }
    set centre [expr {$outline::width / 2}]
    set half [expr {$outline::channel / 2 - $gap}]
    place_row {fab_tx_valid fab_tx_ready core_clk fab_rx_valid fab_rx_ready} {M3 M5} \
        [expr {$centre - $half}] [expr {$centre + $half}] north

    # west and east: the band below the SRAMs
    set low [expr {$outline::band_bottom + $gap}]
    set high [expr {[lindex [outline::sram_origin 0] 1] - $gap}]
    set west [list reg_req reg_write {*}[bits reg_addr 0 11] {*}[bits reg_wdata 0 31] reg_ack \
        {*}[bits reg_rdata 0 31] core_rst_n tx_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3]
    place_row $west {M4 M6} $low $high west
    set east [list scan_en test_mode {*}[bits scan_in 0 63] {*}[bits scan_out 0 63]]
    place_row $east {M4 M6} $low $high east

    # every port has a place in the plan
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes [$bterm getBPins]
        if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] eq "NONE"} {
            utl::error FLW 922 "port [$bterm getName] is not in the pin plan"
        }
    }
}
