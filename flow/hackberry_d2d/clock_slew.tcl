read_db $::env(SLEW_DB)
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# slew and latency at every register clock pin
set limit $::env(SLEW_LIMIT)
set report [open $::env(SLEW_REPORT) w]
set over 0
set count 0
set worst {0 none}
set latency_low 1e9
set latency_high -1e9
foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    puts $report [format "%.1f %.1f %s" $slew $arrival $name]
    incr count
    if {$slew > $limit} { incr over }
    if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
    if {[string is double -strict $arrival] && ![string match g_slice* $name]} {
        set latency_low [expr {min($latency_low, $arrival)}]
        set latency_high [expr {max($latency_high, $arrival)}]
    }
}
close $report
puts [format "clock pins %d, over %.0f ps %d, worst %.1f ps at %s" $count $limit $over {*}$worst]
puts [format "top register latency %.1f to %.1f ps" $latency_low $latency_high]
report_clock_skew -clock core_clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
