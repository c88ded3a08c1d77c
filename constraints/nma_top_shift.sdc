# nma_top, scan shift mode (ps, fF); the tiles are timed by their Liberty

# clocks
# Both clocks shift at 100 MHz from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tester holds scan_en high for the whole shift, which selects every scan
# input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high throughout test, so the reset pins drive the resets directly.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: rank ports
set rank_inputs [get_ports rk* -filter "direction == input"]
set rank_outputs [get_ports rk* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $rank_inputs
set_input_delay {*}$core_outside -min 0 $rank_inputs
set_output_delay {*}$core_outside -max 500 $rank_outputs
set_output_delay {*}$core_outside -min 0 $rank_outputs

# core_clk: interrupt
set_output_delay {*}$core_outside -max 600 [get_ports irq]
set_output_delay {*}$core_outside -min 0 [get_ports irq]

# ring_clk: ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# test ports
# Ports 0 to 47 are the tiles' chains (tile t's chain c is port 12t + c), and
# each tile's last chain (11, 23, 35, 47) holds its ring_clk flops; ports 48
# to 58 are the spine's core_clk chains and port 59 its ring_clk chain. Each
# chain's ports are timed on its own clock, so that no scan path crosses
# between the clocks.
set ring_chains {11 23 35 47 59}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core_outside -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 2000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 2000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# asynchronous resets
# The tester moves the reset pins only while the clocks stand, so each pin is
# bounded by one shift period and needs no hold against either clock.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The ring reset pin is held the same way during shift.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Each reset pin's assertion also clears the handshake outputs at once,
# through its synchronizer's asynchronous clear (rank valid and ready and irq
# for core_rst_n, the ring's ready and valid for ring_rst_n). That edge comes
# from the board's reset sequence and not from a clock, so no clock times it.
set_false_path -from [get_ports core_rst_n] -to [get_ports {rk*_req_valid rk*_rsp_ready irq}]
set_false_path -from [get_ports ring_rst_n] -to [get_ports {ring_in_ready ring_out_valid}]

# crossings between ring_clk and core_clk
# Each synchronizer's first stage may go metastable by design (the pending
# bits and clear acknowledges into the ring master, the clear requests into
# the pending bits). The bound of one core_clk period keeps the crossing wire
# short, and hold across the asynchronous clocks means nothing.
set synchronizer_inputs [get_cells {u_ring_master.u_core_sync.stage1* u_irq.u_clear_sync.stage1*}]
set_max_delay 1250 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs
