# env: as scripts/flat_design.tcl, and FLAT_CORNER and GRAY_TABLE (written, one row a bus)

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(FLAT_CORNER)
set failures 0

# first-stage flip-flops of every multi-bit synchronizer in the slices, by synchronizer
set stages {}
foreach slice $slices {
    foreach cell [get_cells -quiet $slice/*_sync.meta*] {
        set name [get_full_name $cell]
        if {![regexp {^(.*_sync)\.meta} $name -> synchronizer]} continue
        if {[get_pins -quiet $name/D] eq ""} continue
        dict lappend stages $synchronizer $cell
    }
}
set buses [dict filter $stages script {synchronizer cells} { expr {[llength $cells] > 1} }]
if {[dict size $buses] != 3 * [llength $slices]} {
    puts "GRAY BUSES FAIL $corner: [dict size $buses] multi-bit synchronizers, expected 3 in each slice"
    exit 1
}

# Delay runs from the launching flip-flop's clock pin to the latest arrival at the first stage's
# D pin, read off the pins because -ignore_clock_latency leaves the latency out of the path.
# Skew is the spread of the D arrivals over the bits, launch clock latency included.
set table [open $::env(GRAY_TABLE) w]
puts $table [join {corner slice bus launch capture bits delay_ps skew_ps slowest_bit} \t]
foreach synchronizer [lsort -dictionary [dict keys $buses]] {
    set arrivals {}
    set delays {}
    set slowest ""
    set launch ""
    set capture ""
    foreach cell [dict get $buses $synchronizer] {
        set data [get_pins [get_full_name $cell]/D]
        set path [find_timing_paths -to $data -path_delay max]
        if {$path eq ""} {
            puts "no timed path to [get_full_name $data]"
            incr failures
            continue
        }
        set start [get_property $path startpoint]
        set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
        set start_arrival [expr {$clock_pin eq "" ? "" : [get_property $clock_pin arrival_max_rise]}]
        set end_arrival [get_property $data arrival_max_rise]
        set end_fall [get_property $data arrival_max_fall]
        if {$end_arrival ne "" && $end_fall ne "" && $end_fall > $end_arrival} { set end_arrival $end_fall }
        if {$start_arrival eq "" || $end_arrival eq ""} {
            puts "no arrival on the path to [get_full_name $data]"
            incr failures
            continue
        }
        set delay [expr {$end_arrival - $start_arrival}]
        lappend arrivals $end_arrival
        lappend delays $delay
        if {$slowest eq "" || $delay > [lindex $slowest 0]} { set slowest [list $delay [get_full_name [$start instance]]] }
        set launch [get_name [get_property $path startpoint_clock]]
        set capture [get_name [get_property $path endpoint_clock]]
    }
    if {[llength $delays] < 2} {
        puts "$synchronizer: fewer than two bits timed"
        incr failures
        continue
    }
    regexp {^(.*)/(.*)$} $synchronizer -> slice bus
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $table [join [list $corner $slice $bus $launch $capture [llength $delays] \
        [format %.1f [tcl::mathfunc::max {*}$delays]] [format %.1f $skew] [lindex $slowest 1]] \t]
}
close $table

puts [exec cat $::env(GRAY_TABLE)]
if {$failures} {
    puts "GRAY BUSES FAIL $corner: $failures"
    exit 1
}
puts "GRAY BUSES MEASURED $corner"
