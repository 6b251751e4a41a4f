# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(POST_PDN_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

# The strip's PHY wires run on M3 and M5 right under the slice pins, so the
# grid keeps no M5 straps or vias from M2 to M6 there but in the channels,
# where the strip's rails are fed. The M3 and M4 pads of the removed via
# stacks go with them, or they stand unconnected.
namespace eval strip_supply {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip_top [expr {round($outline::strip * $dbu)}]
    set channels {}
    for {set k 0} {$k < 3} {incr k} {
        set left [expr {round(([lindex [outline::slice_origin $k] 0] + $outline::slice_width) * $dbu)}]
        lappend channels [list $left [expr {$left + round($outline::channel * $dbu)}]]
    }

    proc in_channel {box} {
        variable channels
        foreach channel $channels {
            lassign $channel left right
            if {[$box xMin] >= $left && [$box xMax] <= $right} { return 1 }
        }
        return 0
    }

    set removed 0
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box yMin] >= $strip_top || [in_channel $box]} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set layer [[$via getBottomLayer] getName]
                    if {$layer ni {M2 M3 M4 M5}} continue
                } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5}} {
                    continue
                }
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    utl::info FLW 950 "$removed supply shapes taken out of the strip"
}
