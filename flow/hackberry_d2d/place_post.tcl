# setup repair before the tree, so that placed timing judges the floorplan
# rather than the first sizing of the netlist; this stage sets no dont-use cells
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement

# setup slack by clock and by interface path, threshold voltage shares
set summary [open $::env(REPORTS_DIR)/3_top_place.rpt w]
set paths $::env(REPORTS_DIR)/3_top_paths.rpt
close [open $paths w]

proc worst {args} {
    set found [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $found]} { return none }
    format %.1f [get_property [lindex $found 0] slack]
}

foreach clock [lsort [all_clocks]] {
    puts $summary [format "%-10s worst setup slack %s" [get_name $clock] [worst -to $clock]]
}
puts $summary "tns [total_negative_slack -max]\n"

# paths that cross the band
set interfaces [list \
    "common TX write, slices to the write decision" \
        [list -from [get_pins -quiet {*u_slice/txf_ready *u_slice/txf_room}]] \
    "common TX write, decision to the columns" \
        [list -from [get_cells -quiet u_flit_tx.word_load*] -to [get_cells -quiet *u_column.txf_write*]] \
    "common RX read, slices to slices" \
        [list -from [get_pins -quiet *u_slice/rxf_valid] -to [get_pins -quiet *u_slice/rxf_read]] \
    "fabric inputs" [list -from [get_ports {fab_tx_valid fab_tx_data[*] fab_rx_ready}]] \
    "fabric outputs" [list -to [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*]}]] \
    "retry read, SRAM to read register" [list -through [get_pins -quiet *u_macro/rd_out*]] \
    "retry read, read register to the slices" [list -from [get_cells -quiet u_retry_buffer.*read_word*]] \
]
foreach {title selection} $interfaces {
    puts $summary [format "%-45s %s" $title [worst {*}$selection]]
    report_checks -path_delay max -format full -digits 1 -fields {fanout cap slew} {*}$selection >> $paths
}

# share of each threshold voltage among the cells
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    dict incr counts $vt
    incr total
}
puts $summary ""
dict for {vt count} $counts {
    puts $summary [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $summary "all $total cells"
close $summary
