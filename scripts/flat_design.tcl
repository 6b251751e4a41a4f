# the top with its four slices, linked flat from each level's netlist and parasitics
# env: FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SDC, and FLAT_SLICE_NETLIST,
# FLAT_SLICE_SPEF and FLAT_SLICE_SDC; FLAT_SLICE_LIB in place of the slice's three for the top's own view;
# FLAT_MODE func (default) or shift

foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set flat_view [expr {[info exists ::env(FLAT_SLICE_LIB)] ? "top" : "flat"}]
set flat_inputs [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
if {$flat_view eq "top"} {
    lappend flat_inputs $::env(FLAT_SLICE_LIB)
} else {
    lappend flat_inputs $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SLICE_SDC)
}
foreach file $flat_inputs {
    if {![file readable $file]} { error "missing input $file" }
}

# netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
if {$flat_view eq "top"} {
    read_liberty $::env(FLAT_SLICE_LIB)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {$flat_view eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
}
link_design hackberry_d2d

set slices {}
foreach inst [get_cells -hierarchical -quiet *] {
    if {[get_property $inst ref_name] eq "d2d_slice"} { lappend slices [get_full_name $inst] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} { error "[llength $slices] slice instances, expected 4" }

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
if {$flat_view eq "flat"} {
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}

# top constraints, in the functional mode unless FLAT_MODE names shift
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
if {$::env(SIGNOFF_MODE) ni {func shift}} { error "unknown mode $::env(SIGNOFF_MODE)" }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's SDC knows nothing of the crossings inside a slice, so the slice SDC runs once more
# inside each copy for its exceptions alone. Its clocks, port delays, derates and loads are the
# top's, and get_ports would name the slice's own ports, so those commands are stubbed meanwhile.
# So is source, since the slice SDC sources the clock-arrival helper, which would bring back
# the real at_mean_arrival.
if {$flat_view eq "flat"} {
    set stubbed {create_clock set_clock_uncertainty set_timing_derate set_case_analysis
        set_driving_cell set_load set_input_delay set_output_delay get_ports at_mean_arrival source}
    foreach command $stubbed {
        rename $command flat_saved_$command
        proc $command {args} { return {} }
    }
    foreach slice $slices {
        current_instance $slice
        flat_saved_source $::env(FLAT_SLICE_SDC)
    }
    current_instance
    foreach command $stubbed {
        rename $command {}
        rename flat_saved_$command $command
    }
}
set_propagated_clock [all_clocks]
