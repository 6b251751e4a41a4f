source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc worst {side} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst $corner [format %.1f [worst_slack -$side -corner $corner]]
    }
    return $worst
}

extract
set setup [worst max]
set hold [worst min]
set hold_margin $::env(HOLD_SLACK_MARGIN)
utl::info FLW 940 "routed: setup $setup, hold $hold"

set misses 0
foreach {corner slack} $setup { if {$slack < 0} { incr misses } }
# hold is repaired down to a few ps of margin, which flat timing at the top takes up
foreach {corner slack} $hold { if {$slack < $hold_margin / 2.0} { incr misses } }

if {$misses} {
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $hold_margin -verbose
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    extract
    utl::info FLW 941 "after the repair: setup [worst max], hold [worst min]"
} else {
    utl::info FLW 942 "nothing to repair"
}

# fillers and supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
