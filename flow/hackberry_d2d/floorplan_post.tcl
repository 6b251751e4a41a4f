# the flow sources this inside a procedure, so its names live in a namespace of their own
namespace eval top_floorplan {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # scan flip-flops
    # Plain flops become their scan twins in place, with the same name and QN
    # polarity; the chains are stitched after placement. Flops with an
    # asynchronous set or reset have no twin and stay out of the chains.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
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
}
