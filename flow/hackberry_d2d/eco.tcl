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
utl::info FLW 990 "routed: setup $setup, hold $hold"

set misses 0
foreach {corner slack} [concat $setup $hold] {
    if {$slack < 0} { incr misses }
}

# Only the cells that the repair adds or resizes move, and only their nets
# are routed again.
if {$misses} {
    set block [ord::get_db_block]
    global_route -start_incremental
    repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
    extract
    utl::info FLW 991 "after the repair: setup [worst max], hold [worst min]"
} else {
    utl::info FLW 992 "nothing to repair"
}

# fill and the supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
utl::info FLW 993 "fill placed, [llength [[ord::get_db_block] getInsts]] instances"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
