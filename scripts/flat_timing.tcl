# env: as scripts/flat_design.tcl, and FLAT_CORNER, FLAT_REPORT, FLAT_BOUNDARY (the slice boundary
# table), FLAT_TOP_VIEW and FLAT_TOP_BOUNDARY (the top view's tables, read by the flat run),
# BOUNDARY_LIMIT_PS, CORE_MAX_SKEW_PS, CORE_MAX_INSERTION_PS, SLICE_MAX_SKEW_PS, SLICE_MAX_INSERTION_PS

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(FLAT_CORNER)
set failures 0
set lines {}
proc fail {message} {
    global failures lines
    lappend lines "FAIL $message"
    incr failures
}

# worst path as {slack startpoint endpoint}, empty where nothing is timed
proc worst_path {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc slack_text {slack} {
    expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

# worst slack per capturing clock
set clocks [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]]
set slack_table {}
foreach clock $clocks {
    dict set slack_table $clock [list [lindex [worst_path max -to [get_clocks $clock]] 0] \
        [lindex [worst_path min -to [get_clocks $clock]] 0]]
}

# worst paths through each class of slice pin, on all four slices
set boundary_classes {
    txf {txf_write txf_kind[*] txf_data[*] txf_ready txf_room}
    rxf {rxf_read rxf_valid rxf_more rxf_data[*] rxf_flags[*]}
    ctl {ctl_*}
    sts {sts_*}
    scan {scan_in[*] scan_out[*]}
    reset {core_rst_n tx_rst_n rx_rst_n}
}
set boundary {}
dict for {class patterns} $boundary_classes {
    set pins {}
    foreach slice $slices {
        foreach pattern $patterns {
            set found [get_pins -quiet $slice/$pattern]
            if {![llength $found]} { error "no slice pin $slice/$pattern" }
            lappend pins {*}$found
        }
    }
    dict set boundary $class [list [worst_path max -through $pins] [worst_path min -through $pins]]
}

if {$flat_view eq "top"} {
    set table [open $::env(FLAT_REPORT) w]
    dict for {clock slacks} $slack_table {
        puts $table [join [list $clock {*}[lmap slack $slacks { expr {$slack eq "" ? "-" : [format %.1f $slack]} }]] \t]
    }
    close $table
    set table [open $::env(FLAT_BOUNDARY) w]
    dict for {class paths} $boundary {
        puts $table [join [list $class {*}[lmap path $paths { slack_text [lindex $path 0] }]] \t]
    }
    close $table
    puts [exec cat $::env(FLAT_REPORT) $::env(FLAT_BOUNDARY)]
    puts "TOP VIEW $corner written"
    exit 0
}

# flat slack beside the top's own view; the slice views are functional only, so the
# shift mode is timed flat alone
set mode $::env(SIGNOFF_MODE)
set top_view {}
if {$mode eq "shift"} {
    lappend lines "shift mode: flat only, no top view to compare"
} elseif {![file readable $::env(FLAT_TOP_VIEW)]} {
    fail "no slack table of the top's own view: $::env(FLAT_TOP_VIEW)"
} else {
    set file [open $::env(FLAT_TOP_VIEW)]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] clock setup hold
        dict set top_view $clock [list $setup $hold]
    }
    close $file
}

lappend lines [format "%-8s %-6s %-9s %12s %12s %12s %12s  %s" corner mode clock setup_ps top_setup_ps hold_ps top_hold_ps verdict]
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
    lappend lines [format "%-8s %-6s %-9s %12s %12s %12s %12s  %s" $corner $mode $clock \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $top_setup \
        [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $top_hold $verdict]
}

# slice boundary, flat against the top view, by class
set top_boundary {}
if {$mode eq "shift"} {
    dict for {class paths} $boundary {
        dict set top_boundary $class {none none}
    }
} elseif {![file readable $::env(FLAT_TOP_BOUNDARY)]} {
    fail "no boundary table of the top's own view: $::env(FLAT_TOP_BOUNDARY)"
} else {
    set file [open $::env(FLAT_TOP_BOUNDARY)]
    foreach line [split [string trim [read $file]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            fail "unparsed line in $::env(FLAT_TOP_BOUNDARY): $line"
            continue
        }
        dict set top_boundary [lindex $fields 0] [lrange $fields 1 2]
    }
    close $file
}

set limit $::env(BOUNDARY_LIMIT_PS)
set boundary_rows [list [join {corner mode class top_setup_ps flat_setup_ps setup_difference_ps
    top_hold_ps flat_hold_ps hold_difference_ps over_limit note} \t]]
# The slice's Liberty views are written in the functional mode only, so a shift-mode top
# view would have no scan arcs to compare against.
lappend lines ""
lappend lines "slice boundary in $mode mode[expr {$mode eq "shift" ? ", flat only" : ""}]"
lappend lines [format "%-8s %-6s %10s %10s %10s %10s %10s %10s  %-10s %s" corner class top_setup flat_setup \
    difference top_hold flat_hold difference over_${limit}ps note]
dict for {class paths} $boundary {
    if {![dict exists $top_boundary $class]} {
        fail "no top view row for the $class class"
        continue
    }
    set row [list $corner $mode $class]
    set notes {}
    set over no
    foreach check {setup hold} path $paths top [dict get $top_boundary $class] {
        set flat [lindex $path 0]
        if {$top ne "none" && ![string is double -strict $top]} {
            fail "unparsed $check slack for the $class class in the top view: $top"
            set top none
        }
        set difference n/a
        if {$top eq "none" && $flat eq ""} {
            lappend notes "no timed $check path"
        } elseif {$top eq "none" && $mode eq "shift"} {
            lappend notes "$check flat only"
        } elseif {$top eq "none"} {
            lappend notes "$check timed flat only"
            set over yes
        } elseif {$flat eq ""} {
            lappend notes "$check timed in the top view only"
            set over yes
        } else {
            set difference [format %+.1f [expr {$flat - $top}]]
            if {abs($flat - $top) > $limit} {
                lappend notes "$check differs by over $limit ps"
                set over yes
            }
        }
        lappend row $top [slack_text $flat] $difference
    }
    set note [expr {[llength $notes] ? [join $notes ", "] : "-"}]
    lappend row $over $note
    lappend boundary_rows [join $row \t]
    lappend lines [format "%-8s %-6s %10s %10s %10s %10s %10s %10s  %-10s %s" $corner $class \
        {*}[lrange $row 3 end]]
    set setup_path [lindex $paths 0]
    if {[llength $setup_path]} {
        lappend lines "         worst flat setup: [lindex $setup_path 1] -> [lindex $setup_path 2]"
    }
}
set table [open $::env(FLAT_BOUNDARY) w]
puts $table [join $boundary_rows \n]
close $table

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
