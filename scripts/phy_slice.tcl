# clock arrival at the slice's lane registers behind its clock pins, for one corner
# environment: those of handoff_load.tcl, PHY_CORNER and PHY_TABLE

source [file join [file dirname [info script]] handoff_load.tcl]

# capture registers take an rx lane straight from the pins, launch registers drive a tx lane
proc lane_registers {args} {
    set found {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {[$pin is_top_level_port]} continue
            set instance [$pin instance]
            set name [get_full_name $instance]
            if {![dict exists $found $name]} {
                set clock_pins [get_pins -of_objects $instance -filter "is_register_clock == 1"]
                if {[llength $clock_pins] != 1} {
                    error "$name: [llength $clock_pins] register clock pins"
                }
                dict set found $name [lindex $clock_pins 0]
            }
        }
    }
    return $found
}
set capture [lane_registers -from [get_ports rx_lane_*]]
set launch [lane_registers -to [get_ports tx_lane_*]]

set table [open $::env(PHY_TABLE) w]
puts $table "corner\tclock\trole\tregisters\tearly_min_ps\tearly_max_ps\tlate_min_ps\tlate_max_ps"
foreach {clock role found} [list rx_clk capture $capture tx_clk launch $launch] {
    if {![dict size $found]} {
        error "no $role register found on $clock"
    }
    lassign [rising_arrival [get_ports $clock]] port_early port_late
    set early {}
    set late {}
    dict for {name pin} $found {
        lassign [rising_arrival $pin] pin_early pin_late
        lappend early [expr {$pin_early - $port_early}]
        lappend late [expr {$pin_late - $port_late}]
    }
    set early [lsort -real $early]
    set late [lsort -real $late]
    puts $table [format "%s\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $::env(PHY_CORNER) $clock $role [dict size $found] \
        [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}
close $table
