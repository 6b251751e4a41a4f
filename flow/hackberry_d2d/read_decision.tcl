# the flow sources this inside a procedure, so its names live in a namespace of their own
source [file join [file dirname $::env(PRE_GLOBAL_PLACE_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

# The common read is decided halfway between the rxf pins of slice 0 and
# slice 3: the logic behind the registered rxf_read of every slice, and the
# registers that start it, are held in a region there, so that each leg of
# the loop runs at most half the band.
namespace eval read_decision {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "d2d_slice"} { lappend slices $inst }
    }
    set reads {}
    set pins {}
    foreach slice $slices {
        set iterm [$slice findITerm rxf_read]
        lappend reads [$iterm getNet]
        lappend pins [[$iterm getBBox] xMin]
    }
    set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]

    # Fan-in cone of the rxf_read nets, up to registers, macros and port
    # buffers. The register that drives a slice's rxf_read stays beside its
    # pin: the cone goes on behind it to the decision, which alone is held in
    # the middle. Port buffers stay beside their pins too (core_rst_n reaches
    # the cone through the reset bypass, and its buffer was held 225 um away).
    set cone {}
    set queue [lmap net $reads { list $net 0 }]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net behind
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed] || [string match port_buffer_* [$inst getName]]} continue
            if {[$master isSequential] && !$behind} {
                set data [$inst findITerm D]
                if {$data ne "NULL" && [$data getNet] ne "NULL"} { lappend queue [list [$data getNet] 1] }
                continue
            }
            lappend cone $inst
            if {[$master isSequential]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] $behind] }
            }
        }
    }

    set half_width [expr {round(12.0 * $dbu)}]
    set bottom [expr {round($outline::band_bottom * $dbu)}]
    set region [odb::dbRegion_create $block read_decision]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $half_width}] $bottom \
        [expr {$centre + $half_width}] [expr {$bottom + round(8.1 * $dbu)}]
    set group [odb::dbGroup_create $region read_decision]
    foreach inst [lsort -unique $cone] { $group addInst $inst }
    utl::info FLW 960 [format "%d cells of the common read held at x = %.1f um" \
        [llength [lsort -unique $cone]] [expr {$centre / double($dbu)}]]
}
