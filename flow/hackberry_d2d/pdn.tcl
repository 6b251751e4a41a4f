source [file join [file dirname $::env(PDN_TCL)] outline.tcl]
outline::setup $::env(SLICE_LEF)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# band and strip: rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
    lassign [dict get $outline::straps $layer] width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M7 joins the band's M6 and the slices' M6 pins to M8; M8 and M9 carry the port's current
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches that the via spacing rules of V6 and V8 need
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins join the M7 straps above them
# The band's straps stop at the first row above the slices rather than at
# their edge, so that the wires into the slices' north pins have room to
# leave M5 there (flush, ten of them broke the spacing rules on M4).
set first_row [expr {ceil($outline::band_bottom / $outline::row_height - 1e-6) * $outline::row_height}]
define_pdn_grid -name slices -macro -cells d2d_slice -voltage_domains CORE \
    -halo [list 0 0 0 [format %.3f [expr {$first_row - $outline::band_bottom}]]]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins join the M5 straps above them
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {1.08 0}
add_pdn_connect -grid srams -layers {M4 M5}
