# gatesyn tools/synth_slice.tcl OUT_DIR
# environment: SYNTH_TOP, SYNTH_FILELIST, SYNTH_SDC, SYNTH_LIBS, SYNTH_DONT_USE, SYNTH_THREADS

set out [lindex $argv 0]
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner first
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers stay as written, so the layout and the rtl checks see the same flip-flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources from the file list, paths from the project root
set sources {}
set includes {}
set handle [open $::env(SYNTH_FILELIST)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        foreach d [split [string trimright $dir +] +] { lappend includes $d }
        continue
    }
    lappend sources $line
}
close $handle

set rtl_args [list -top $top]
foreach dir $includes { lappend rtl_args -include $dir }
read_rtl {*}$rtl_args {*}$sources

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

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
foreach clock {core_clk tx_clk rx_clk} {
    report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] > $out/paths_$clock.txt
}
