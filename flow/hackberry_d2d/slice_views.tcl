# views of the placed slice for one corner: abstract LEF and timing model
# environment: VIEW_TECH_LEF, VIEW_CELL_LEFS, VIEW_LIBS, VIEW_CORNER, VIEW_ODB, VIEW_SDC, VIEW_DIR

read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The constraints come without set_driving_cell, which the model would
# otherwise count into every arc from a clock port. They are read in the
# functional mode: with test_mode free, the reset bypass of every reset
# synchronizer would put the whole reset tree behind each reset pin.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the top's tree balances against the latency inside the block
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $::env(VIEW_DIR)/${name}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
