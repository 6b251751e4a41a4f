# env: as scripts/flat_design.tcl, and FLAT_CORNER, FLAT_REPORT, FLAT_TOP_VIEW (the top view's
# slack table, read by the flat run), CORE_MAX_SKEW_PS, CORE_MAX_INSERTION_PS,
# SLICE_MAX_SKEW_PS, SLICE_MAX_INSERTION_PS

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(FLAT_CORNER)
set failures 0
set lines {}
proc fail {message} {
    global failures lines
    lappend lines "FAIL $message"
    incr failures
}

# worst slack per capturing clock
proc worst_slack {clock delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set clocks [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]]
set slack_table {}
foreach clock $clocks {
    dict set slack_table $clock [list [worst_slack $clock max] [worst_slack $clock min]]
}

if {$flat_view eq "top"} {
    set table [open $::env(FLAT_REPORT) w]
    dict for {clock slacks} $slack_table {
        puts $table [join [list $clock {*}[lmap slack $slacks { expr {$slack eq "" ? "-" : [format %.1f $slack]} }]] \t]
    }
    close $table
    puts [exec cat $::env(FLAT_REPORT)]
    puts "TOP VIEW $corner written"
    exit 0
}

# flat slack beside the top's own view
set top_view {}
if {![file readable $::env(FLAT_TOP_VIEW)]} {
    fail "no slack table of the top's own view: $::env(FLAT_TOP_VIEW)"
} else {
    set file [open $::env(FLAT_TOP_VIEW)]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] clock setup hold
        dict set top_view $clock [list $setup $hold]
    }
    close $file
}

lappend lines [format "%-8s %-9s %12s %12s %12s %12s  %s" corner clock setup_ps top_setup_ps hold_ps top_hold_ps verdict]
dict for {clock slacks} $slack_table {
    lassign $slacks setup hold
    lassign [expr {[dict exists $top_view $clock] ? [dict get $top_view $clock] : {- -}}] top_setup top_hold
    set verdict pass
    if {$setup eq "" || $hold eq ""} {
        set verdict "fail: no constrained path"
        incr failures
    } elseif {$setup < 0 || $hold < 0} {
        set verdict "fail: negative slack"
        incr failures
    }
    lappend lines [format "%-8s %-9s %12s %12s %12s %12s  %s" $corner $clock \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $top_setup \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $top_hold $verdict]
}

# Latency is the mean of early and late arrival at each register's clock pin, counted from the
# named pin, so that the derates stay out of it. Macros are no sinks of the tree.
proc tree {name clock origin skew_limit insertion_limit} {
    global corner failures lines
    set start [get_property $origin arrival_max_rise]
    if {$start eq ""} {
        fail "$name: no arrival at [get_full_name $origin]"
        return
    }
    set latencies {}
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            fail "$name: [get_full_name $pin] has no arrival"
            continue
        }
        set latency [expr {($early + $late) / 2.0 - $start}]
        lappend latencies $latency
        if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    }
    if {![llength $latencies]} {
        fail "$name: $clock reaches no register"
        return
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set skew [expr {$high - $low}]
    set misses {}
    if {$skew > $skew_limit} { lappend misses "skew over $skew_limit ps" }
    if {$high > $insertion_limit} { lappend misses "insertion over $insertion_limit ps" }
    set verdict [expr {[llength $misses] ? "fail: [join $misses {, }]" : "pass"}]
    incr failures [llength $misses]
    lappend lines [format "%-8s %-22s %7d %9.1f %9.1f %9.1f  %s" $corner $name [llength $latencies] \
        $low $high $skew $verdict]
    lappend lines "         latest: [lindex $latest 1]"
}

lappend lines ""
lappend lines [format "%-8s %-22s %7s %9s %9s %9s  %s" corner tree sinks min_ps max_ps skew_ps verdict]
tree core_clk core_clk [get_ports core_clk] $::env(CORE_MAX_SKEW_PS) $::env(CORE_MAX_INSERTION_PS)
foreach slice $slices {
    if {![regexp {\[(\d+)\]} $slice -> index]} {
        fail "no index in the name of $slice"
        continue
    }
    foreach clock {tx_clk rx_clk} {
        tree "$clock$index $slice" $clock$index [get_pins $slice/$clock] \
            $::env(SLICE_MAX_SKEW_PS) $::env(SLICE_MAX_INSERTION_PS)
    }
}

set report [open $::env(FLAT_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    puts "FLAT TIMING FAIL $corner: $failures"
    exit 1
}
puts "FLAT TIMING PASS $corner"
