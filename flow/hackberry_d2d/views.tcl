# hand-off views of the routed top for one corner: timing model, and the abstract LEF with the slow one
# environment: VIEW_LEFS, VIEW_LIBS, VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_NAME, VIEW_DIR

# one corner's libraries only: with several loaded, every view takes the slow clock to output
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The constraints come without set_driving_cell, which the model would count into
# every arc from a clock port. They are read in the functional mode, as the slice's are.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_NAME) $::env(VIEW_DIR)/${name}_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
