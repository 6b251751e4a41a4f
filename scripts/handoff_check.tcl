# reads hand-off views back; any view that is missing or does not read ends the session with an error
# environment: CHECK_KIND (abstract, timing or flat), CHECK_LEVEL, CHECK_LIBS, and
#   abstract, in the layout tool: CHECK_LEFS, CHECK_LEF, CHECK_VIEWS (the level's Liberty views)
#   timing, in the timer: CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, and to compare with the sign-off
#     run of this mode and corner CHECK_SETUP_REPORT, CHECK_HOLD_REPORT and CHECK_TOLERANCE_PS
#   flat, in the timer of the flat run: those of timing but the reports, CHECK_SLICE, CHECK_SLICE_NETLIST,
#     CHECK_SLICE_SPEF, CHECK_SLICE_SDC, CHECK_FLAT_REPORT (the flat run's table)

proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

set level $::env(CHECK_LEVEL)
if {$::env(CHECK_KIND) eq "abstract"} {
    foreach lef $::env(CHECK_LEFS) {
        need $lef
        read_lef $lef
    }
}

# the kit's own Liberty files warn of timing groups on output pins
if {$::env(CHECK_KIND) ne "abstract" && [info commands suppress_msg] ne ""} {
    suppress_msg 1212
}
foreach lib $::env(CHECK_LIBS) {
    need $lib
    read_liberty $lib
}

if {$::env(CHECK_KIND) eq "abstract"} {
    # the abstract and every timing view name the same signal pins
    need $::env(CHECK_LEF)
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "$::env(CHECK_LEF) has no macro $level"
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend lef_pins [$term getName]
    }
    set lef_pins [lsort $lef_pins]
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "%s: LEF %.3f x %.3f um, %d signal pins" $level [expr {[$master getWidth] / double($micron)}] \
        [expr {[$master getHeight] / double($micron)}] [llength $lef_pins]]
    foreach view $::env(CHECK_VIEWS) {
        need $view
        read_liberty $view
        set library [file rootname [file tail $view]]
        set cell [lindex [get_lib_cells $library/$level] 0]
        if {$cell eq ""} {
            error "$view has no cell $level"
        }
        set lib_pins {}
        foreach port [get_lib_pins -of_objects $cell] {
            lappend lib_pins [get_name $port]
        }
        set lib_pins [lsort $lib_pins]
        if {$lib_pins ne $lef_pins} {
            set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
            set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
            error "$view and the LEF differ in pins: Liberty only [lrange $only_lib 0 9], LEF only [lrange $only_lef 0 9]"
        }
        puts "$level: [file tail $view] reads, [llength $lib_pins] pins as in the LEF"
    }
    exit 0
}

# worst slack of each path group, in ps, from a report_checks -format end of this session
proc session_groups {delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -format end]
    set groups {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+?)\s*$} $line -> group]} continue
        if {$group ne "" && [regexp {([-0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            dict set groups $group $slack
            set group ""
        }
    }
    if {![dict size $groups]} { error "no path group in report_checks -path_delay $delay:\n$text" }
    return $groups
}

# worst slack of each path group, in ps, from a sign-off path report in ns
proc signoff_groups {report} {
    need $report
    set file [open $report]
    set groups {}
    set group ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Path Group: (.+?)\s*$} $line -> group]} continue
        if {$group ne "" && [regexp {^\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $line -> slack]} {
            set slack [expr {$slack * 1000.0}]
            if {![dict exists $groups $group] || $slack < [dict get $groups $group]} { dict set groups $group $slack }
            set group ""
        }
    }
    close $file
    if {![dict size $groups]} { error "$report has no path group" }
    return $groups
}

# groups of this session against the reference: each must be there, at no negative
# slack, and within the tolerance of the reference
proc compare_groups {label side ours reference} {
    set tolerance $::env(CHECK_TOLERANCE_PS)
    set misses 0
    foreach group [lsort -unique [concat [dict keys $ours] [dict keys $reference]]] {
        set mine [expr {[dict exists $ours $group] ? [dict get $ours $group] : ""}]
        set theirs [expr {[dict exists $reference $group] ? [dict get $reference $group] : ""}]
        if {$mine eq "" || $theirs eq ""} {
            set verdict "FAIL: timed [expr {$mine eq "" ? "by the reference alone" : "here alone"}]"
        } elseif {$mine < 0} {
            set verdict "FAIL: negative slack"
        } elseif {abs($mine - $theirs) > $tolerance} {
            set verdict "FAIL: more than $tolerance ps from the reference"
        } else {
            set verdict pass
        }
        if {$verdict ne "pass"} { incr misses }
        puts [format "%s: %-5s %-14s %9s ps, reference %9s ps  %s" $label $side $group \
            [expr {$mine eq "" ? "-" : [format %.1f $mine]}] [expr {$theirs eq "" ? "-" : [format %.1f $theirs]}] $verdict]
    }
    return $misses
}

