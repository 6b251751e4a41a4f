# PHY edge of the top for one corner: the pins with their shapes, and per slice the
# clock arrival at the slice's clock pins and the timing at the lane pins
# environment: those of handoff_load.tcl, PHY_CORNER, PHY_TABLE and PHY_PINS

source [file join [file dirname [info script]] handoff_load.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# pin shapes
set pins [open $::env(PHY_PINS) w]
puts $pins "pin\tdirection\tlayer\txmin_um\tymin_um\txmax_um\tymax_um"
set count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(tx_lane_|rx_lane_|tx_clk[0-3]$|rx_clk[0-3]$)} $name]} continue
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            puts $pins [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [string tolower [$term getIoType]] \
                [[$box getTechLayer] getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
            incr count
        }
    }
}
close $pins
if {$count == 0} {
    error "no PHY pin found in [$block getName]"
}

proc lane_ports {direction slice} {
    set data "\[[expr {512 * $slice + 511}]:[expr {512 * $slice}]\]"
    set dbi "\[[expr {64 * $slice + 63}]:[expr {64 * $slice}]\]"
    set parity "\[[expr {16 * $slice + 15}]:[expr {16 * $slice}]\]"
    get_ports [list ${direction}_lane_data$data ${direction}_lane_dbi$dbi ${direction}_lane_par$parity]
}

proc worst {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack] 0]
    if {$path eq ""} {
        error "no path for $args"
    }
    list [get_property $path slack] [get_property $path arrival]
}

set table [open $::env(PHY_TABLE) w]
puts $table "corner\tslice\tclock\tpin_early_ps\tpin_late_ps\tsetup_slack_ps\thold_slack_ps\tarrival_max_ps\tarrival_min_ps"
foreach slice {0 1 2 3} {
    foreach direction {rx tx} {
        set clock ${direction}_clk$slice
        lassign [rising_arrival [get_ports $clock]] port_early port_late

        # the port's clock through its strip buffer to the slice's clock pin
        set slice_pin [get_pins "g_slice\[$slice\].u_slice/${direction}_clk"]
        lassign [rising_arrival $slice_pin] pin_early pin_late

        set lanes [lane_ports $direction $slice]
        if {$direction eq "rx"} {
            lassign [worst -from $lanes -path_delay max] setup max_arrival
            lassign [worst -from $lanes -path_delay min] hold min_arrival
        } else {
            lassign [worst -to $lanes -path_delay max] setup max_arrival
            lassign [worst -to $lanes -path_delay min] hold min_arrival
        }
        puts $table [format "%s\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $::env(PHY_CORNER) $slice $clock \
            [expr {$pin_early - $port_early}] [expr {$pin_late - $port_late}] $setup $hold $max_arrival $min_arrival]
    }
}
close $table
