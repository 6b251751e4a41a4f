# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(MACRO_PLACEMENT_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

namespace eval top_macros {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    proc dbu {value} {
        variable dbu
        expr {round($value * $dbu)}
    }

    proc place {inst location orientation} {
        place_macro -macro_name [$inst getName] -location [lmap value $location { format %.3f $value }] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }

    # slices in lane order, slice 0 at the west
    # SRAM 2k+h of column k, by its one index or by column and half: h = 0 at
    # the west, mirrored so that its pins face the column
    set slices 0
    set srams 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
        if {$master eq "d2d_slice"} {
            place $inst [outline::slice_origin [lindex $numbers 0]] R0
            incr slices
        } elseif {$master eq "fakeram7_64x256"} {
            if {[llength $numbers] == 1} {
                set index [lindex $numbers 0]
            } else {
                lassign [lrange $numbers end-1 end] column half
                set index [expr {2 * $column + $half}]
            }
            set half [expr {$index % 2}]
            place $inst [outline::sram_origin $index] [expr {$half ? "R0" : "MY"}]
            incr srams
        }
    }
    if {$slices != 4 || $srams != 8} {
        utl::error FLW 930 "found $slices slices and $srams SRAMs, expected 4 and 8"
    }
}
