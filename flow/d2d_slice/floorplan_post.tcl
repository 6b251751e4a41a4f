# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval slice_floorplan {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # scan flip-flops
    # Plain flops become their scan twins in place, with the same name and QN polarity.
    # Flops with an asynchronous set or reset have no twin and stay out of the chains.
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $scan_enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size vt]} continue
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    utl::info FLW 910 "$swapped flip-flops swapped for scan flip-flops"

    # Exceptions lose the cells that were made again, and write_sdc would pass them on
    # cut short: read the constraints again for the new cells.
    read_sdc $::env(SLICE_SDC_FILE)

    # launch and capture registers
    # Each PHY port is followed through buffers and inverters to its register.
    proc port_register {port_name} {
        variable block
        set bterm [$block findBTerm $port_name]
        set net [$bterm getNet]
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^S?DF} $master]} { return $inst }
                if {[regexp {^(BUF|INV)} $master]} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] in {POWER GROUND} || $output == [$other isOutputSignal]} continue
                        set next [$other getNet]
                    }
                }
            }
            set net $next
        }
        return "NULL"
    }

    # rows right behind the pins, INCLUSIVE so that repair buffers may join them
    proc pin_rows {name ports x_low x_high depth} {
        variable block
        variable dbu
        set core [$block getCoreArea]
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x_low * $dbu)}] [$core yMin] \
            [expr {round($x_high * $dbu)}] [expr {[$core yMin] + round($depth * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set count 0
        foreach port $ports {
            set inst [port_register [get_name $port]]
            if {$inst eq "NULL"} {
                utl::warn FLW 911 "no register found behind port [get_name $port]"
                continue
            }
            $group addInst $inst
            incr count
        }
        utl::info FLW 912 "$count registers kept in $name"
    }

    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] / double($dbu)}]
    set core_right [expr {[$core xMax] / double($dbu)}]
    set middle [expr {($core_left + $core_right) / 2}]
    pin_rows tx_launch [get_ports {tx_lane_data[*] tx_lane_dbi[*] tx_lane_par[*]}] $core_left $middle 8.1
    pin_rows rx_capture [get_ports {rx_lane_data[*] rx_lane_dbi[*] rx_lane_par[*]}] $middle $core_right 8.1
}
