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

extract
set setup [worst max]
set hold [worst min]
utl::info FLW 990 "routed: setup $setup, hold $hold"

set misses 0
foreach {corner slack} [concat $setup $hold] {
    if {$slack < 0} { incr misses }
}

# Port buffers that the placer left far from their pins
# Their port nets are kept as they are, so such a net runs the whole way from
# the outside driver, and over about 100 um it breaks the slew limit: the
# buffer moves to its pin. Nearer ones stay, because the fabric ports' budgets
# rest on where the placer put them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {round(2.0 * $dbu)}]
set moved {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match port_buffer_* [$inst getName]] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$distance < 80 * $dbu} continue
        set x [expr {min(max($px, [$die xMin] + $inset), [$die xMax] - $inset - [$box getDX])}]
        set y [expr {min(max($py, [$die yMin] + $inset), [$die yMax] - $inset - [$box getDY])}]
        if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
        $inst setLocation $x $y
        lappend moved $inst
    }
}
utl::info FLW 994 "[llength $moved] port buffers moved to their pins"

# Cells that stood before a repair keep their places, unless moved on
# purpose: only new and moved cells are placed again, and only their nets and
# the nets of resized cells are routed again.
proc legalize {standing} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

proc place_and_route {standing} {
    legalize $standing
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

proc standing {except} {
    set names {}
    foreach inst $except { dict set names [$inst getName] 1 }
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $names [$inst getName]]} { dict set kept [$inst getName] 1 }
    }
    return $kept
}

if {[llength $moved]} {
    set kept [standing $moved]
    global_route -start_incremental
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    # Moved buffers are legalized and held before any repair. The design
    # repair otherwise draws a buffer whose output net became long back to
    # its loads (core_rst_n went back 225 um), and the timing repair does
    # the same along late paths.
    legalize $kept
    foreach inst $moved { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement

    # The repair judges the new long nets by placement estimates, and routed
    # detours then added about 5% (a scan_in net of 154 um reached 0.333 ns
    # against 0.32 at sign-off), so it keeps 20% of each slew limit in hand.
    repair_design -slew_margin 20
    place_and_route $kept
    extract
    set setup [worst max]
    set hold [worst min]
    utl::info FLW 995 "port buffers at their pins: setup $setup, hold $hold"
    set misses 0
    foreach {corner slack} [concat $setup $hold] {
        if {$slack < 0} { incr misses }
    }
}

# slew misses of the routed wires, which the placement estimates did not see
# (a 0.355 ns edge against 0.32 at sign-off)
set slew_misses [sta::max_slew_violation_count]
utl::info FLW 996 "$slew_misses pins over their slew limit"

if {$misses || $slew_misses} {
    set kept [standing {}]
    global_route -start_incremental
    if {$slew_misses} {
        repair_design -slew_margin 10
    }
    repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    # Hold buffers are chosen for their delay. One of them, legalized 90 um
    # from its flip-flop, drove a 0.223 ns edge by this extraction and a
    # 0.335 ns edge at sign-off, so their nets keep a third of the limit in hand.
    repair_design -slew_margin 35
    place_and_route $kept
    extract
    utl::info FLW 991 "after the repair: setup [worst max], hold [worst min], [sta::max_slew_violation_count] pins over their slew limit"
} else {
    utl::info FLW 992 "nothing to repair"
}

# Fill and the supplies of every new cell
# The blockages that kept the placer out of the strip and the top row go
# first, so that fill joins the wells of the strip buffers to their taps. The
# channels, which have no taps, stay empty.
source [file join [file dirname [info script]] outline.tcl]
outline::setup $::env(SLICE_LEF)
set strip_top [expr {round($outline::strip * $dbu)}]
set top_row [expr {[$die yMax] - round($outline::row_height * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $strip_top || [$box yMin] >= $top_row} { odb::dbBlockage_destroy $blockage }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
utl::info FLW 993 "fill placed, [llength [[ord::get_db_block] getInsts]] instances"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
