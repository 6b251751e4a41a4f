# holds a placed level to the floorplan and scan targets of the specification
# env: LEVEL (d2d_slice or hackberry_d2d), DEF, CONFIG (the level's config.mk),
# LEFS (technology first), SLICE_LEF (top only)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}

proc config_value {name} {
    set file [open $::env(CONFIG)]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*)\$" $text -> value]} {
        fail "$name is not set in $::env(CONFIG)"
        return ""
    }
    return [string trim $value]
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set level $::env(LEVEL)
puts "level $level, die [format %.2f $die_width] x [format %.2f $die_height] um"

# pin side and layer of every port
proc port_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}
proc port_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}
proc expected_side {name} {
    global level
    if {[regexp {^(tx|rx)_lane_} $name]} { return south }
    if {$level eq "d2d_slice"} {
        if {$name in {tx_clk rx_clk}} { return south }
        return north
    }
    if {[regexp {^fab_} $name] || $name eq "core_clk"} { return north }
    if {[regexp {^reg_} $name]} { return west }
    if {[regexp {^(scan_|test_mode)} $name]} { return east }
    if {[regexp {^(tx_clk|rx_clk)[0-3]$} $name]} { return south }
    return any
}

set wrong_side 0
set wrong_layer 0
set phy_ports 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers [port_layer $bterm]
        continue
    }
    set side [port_side $bterm]
    set expected [expected_side $name]
    if {$expected ne "any" && $side ne $expected} {
        if {$wrong_side < 5} { fail "port $name on the $side side, expected $expected" }
        incr wrong_side
    }
    if {[regexp {^(tx|rx)_lane_} $name]} {
        incr phy_ports
        if {[port_layer $bterm] ni {M3 M5}} {
            if {$wrong_layer < 5} { fail "PHY port $name on [port_layer $bterm], expected M3 or M5" }
            incr wrong_layer
        }
    }
}
if {$wrong_side == 0} { pass "every port on its side" } else { fail "$wrong_side ports on a wrong side" }
if {$wrong_layer == 0} { pass "$phy_ports PHY ports on M3 and M5" } else { fail "$wrong_layer PHY ports on other layers" }

set supply_top [expr {$level eq "d2d_slice" ? "M6" : "M9"}]
if {[llength $supply_layers] && [lsort -unique $supply_layers] eq $supply_top} {
    pass "supply pins on $supply_top"
} elseif {[llength $supply_layers] == 0 && $level ne "d2d_slice"} {
    pass "no supply pins at the top, fed from the bump sources"
} else {
    fail "supply pins on '[lsort -unique $supply_layers]', expected $supply_top"
}

# lane order along the PHY edge: lane by lane, west to east, transmit west of receive
proc port_x {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set lanes_per_slice 32
set slices [expr {$level eq "d2d_slice" ? 1 : 4}]
foreach direction {tx rx} {
    set previous -1
    set out_of_order 0
    for {set lane 0} {$lane < $slices * $lanes_per_slice} {incr lane} {
        set x [port_x "${direction}_lane_data\[[expr {16 * $lane}]\]"]
        if {$x eq ""} {
            fail "no port ${direction}_lane_data\[[expr {16 * $lane}]\]"
            break
        }
        if {$x <= $previous} { incr out_of_order }
        set previous $x
    }
    if {$out_of_order == 0} { pass "$direction lanes in lane order" } else { fail "$out_of_order $direction lanes out of order" }
}
for {set slice 0} {$slice < $slices} {incr slice} {
    set tx_east [port_x "tx_lane_data\[[expr {512 * $slice + 511}]\]"]
    set rx_west [port_x "rx_lane_data\[[expr {512 * $slice}]\]"]
    if {$tx_east ne "" && $rx_west ne "" && $tx_east < $rx_west} {
        pass "slice $slice: transmit lanes west of receive lanes"
    } else {
        fail "slice $slice: transmit lanes not west of receive lanes"
    }
}

# routing layers
set top_layer [config_value MAX_ROUTING_LAYER]
set allowed [expr {$level eq "d2d_slice" ? "M6" : "M7"}]
if {$top_layer eq $allowed} { pass "routing up to $top_layer" } else { fail "routing up to '$top_layer', expected $allowed" }

# placement, cells and scan
set cell_area 0.0
set flops 0
set scan_flops 0
set async_flops 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^SDF} $name]} { incr scan_flops; incr flops }
    if {[regexp {^DFF} $name]} { incr flops }
    if {[regexp {^ASYNC_DFF|^DFFASRHQN} $name]} { incr async_flops }
}
if {$unplaced == 0} { pass "every instance placed" } else { fail "$unplaced instances not placed" }
set plain [expr {$flops - $scan_flops - $async_flops}]
if {$flops > 0 && $plain == 0} {
    pass "$scan_flops scan flip-flops, $async_flops asynchronously reset flip-flops outside the chains"
} else {
    fail "$plain plain flip-flops left out of the scan swap ($scan_flops scan, $flops in all)"
}

