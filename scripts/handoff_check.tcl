# reads hand-off views back; any view that is missing or does not read ends the session with an error
# environment: CHECK_KIND (abstract or timing), CHECK_LEVEL, CHECK_LEFS, CHECK_LIBS, and
#   abstract: CHECK_LEF, CHECK_VIEWS (the level's Liberty views)
#   timing: CHECK_NETLIST, CHECK_SPEF, CHECK_SDC

proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
}

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
    need $lef
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    need $lib
    read_liberty $lib
}

if {$::env(CHECK_KIND) eq "abstract"} {
    # the abstract and every timing view name the same signal pins
    need $::env(CHECK_LEF)
    read_lef $::env(CHECK_LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "$::env(CHECK_LEF) has no macro $level"
    }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lappend lef_pins [$term getName]
    }
    set lef_pins [lsort $lef_pins]
    set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts [format "%s: LEF %.3f x %.3f um, %d signal pins" $level [expr {[$master getWidth] / double($micron)}] \
        [expr {[$master getHeight] / double($micron)}] [llength $lef_pins]]
    foreach view $::env(CHECK_VIEWS) {
        need $view
        read_liberty $view
        set library [file rootname [file tail $view]]
        set cell [lindex [get_lib_cells $library/$level] 0]
        if {$cell eq ""} {
            error "$view has no cell $level"
        }
        set lib_pins {}
        foreach port [get_lib_pins -of_objects $cell] {
            lappend lib_pins [get_name $port]
        }
        set lib_pins [lsort $lib_pins]
        if {$lib_pins ne $lef_pins} {
            set only_lib [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
            set only_lef [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
            error "$view and the LEF differ in pins: Liberty only [lrange $only_lib 0 9], LEF only [lrange $only_lef 0 9]"
        }
        puts "$level: [file tail $view] reads, [llength $lib_pins] pins as in the LEF"
    }
    exit 0
}

need $::env(CHECK_NETLIST)
read_verilog $::env(CHECK_NETLIST)
link_design $level
need $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)
need $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "$::env(CHECK_SDC) defines no clock"
}
report_checks -path_delay min_max -format end -group_path_count 1
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    if {$path eq ""} {
        error "no constrained $side path"
    }
    set $side [get_property $path slack]
}
puts [format "%s: %s reads with its netlist and parasitics, %d clocks, worst setup %.1f ps, hold %.1f ps" \
    $level [file tail $::env(CHECK_SDC)] $clocks $setup $hold]
