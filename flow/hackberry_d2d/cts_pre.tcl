# The tree builder would put the SRAMs on one tree with the slices, apart from
# the registers that they talk to: their clock pins come off before the tree
# and go onto its leaves afterwards.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set pin [$inst findITerm clk]
    lappend ::sram_clocks $inst [[$pin getNet] getName]
    $pin disconnect
}
utl::info FLW 980 "[expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the clock net"
