# one corner's libraries only: with several loaded, every view takes the slow clock to output
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints come without set_driving_cell, which the model would count into
# every arc from a clock port. They are read in the functional mode: with test_mode
# free, the reset bypass would put each reset synchronizer's domain behind its pin.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the final layout's parasitics: without them the model sees no wire inside
# the slice, and its input checks came out up to 150 ps short of flat timing
read_spef $::env(RESULTS_DIR)/6_final.spef

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_NAME) $::env(VIEW_DIR)/${name}_$::env(VIEW_NAME).lib
if {$::env(VIEW_NAME) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
