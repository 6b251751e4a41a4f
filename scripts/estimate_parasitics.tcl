# netlist and placement-based parasitics of a level that has no extracted SPEF yet
# env: LEVEL_LEFS (technology first), LEVEL_LIBS, LEVEL_DEF, LEVEL_SDC, LEVEL_RC,
# LEVEL_VERILOG and LEVEL_SPEF (written)

foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LEVEL_LIBS) {
    read_liberty $lib
}
read_def $::env(LEVEL_DEF)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)

source $::env(LEVEL_RC)
estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)

# power pins stay out, as in the routed levels' netlists
write_verilog $::env(LEVEL_VERILOG)
puts "estimated [file tail $::env(LEVEL_SPEF)] and [file tail $::env(LEVEL_VERILOG)] from [file tail $::env(LEVEL_DEF)]"
