# setup slack of each clock and the share of each threshold voltage
set report [open $::env(REPORTS_DIR)/3_slice_place.rpt w]

foreach clock {core_clk tx_clk rx_clk} {
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $report [format "%-10s worst setup slack %s" $clock $worst]
}
puts $report "tns [total_negative_slack -max]"

set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $vt
    incr total
}
dict for {vt count} $counts {
    puts $report [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
