# times in ps, capacitances in fF
# mode: func or shift at sign-off; the flow's own mode leaves scan_en and test_mode free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set shift [expr {$mode eq "shift"}]

# clocks
create_clock -name core_clk -period [expr {$shift ? 4000 : 709}] [get_ports core_clk]
create_clock -name tx_clk -period [expr {$shift ? 4000 : 1000}] [get_ports tx_clk]
create_clock -name rx_clk -period [expr {$shift ? 4000 : 1000}] [get_ports rx_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks {tx_clk rx_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk tx_clk rx_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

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

source /opt/signoff/sdc.tcl

# PHY lanes, against the clock at the pin; in shift mode against the mean arrival
set rx_reference [expr {$shift ? [at_mean_arrival rx_clk] : {-clock rx_clk}}]
set tx_reference [expr {$shift ? [at_mean_arrival tx_clk] : {-clock tx_clk}}]

# PHY receive lanes
set rx_lanes [get_ports {rx_lane_data[*] rx_lane_dbi[*] rx_lane_par[*]}]
set_input_delay {*}$rx_reference -max 900 $rx_lanes
set_input_delay {*}$rx_reference -min 550 $rx_lanes

# PHY transmit lanes
set tx_lanes [get_ports {tx_lane_data[*] tx_lane_dbi[*] tx_lane_par[*]}]
set_output_delay {*}$tx_reference -max 350 $tx_lanes
set_output_delay {*}$tx_reference -min -30 $tx_lanes

# core side, against the mean core_clk arrival at the slice's registers
set core [at_mean_arrival core_clk]
set txf_inputs [get_ports {txf_kind[*] txf_data[*]}]
set_input_delay {*}$core -max 400 $txf_inputs
set_input_delay {*}$core -min 30 $txf_inputs
set registered_inputs [get_ports {txf_write rxf_read}]
set_input_delay {*}$core -max 300 $registered_inputs
set_input_delay {*}$core -min 30 $registered_inputs
set control_inputs [get_ports {ctl_rx_train ctl_rx_offset[*]}]
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min 30 $control_inputs
set core_outputs [get_ports {txf_ready txf_room rxf_valid rxf_more rxf_data[*] rxf_flags[*] sts_*}]
set_output_delay {*}$core -max 560 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan chains: 0 to 3 on core_clk, 4 and 5 on tx_clk, 6 to 11 on rx_clk, against the mean arrival of each
foreach {clock first last} {core_clk 0 3 tx_clk 4 5 rx_clk 6 11} {
    set reference [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay {*}$reference -max 300 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -min 30 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$reference -max 300 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# resets
# The reset pins assert asynchronously wherever they reach. The minimum reset
# length allows one period of the slowest clock for that to settle, 4 ns in
# shift mode, where the reset synchronizers are bypassed. The bound there is
# 1.4 ns, the longest that the constraints may set.
set resets [get_ports {core_rst_n tx_rst_n rx_rst_n}]
# asynchronous reset: settles within one tx_clk or rx_clk period, 1.4 ns in shift mode
set_max_delay -ignore_clock_latency [expr {$shift ? 1400 : 1000}] -from $resets
# asynchronous reset: no hold relation to any clock
set_false_path -hold -from $resets

# Gray pointers and handshake toggles, each into its first synchronizer stage
set synchronizers {
    u_tx_fifo.write_gray*            u_tx_fifo.u_write_sync.meta*
    u_tx_fifo.read_gray*             u_tx_fifo.u_read_sync.meta*
    u_elastic_buffer.write_gray*     u_elastic_buffer.u_write_sync.meta*
    u_control.request*               u_control.u_request_sync.meta*
    u_control.acknowledge*           u_control.u_acknowledge_sync.meta*
    u_rx_status.request*             u_rx_status.u_request_sync.meta*
    u_rx_status.acknowledge*         u_rx_status.u_acknowledge_sync.meta*
    u_tx_status.request*             u_tx_status.u_request_sync.meta*
    u_tx_status.acknowledge*         u_tx_status.u_acknowledge_sync.meta*
}
foreach {source stage} $synchronizers {
    # synchronizer input: within 500 ps, so that one pointer change reaches the first stage as one step
    set_max_delay -ignore_clock_latency 500 -from [get_cells $source] -to [get_cells $stage]
    # synchronizer input: the two-stage synchronizer resolves any hold relation
    set_false_path -hold -from [get_cells $source] -to [get_cells $stage]
}

# TX FIFO entries into the T1 register
set fifo_entries [get_cells {u_tx_fifo.g_entry*group_data* u_tx_fifo.g_entry*kind*}]
set fifo_read [get_cells {u_tx_fifo.read_data* u_tx_fifo.read_kind*}]
# held data: read only after its write pointer has passed the synchronizer, one tx_clk period bounds it
set_max_delay -ignore_clock_latency 1000 -from $fifo_entries -to $fifo_read
# held data: the entry stays still for two tx_clk periods around the read
set_false_path -hold -from $fifo_entries -to $fifo_read

# elastic buffer entries into the holding buffer
set elastic_entries [get_cells {u_elastic_buffer.g_entry*group_data* u_elastic_buffer.g_entry*flags*}]
set holding [get_cells {u_holding_buffer.*[*}]
# held data: copied within a core cycle of its pointer and rewritten 4.0 ns after it was written
set_max_delay -ignore_clock_latency 700 -from $elastic_entries -to $holding
# held data: the entry stays still around the copy
set_false_path -hold -from $elastic_entries -to $holding

# handshake values, one target period
foreach {handshake period} {u_control 1000 u_rx_status 709 u_tx_status 709} {
    set held [get_cells $handshake.held*]
    set taken [get_cells $handshake.target_value*]
    # held value: taken after its request has passed the synchronizer
    set_max_delay -ignore_clock_latency $period -from $held -to $taken
    # held value: the request toggle keeps it still around the target's edge
    set_false_path -hold -from $held -to $taken
}
