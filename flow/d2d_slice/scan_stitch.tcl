# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval slice_scan {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # chains of each clock, numbered as the scan ports
    set chains {core_clk {0 1 2 3} tx_clk {4 5} rx_clk {6 7 8 9 10 11}}
    set stripe [expr {round(1.08 * $dbu)}]

    # clock port behind a clock pin, through buffers, inverters and clock gates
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
                if {[regexp {^ICG} $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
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

    # one half strip in stripes of two rows, each stripe walked the other way from the last
    proc walk {flops downward} {
        variable stripe
        set rows {}
        foreach flop $flops {
            lassign $flop x y inst
            dict lappend rows [expr {$y / $stripe}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$downward} { set keys [lreverse $keys] }
        set order {}
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$east} { set row [lreverse $row] }
            lappend order {*}$row
            set east [expr {!$east}]
        }
        return $order
    }

    proc connect {iterm net} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }

    proc net_of {iterm name} {
        variable block
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $iterm connect $net
        }
        return $net
    }

    # port buffer beside its pin
    proc port_buffer {name bterm} {
        variable block
        variable db
        variable dbu
        set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
        set box [$bterm getBBox]
        $inst setLocation [$box xMin] [expr {[$box yMin] - 2 * $dbu}]
        $inst setPlacementStatus PLACED
        return $inst
    }

    # flip-flops of each clock
    set domains {}
    set unscanned {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            set clock [clock_root [[$inst findITerm CLK] getNet]]
            if {![dict exists $chains $clock]} {
                utl::error FLW 920 "scan flip-flop [$inst getName] is clocked from '$clock', which has no chain"
            }
            # Synchronizer stages carry an asynchronous clear and never take a scan twin; one here is a fault.
            if {[string match *_sync.meta* [$inst getName]]} {
                utl::error FLW 921 "synchronizer stage [$inst getName] is a scan flip-flop"
            }
            dict lappend domains $clock [list {*}[centre $inst] $inst]
        } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
            lappend unscanned $inst
        }
    }

    set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
    puts $report [format "%-6s %-9s %7s %10s  %s" chain clock length wire_um "first / last flip-flop"]

    dict for {clock numbers} $chains {
        if {![dict exists $domains $clock]} {
            utl::error FLW 922 "no scan flip-flops on $clock"
        }
        set flops [lsort -integer -index 0 [dict get $domains $clock]]
        set count [llength $flops]
        set strips [llength $numbers]

        # Each chain takes a strip of equal count by x, down its west half and up its east half,
        # so that both of its ends lie near the scan ports on the north edge.
        for {set strip 0} {$strip < $strips} {incr strip} {
            set chain [lindex $numbers $strip]
            set first [expr {$strip * $count / $strips}]
            set last [expr {($strip + 1) * $count / $strips - 1}]
            set members [lrange $flops $first $last]
            set half [expr {[llength $members] / 2}]
            set order [concat [walk [lrange $members 0 [expr {$half - 1}]] 1] [walk [lrange $members $half end] 0]]

            # scan_in through its port buffer to the first flip-flop
            set in_port [$block findBTerm "scan_in\[$chain\]"]
            set in_net [$in_port getNet]
            if {$in_net eq "NULL"} {
                set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $in_port connect $in_net
            }
            set buffer [port_buffer scan_in_buffer_$chain $in_port]
            [$buffer findITerm A] connect $in_net
            set net [odb::dbNet_create $block scan_in_$chain]
            [$buffer findITerm Y] connect $net

            set wire 0
            set previous {}
            foreach flop $order {
                lassign $flop x y inst
                connect [$inst findITerm SI] $net
                set net [net_of [$inst findITerm QN] scan_[$inst getName]]
                if {[llength $previous]} {
                    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                }
                set previous [list $x $y]
            }

            # last flip-flop through a port buffer to scan_out, whose tie cell goes
            set out_port [$block findBTerm "scan_out\[$chain\]"]
            set out_net [$out_port getNet]
            if {$out_net eq "NULL"} {
                set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
                $out_port connect $out_net
            }
            foreach iterm [$out_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
            set buffer [port_buffer scan_out_buffer_$chain $out_port]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net

            puts $report [format "%-6d %-9s %7d %10.1f  %s / %s" $chain $clock [llength $order] \
                [expr {double($wire) / $dbu}] [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
            utl::info FLW 923 "scan chain $chain on $clock: [llength $order] flip-flops"
        }
    }

    # flip-flops outside the chains (asynchronous set or reset)
    puts $report "\nunscanned flip-flops: [llength $unscanned]"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unscanned] {
        puts $report [format "  %-60s %s" [$inst getName] [[$inst getMaster] getName]]
    }
    close $report
}
