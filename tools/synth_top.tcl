# gatesyn tools/synth_top.tcl OUT_DIR
# environment: SYNTH_TOP, SYNTH_FILELIST, SYNTH_SDC, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_BLOCKS,
# SYNTH_DONT_USE, SYNTH_THREADS

set out [lindex $argv 0]
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# cells first, they set the units; then the views of the hardened slice and the SRAM
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers stay as written, so the layout and the rtl checks see the same flip-flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# sources from the file list and the lists it names, paths from the project root
proc file_list {path} {
    set sources {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {//.*$|#.*$} $line {}]]
        if {$line eq ""} continue
        if {[regexp {^-f\s+(\S+)$} $line -> nested]} {
            lappend sources {*}[file_list $nested]
            continue
        }
        lappend sources $line
    }
    close $handle
    return $sources
}
set sources {}
foreach source [file_list $::env(SYNTH_FILELIST)] {
    if {$source ni $sources} { lappend sources $source }
}

# The slices are hardened: their source only declares the ports, and their
# Liberty view gives the timing at the pins.
set rtl_args [list -top $top]
foreach block $::env(SYNTH_BLOCKS) { lappend rtl_args -blackbox $block }
read_rtl {*}$rtl_args {*}$sources

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, and the top
# builds no tree for the PHY clocks, so no tree depth is added at the ports.
set_clock_latency 0 [all_clocks]

# clock gates of the source stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

# reset bypasses stay as drawn, so the reset pin reaches no domain in functional mode
set bypasses [get_cells -hierarchical -quiet -filter {ref_name =~ AO22x1*}]
if {[llength $bypasses]} { set_dont_touch $bypasses }

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
foreach clock {core_clk tx_clk0 rx_clk0} {
    report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] > $out/paths_$clock.txt
}