if {$level eq "d2d_slice"} {
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    puts [format "     placed cell area %.0f um2 in a core of %.0f um2, %.1f%%" $cell_area $core_area $utilization]
    # The final layout must lie within 1.5 points of 72% (make measurements).
    # The clock trees and the repair after placement add about 4 points, so a
    # placed slice stands between 68% and the final upper bound.
    if {$utilization >= 68.0 && $utilization <= 73.5} {
        pass "slice utilization within 68% to 73.5% after placement (72% planned for the final layout)"
    } else {
        fail [format "slice utilization %.1f%%, outside 68%% to 73.5%% after placement" $utilization]
    }

    # launch and capture registers kept in their rows behind the pins
    foreach region_name {tx_launch rx_capture} {
        set region [$block findRegion $region_name]
        if {$region eq "NULL"} {
            fail "no placement region $region_name"
            continue
        }
        set outside 0
        set members 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                incr members
                set box [$inst getBBox]
                set inside 0
                foreach region_box [$region getBoundaries] {
                    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
                        [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
                        set inside 1
                    }
                }
                if {!$inside} { incr outside }
            }
        }
        if {$members >= 592 && $outside == 0} {
            pass "$members registers inside $region_name"
        } else {
            fail "$region_name holds $members registers, $outside outside it (592 expected)"
        }
    }
} else {
    # slices in lane order along the south edge, channels at most 10 um, over the port-buffer strip
    # slice k by its instance name: u_slice<k>, or a generate index
    set slice_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "d2d_slice"} continue
        set numbers [regexp -all -inline {\d+} [$inst getName]]
        if {[llength $numbers] == 0} {
            fail "slice [$inst getName] has no index in its name"
            continue
        }
        dict set slice_insts [lindex $numbers 0] $inst
    }
    if {[dict size $slice_insts] != 4} { fail "[dict size $slice_insts] slices, expected 4" }
    set previous_east ""
    for {set slice 0} {$slice < 4} {incr slice} {
        if {![dict exists $slice_insts $slice]} {
            fail "no instance of slice $slice"
            continue
        }
        set inst [dict get $slice_insts $slice]
        set box [$inst getBBox]
        set west [expr {[$box xMin] / double($dbu)}]
        set south [expr {[$box yMin] / double($dbu)}]
        if {$south < 1.5 || $south > 4.0} {
            fail [format "slice $slice at %.2f um from the south edge, expected the 2 um port-buffer strip" $south]
        } else {
            pass [format "slice $slice %.2f um above the south edge" $south]
        }
        if {$previous_east ne ""} {
            set channel [expr {$west - $previous_east}]
            if {$channel < 0 || $channel > 10.0} {
                fail [format "channel of %.2f um west of slice $slice" $channel]
            } else {
                pass [format "channel of %.2f um west of slice $slice" $channel]
            }
        }
        set previous_east [expr {[$box xMax] / double($dbu)}]
        set slice_box($slice) $box
    }

    # SRAM pairs above their slices
    set srams 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
        incr srams
        set name [$inst getName]
        set numbers [regexp -all -inline {\d+} $name]
        if {[llength $numbers] == 0} {
            fail "SRAM $name has no index in its name"
            continue
        }
        # a column index and a half, or a single index 2k+h
        set slice [expr {[llength $numbers] >= 2 ? [lindex $numbers 0] : [lindex $numbers 0] / 2}]
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![info exists slice_box($slice)]} continue
        set slice_limits $slice_box($slice)
        if {$centre < [$slice_limits xMin] || $centre > [$slice_limits xMax] || [$box yMin] < [$slice_limits yMax]} {
            fail "SRAM $name not above slice $slice"
        } else {
            pass "SRAM $name above slice $slice, [$inst getOrient]"
        }

        # pins face the column between the pair: west SRAM mirrored, east one as drawn
        set half [expr {[llength $numbers] >= 2 ? [lindex $numbers 1] : [lindex $numbers 0] % 2}]
        set wanted [expr {$half == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            fail "SRAM $name is [$inst getOrient], expected $wanted so that its pins face the column"
        }
    }
    if {$srams != 8} { fail "$srams SRAMs, expected 8" }

    # one buffer per PHY port in the strip below the slices
    set strip_top [[[dict get $slice_insts 0] getBBox] yMin]
    set unbuffered 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(tx|rx)_lane_} [$bterm getName]]} continue
        set net [$bterm getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$inst getBBox] yMax] <= $strip_top} { set buffered 1 }
        }
        if {!$buffered} { incr unbuffered }
    }
    if {$unbuffered == 0} { pass "every PHY port has its buffer in the strip" } else { fail "$unbuffered PHY ports without a buffer in the strip" }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL $level: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS $level"
