# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval top_scan {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

    # the top's own chains; the slices' chains reach their ports through the netlist
    set first_chain 48
    set chain_count 16

    # clock port behind a clock pin, through buffers and clock gates
    proc clock_root {net} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
            set net $next
        }
        return ""
    }

    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    proc port_net {bterm} {
        variable block
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$bterm getName]]
            $bterm connect $net
        }
        return $net
    }

    # port buffer just inside the pin, fixed by the legalizer later
    proc port_buffer {name bterm} {
        variable block
        variable buffer_master
        variable dbu
        set inst [odb::dbInst_create $block $buffer_master $name]
        set box [$bterm getBBox]
        $inst setLocation [expr {[$box xMin] - 3 * $dbu}] [$box yMin]
        $inst setPlacementStatus PLACED
        return $inst
    }

    # the constant that stood on scan_out: ties and buffers left without loads
    proc dead_driver {iterm} {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { return "NULL" }
        set net [odb::dbNet_create [ord::get_db_block] dead_[$inst getName]]
        $iterm connect $net
        return $net
    }

    proc remove_dead {net} {
        while {$net ne "NULL"} {
            set loads 0
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads || [llength [$net getBTerms]]} return
            set next "NULL"
            if {$driver ne "NULL"} {
                if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
                set input [$driver findITerm A]
                if {$input ne "NULL"} { set next [$input getNet] }
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $net
            set net $next
        }
    }

    # scan flip-flops; every one must be on core_clk
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock ne "core_clk"} {
            utl::error FLW 970 "scan flip-flop [$inst getName] is clocked from '$clock'"
        }
        # Synchronizer stages keep their asynchronous clear and never take a scan twin.
        if {[regexp {_sync\.(meta|sync)} [$inst getName]]} {
            utl::error FLW 971 "synchronizer stage [$inst getName] is a scan flip-flop"
        }
        lappend flops [list {*}[centre $inst] $inst]
    }
    set count [llength $flops]
    if {$count < $chain_count} {
        utl::error FLW 972 "only $count scan flip-flops for $chain_count chains"
    }

    # Chains take horizontal strips of equal count, south to north. Each runs
    # west along the upper half of its strip and back east along the lower
    # half, so that both ends lie at the east edge beside the scan ports.
    set flops [lsort -integer -index 1 $flops]
    set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
    puts $report [format "%-6s %7s %10s  %s" chain length wire_um "first / last flip-flop"]

    for {set strip 0} {$strip < $chain_count} {incr strip} {
        set chain [expr {$first_chain + $strip}]
        set members [lrange $flops [expr {$strip * $count / $chain_count}] \
            [expr {($strip + 1) * $count / $chain_count - 1}]]
        set half [expr {[llength $members] / 2}]
        set lower [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set upper [lsort -integer -decreasing -index 0 [lrange $members $half end]]
        set order [concat $upper $lower]

        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set buffer [port_buffer scan_in_buffer_$chain $in_port]
        [$buffer findITerm A] connect [port_net $in_port]
        [port_net $in_port] setDoNotTouch 1
        set net [odb::dbNet_create $block scan_chain_${chain}_in]
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1

        set wire 0
        set previous {}
        foreach flop $order {
            lassign $flop x y inst
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $net
            set qn [$inst findITerm QN]
            set net [$qn getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_[$inst getName]]
                $qn connect $net
            }
            if {[llength $previous]} {
                set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
        }

        # The last flip-flop drives scan_out through its port buffer, which the
        # floorplan may already have put on the constant that synthesis left
        # there; the constant's tie and buffers go.
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set out_net [port_net $out_port]
        set buffer "NULL"
        foreach iterm [$out_net getITerms] {
            if {[string match port_buffer_* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "NULL"} {
            set buffer [port_buffer scan_out_buffer_$chain $out_port]
            set dead [$out_net getITerms]
            foreach iterm $dead { $iterm disconnect }
            [$buffer findITerm Y] connect $out_net
            set dead_nets {}
            foreach iterm $dead { lappend dead_nets [dead_driver $iterm] }
        } else {
            $buffer setDoNotTouch 0
            set dead_nets [list [[$buffer findITerm A] getNet]]
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        $buffer setDoNotTouch 1
        $out_net setDoNotTouch 1
        foreach dead_net $dead_nets { if {$dead_net ne "NULL"} { remove_dead $dead_net } }

        puts $report [format "%-6d %7d %10.1f  %s / %s" $chain [llength $order] \
            [expr {double($wire) / $dbu}] [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
    }
    close $report
    utl::info FLW 973 "$count scan flip-flops stitched into $chain_count chains"
}
