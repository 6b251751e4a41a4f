# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

namespace eval top_clocks {
    set block [ord::get_db_block]

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { return $iterm }
        }
        return "NULL"
    }

    # a leaf that no clock gate lies ahead of
    proc free_leaf {net} {
        for {set depth 0} {$depth < 32} {incr depth} {
            if {[llength [$net getBTerms]]} { return 1 }
            set out [driver $net]
            if {$out eq "NULL"} { return 0 }
            set master [[[$out getInst] getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
            set net [[[$out getInst] findITerm A] getNet]
            if {$net eq "NULL"} { return 0 }
        }
        return 0
    }

    # SRAM clock pins onto the leaf of the nearest register on an ungated branch
    set leaves {}
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $leaves $name]} {
            dict set leaves $name [free_leaf $net]
        }
        if {[dict get $leaves $name]} {
            lassign [$inst getLocation] x y
            lappend registers [list $x $y $net]
        }
    }
    set sram_buffers 0
    foreach {inst old_net} $::sram_clocks {
        set pin [$inst findITerm clk]
        set box [$pin getBBox]
        set px [$box xMin]
        set py [$box yMin]
        set best {}
        set best_distance 1e12
        foreach register $registers {
            lassign $register x y net
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        if {$best eq ""} {
            utl::error FLW 983 "no ungated register leaf for [$inst getName]"
        }
        # The SRAM clock pin loads 25 fF, and on a register leaf it slowed the
        # edge at every register there to 80 ps: each SRAM gets a buffer of
        # its own on the net that drives that leaf, beside its clock pin.
        set leaf_driver [driver $best]
        set leaf_buffer [$leaf_driver getInst]
        if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$sram_buffers]
            set sram_net [odb::dbNet_create $block sram_clock_$sram_buffers]
            $sram_net setSigType CLOCK
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect $sram_net
            $pin connect $sram_net
            set sram_box [$inst getBBox]
            set bx [expr {$px > ([$sram_box xMin] + [$sram_box xMax]) / 2 ?
                [$sram_box xMax] : [$sram_box xMin] - [[$buffer getMaster] getWidth]}]
            $buffer setLocation [expr {max($bx, 0)}] $py
            $buffer setPlacementStatus PLACED
            incr sram_buffers
        } else {
            $pin connect $best
        }
        utl::info FLW 981 [format "%s clocked beside %s, %.1f um away" [$inst getName] [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }

    # A clock gate whose few registers hang straight on its output has no tree
    # behind it, which the sign-off counts as an unbuilt tree: it gets a buffer.
    set lone 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
                -buffer_name gate_buffer -net_name gate_clock
            incr lone
        }
    }
    utl::info FLW 982 "$lone clock gates given a buffer"
}

# Scan neighbours and the fabric inputs need hold cells by the thousand, more
# than the repair's default share of a fifth of the cells.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
