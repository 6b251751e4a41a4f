# routed layout of one level, its parasitics and its constraints in one mode
# environment: HANDOFF_LEFS, HANDOFF_LIBS, HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the project's constraints as sign-off reads them behind the tree
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# clock arrival at a pin, early and late, from the clock's rising edge
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]:\n$text"
    }
    return [list $early $late]
}