if {$::env(CHECK_KIND) eq "flat"} {
    # both levels flat from their netlists and parasitics, under the top's constraints, with
    # the exceptions of the slice's own constraints applied inside each copy
    need $::env(CHECK_NETLIST)
    need $::env(CHECK_SLICE_NETLIST)
    read_verilog $::env(CHECK_NETLIST)
    read_verilog $::env(CHECK_SLICE_NETLIST)
    link_design $level
    set slices [lsort -dictionary [lmap inst [get_cells -hierarchical *] {
        expr {[get_property $inst ref_name] eq $::env(CHECK_SLICE) ? [get_full_name $inst] : [continue]}
    }]]
    if {![llength $slices]} { error "$level has no instance of $::env(CHECK_SLICE)" }
    need $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
    need $::env(CHECK_SLICE_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(CHECK_SLICE_SPEF)
    }
    need $::env(CHECK_SDC)
    read_sdc $::env(CHECK_SDC)

    # The slice's clocks, port delays, loads, derates and case analysis are the top's here.
    need $::env(CHECK_SLICE_SDC)
    set stubbed {current_design create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
        set_case_analysis set_driving_cell set_load set_input_delay set_output_delay get_ports}
    foreach command $stubbed {
        rename $command saved_$command
        proc $command {args} { return {} }
    }
    foreach slice $slices {
        current_instance $slice
        source $::env(CHECK_SLICE_SDC)
    }
    current_instance
    foreach command $stubbed {
        rename $command {}
        rename saved_$command $command
    }

    # worst slack per capturing clock, as the flat run counts it
    set ours {setup {} hold {}}
    foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {side delay} {setup max hold min} {
            foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1] {
                set slack [get_property $path slack]
                if {$slack eq "" || $slack eq "INF"} continue
                if {![dict exists $ours $side $clock] || $slack < [dict get $ours $side $clock]} {
                    dict set ours $side $clock $slack
                }
            }
        }
    }

    need $::env(CHECK_FLAT_REPORT)
    set file [open $::env(CHECK_FLAT_REPORT)]
    set reference {setup {} hold {}}
    foreach line [split [read $file] \n] {
        if {[regexp {^\S+\s+shift\s+(\S+)\s+([-0-9.]+)\s+\S+\s+([-0-9.]+)\s+} $line -> clock setup hold]} {
            dict set reference setup $clock $setup
            dict set reference hold $clock $hold
        }
    }
    close $file
    if {![dict size [dict get $reference setup]]} { error "$::env(CHECK_FLAT_REPORT) has no shift-mode slack" }
    set label "flat [file tail $::env(CHECK_SDC)]"
    set misses 0
    foreach side {setup hold} {
        incr misses [compare_groups $label $side [dict get $ours $side] [dict get $reference $side]]
    }
    if {$misses} { error "$misses clocks of the flat shift-mode timing miss" }
    puts "$level: flat shift mode with [file tail $::env(CHECK_SLICE_SDC)] in [llength $slices] slices,\
        every clock within $::env(CHECK_TOLERANCE_PS) ps of the flat run"
    exit 0
}

need $::env(CHECK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design $level
need $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
need $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "$::env(CHECK_SDC) defines no clock"
}
report_checks -path_delay min_max -format end -group_path_count 1
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        error "no constrained $side path"
    }
    set $side [get_property $path slack]
}
puts [format "%s: %s reads with its netlist and parasitics, %d clocks, worst setup %.1f ps, hold %.1f ps" \
    $level [file tail $::env(CHECK_SDC)] $clocks $setup $hold]

# each path group against the sign-off run of this layout, mode and corner
if {![info exists ::env(CHECK_SETUP_REPORT)]} {
    exit 0
}
set label [file tail $::env(CHECK_SDC)]
set misses [compare_groups $label setup [session_groups max] [signoff_groups $::env(CHECK_SETUP_REPORT)]]
incr misses [compare_groups $label hold [session_groups min] [signoff_groups $::env(CHECK_HOLD_REPORT)]]
if {$misses} { error "$misses path groups of [file tail $::env(CHECK_SDC)] miss" }
puts "$level: [file tail $::env(CHECK_SDC)] within $::env(CHECK_TOLERANCE_PS) ps of sign-off in every path group"
