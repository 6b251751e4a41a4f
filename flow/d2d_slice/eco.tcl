source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# the timer sees an extraction only once it is read back as SPEF
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}

proc worst {side} {
    set worst {}
    foreach corner $::env(CORNERS) {
        lappend worst $corner [format %.1f [worst_slack -$side -corner $corner]]
    }
    return $worst
}

# input ports whose buffer timing repair took out
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered [$net getName]
            break
        }
    }
}
utl::info FLW 943 "[llength $unbuffered] input ports without a buffer: $unbuffered"

extract
set setup [worst max]
set hold [worst min]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
utl::info FLW 940 "routed: setup $setup, hold $hold"

set misses 0
foreach {corner slack} $setup { if {$slack < $setup_margin / 2.0} { incr misses } }
# hold is repaired down to a few ps of margin, which flat timing at the top takes up
foreach {corner slack} $hold { if {$slack < $hold_margin / 2.0} { incr misses } }

if {$misses || [llength $unbuffered]} {
    global_route -start_incremental
    foreach net $unbuffered {
        insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R
    }
    # hold buffers eat into setup, and sign-off's extraction reads a few ps
    # worse than this one, so setup is repaired again after hold, to a margin
    repair_timing -hold -hold_margin $hold_margin -verbose
    repair_timing -setup -setup_margin $setup_margin -verbose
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
