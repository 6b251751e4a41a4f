# parasitics of a routed level from its final DEF, with the kit's cut resistance
# environment: EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_RC (the platform's layer RC script),
#   EXTRACT_RULES, EXTRACT_SPEF

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no cut resistance. The platform's RC script gives it in
# kilohm per cut, and the database takes ohms.
set tech [ord::get_db_tech]
set cuts 0
set script [open $::env(EXTRACT_RC)]
foreach line [split [read $script] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohm]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "$::env(EXTRACT_RC) names $name, which the technology does not have" }
    $layer setResistance [expr {$kilohm * 1000.0}]
    puts [format "%s: %.2f ohm a cut" $name [$layer getResistance]]
    incr cuts
}
close $script
if {$cuts == 0} { error "no cut resistance in $::env(EXTRACT_RC)" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
