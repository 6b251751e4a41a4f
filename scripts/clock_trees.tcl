foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(CLOCK_SPEF)

set skew_limit $::env(CLOCK_MAX_SKEW_PS)
set insertion_limit $::env(CLOCK_MAX_INSERTION_PS)
set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) w]
set failures 0

# Latency is the mean of the early and late arrival at each register's clock pin, counted
# from the slice pin, so that the derates stay out of it as in the budgets.
puts $report [format "%-8s %-9s %8s %9s %9s %9s %9s  %s" corner clock sinks min_ps mean_ps max_ps skew_ps verdict]
foreach clock {tx_clk rx_clk core_clk} {
    set latencies {}
    set latest {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts $report "$corner $clock [get_full_name $pin] has no arrival"
            incr failures
            continue
        }
        set latency [expr {($early + $late) / 2.0}]
        lappend latencies $latency
        if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    }
    if {![llength $latencies]} {
        puts $report "$corner $clock reaches no register"
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]

    # core_clk is balanced against the top's tree, so only tx_clk and rx_clk are held to limits here
    set verdict "-"
    if {$clock ne "core_clk"} {
        set verdict pass
        if {$skew > $skew_limit} { set verdict "fail: skew over $skew_limit ps"; incr failures }
        if {$high > $insertion_limit} { set verdict "fail: insertion over $insertion_limit ps"; incr failures }
    }
    puts $report [format "%-8s %-9s %8d %9.1f %9.1f %9.1f %9.1f  %s" $corner $clock [llength $latencies] \
        $low $mean $high $skew $verdict]
    puts $report "         latest: [lindex $latest 1]"
}
close $report

puts [exec cat $::env(CLOCK_REPORT)]
if {$failures} {
    puts "CLOCK TREES FAIL: $failures"
    exit 1
}
puts "CLOCK TREES PASS"
