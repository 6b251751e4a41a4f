# hackberry_d2d, times in ps, capacitances in fF
# mode: func or shift at sign-off; flow leaves scan_en and test_mode free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name core_clk -period [expr {$shift ? 4000 : 709}] [get_ports core_clk]
foreach slice {0 1 2 3} {
    create_clock -name tx_clk$slice -period [expr {$shift ? 4000 : 1000}] [get_ports tx_clk$slice]
    create_clock -name rx_clk$slice -period [expr {$shift ? 4000 : 1000}] [get_ports rx_clk$slice]
}
set phy_clocks [get_clocks {tx_clk* rx_clk*}]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 30 $phy_clocks
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The retry-buffer SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# test mode
if {$mode eq "func"} {
    # functional mode: scan shift and the reset bypass of the reset synchronizers are off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$shift} {
    # shift mode: every flip-flop shifts, clock gates are open and resets come straight from the pins
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*]}]

source /opt/signoff/sdc.tcl

# PHY lanes, slice k on its quarter of each bus, against the clock at the pin
foreach slice {0 1 2 3} {
    set data "\[[expr {512 * $slice + 511}]:[expr {512 * $slice}]\]"
    set dbi "\[[expr {64 * $slice + 63}]:[expr {64 * $slice}]\]"
    set parity "\[[expr {16 * $slice + 15}]:[expr {16 * $slice}]\]"

    set rx_lanes [get_ports [list rx_lane_data$data rx_lane_dbi$dbi rx_lane_par$parity]]
    set_input_delay -clock rx_clk$slice -max 900 $rx_lanes
    set_input_delay -clock rx_clk$slice -min 550 $rx_lanes

    set tx_lanes [get_ports [list tx_lane_data$data tx_lane_dbi$dbi tx_lane_par$parity]]
    set_output_delay -clock tx_clk$slice -max 350 $tx_lanes
    set_output_delay -clock tx_clk$slice -min -30 $tx_lanes
}

# fabric, against the mean core_clk arrival at the registers
set core [at_mean_arrival core_clk]
set fabric_inputs [get_ports {fab_tx_valid fab_tx_data[*] fab_rx_ready}]
set_input_delay {*}$core -max 355 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set fabric_outputs [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*]}]
set_output_delay {*}$core -max 355 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# register port
# reg_ack and reg_rdata leave registers; read data is stable a cycle before the acknowledge
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core -max 355 $register_outputs
set_output_delay {*}$core -min 0 $register_outputs

set request [get_ports reg_req]
set request_sync [get_cells u_reg_port.u_request_sync.meta*]
# request: asynchronous, into its first synchronizer stage within one core period
set_max_delay -ignore_clock_latency 709 -from $request -to $request_sync
# request: the two-stage synchronizer resolves any hold relation
set_false_path -hold -from $request -to $request_sync

set access [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
# address, data and direction: stable two core cycles (1,418 ps) before the request rises
set_max_delay -ignore_clock_latency 1400 -from $access
# address, data and direction: held until the acknowledge, so no hold relation to core_clk
set_false_path -hold -from $access

# scan chains: slice k on 12k to 12k+3 (core_clk), 12k+4 and 12k+5 (tx_clk k), 12k+6 to 12k+11 (rx_clk k);
# the top's own chains on 48 to 63 (core_clk). The core_clk chains count from the
# mean arrival at the registers, like the fabric ports; the lane clocks have no
# register at the top.
proc scan_ports {reference first last} {
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$reference -max 300 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 30 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max 300 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}
foreach slice {0 1 2 3} {
    set base [expr {12 * $slice}]
    scan_ports $core $base [expr {$base + 3}]
    scan_ports [list -clock tx_clk$slice] [expr {$base + 4}] [expr {$base + 5}]
    scan_ports [list -clock rx_clk$slice] [expr {$base + 6}] [expr {$base + 11}]
}
scan_ports $core 48 63

if {$mode eq "func"} {
    # scan ports: chains shift only in shift mode, and outside it the ports
    # carry nothing, while their paths cross the die to the east edge
    set_false_path -from [get_ports {scan_in[*]}]
    # scan ports: no output of a chain is read outside shift mode
    set_false_path -to [get_ports {scan_out[*]}]
} elseif {$mode eq "flow"} {
    # scan ports: the flow times them over five cycles, about the shift clock's period
    set_multicycle_path -setup 5 -from [get_ports {scan_in[*]}]
    set_multicycle_path -hold 4 -from [get_ports {scan_in[*]}]
    set_multicycle_path -setup 5 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 4 -to [get_ports {scan_out[*]}]
}

# resets
# Resets assert asynchronously in every domain that they reach and must settle
# within the one period of the slowest clock that the minimum reset length allows.
# In shift mode the reset synchronizers are bypassed and that clock is the 4 ns
# test clock, which would allow 4 ns. The bound there is 1.4 ns, the longest
# that the constraints may set, since the pin-to-register path through the
# bypass crosses both levels.
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
# asynchronous reset pins: bounded at one tx_clk or rx_clk period, 1.4 ns in shift mode
set_max_delay -ignore_clock_latency [expr {$shift ? 1400 : 1000}] -from $resets
# asynchronous reset pins: no hold relation to any clock
set_false_path -hold -from $resets
