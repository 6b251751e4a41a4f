# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval slice_pin_buffers {
    set block [ord::get_db_block]
    set bottom [[$block getCoreArea] yMin]

    # Global placement leaves the PHY port buffers above the launch and capture rows, and
    # every lane wire then runs up through the rows on M3 or M5. Each buffer is put on the
    # first row over its own pin and kept in its pin rows.
    set moved 0
    foreach {pattern name} {{^tx_lane_} tx_launch {^rx_lane_} rx_capture} {
        set group [$block findGroup $name]
        foreach bterm [$block getBTerms] {
            if {![regexp $pattern [$bterm getName]]} continue
            foreach iterm [[$bterm getNet] getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                set pin [$bterm getBBox]
                set width [[$inst getMaster] getWidth]
                $inst setLocation [expr {([$pin xMin] + [$pin xMax] - $width) / 2}] $bottom
                $inst setPlacementStatus PLACED
                if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
                incr moved
            }
        }
    }
    utl::info FLW 925 "$moved port buffers put over their pins"
}
