# nma_tile, scan shift mode (ps, fF)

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

# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# The tester holds scan_en high for the whole shift, which selects every scan
# input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high throughout test (no load inside the tile yet).
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads. The spine drives the clock pins too, but the tile's
# timing views are written with TIMING_VIEW set and no driver on the clocks,
# since the view would otherwise count that driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: spine stations
# Each core port meets a station flop in the spine next to the tile, and the
# tile registers the port on its own side. Outside at SS: station clock to
# output about 60, wire of up to 30 um with one buffer about 80, and the
# station branch matched to the tile's insertion within about 30, so 170 of
# the 500 given. Inside: 1250 - 500 - 35 = 715 for one buffer and the wire to
# the port register. Hold: the station's clock to output at FF (about 25)
# less 10 of branch mismatch gives 15 in; its hold time plus the mismatch,
# less the wire, gives -15 out.
set core_inputs [get_ports {rd_credit wr_credit rsp_valid rsp_slot rsp_data wack_count}]
set core_outputs [get_ports {rd_req_* wr_req_* job_done}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 15 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -15 $core_outputs

# core_clk: reset
# The spine's last reset pipeline flop sits at the tile, and the reset fans
# out to every core flop inside, so the inside gets the larger share.
set_input_delay {*}$core_outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 15 [get_ports core_rst_n]

# ring_clk: neighbouring ring nodes
# Ring ports come from and go to the registers of the next node (another
# tile, or the ring master at the north end of the spine, up to about 150 um
# away). Half the period is given to the outside, as for the top's ring pins.
# tile_id is tied at the top and reaches the ring node only.
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data ring_out_ready tile_id}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 15 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min -15 $ring_outputs

# ring_clk: reset
set_input_delay {*}$ring_outside -max 1000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 15 [get_ports ring_rst_n]

# test ports
# The stitch puts the ring_clk flops on the last chain (11) and the core_clk
# flops on chains 0 to 10, so each chain's ports are timed on its own clock,
# as in functional mode. Given to both clocks, the core chains' inputs would
# be timed against ring_clk's much earlier mean arrival.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 15 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min -15 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 15 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min -15 [get_ports {scan_out[11]}]

# crossings between ring_clk and core_clk
# Each synchronizer's first stage may go metastable by design. The bound of
# one core_clk period keeps the crossing wire short, and hold across the
# asynchronous clocks means nothing.
set synchronizer_inputs [get_cells {*_sync.stage1*}]
set_max_delay 1250 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The job registers are copied on core_clk only after the start request has
# come through a synchronizer, and they do not change while the job runs, so
# the copy is bounded by one core_clk period and needs no hold.
set job_copies [get_cells {u_job_control.kind* u_job_control.rows* u_job_control.s0_* u_job_control.s1_* u_job_control.res_* u_job_control.pred_*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $job_copies
set_false_path -hold -from [get_clocks ring_clk] -to $job_copies

# The ring node copies the result counts once the synchronized core_busy has
# fallen, and they are held from then on, so the same bound applies.
set result_registers [get_cells {u_job_control.result_*}]
set_max_delay 1250 -ignore_clock_latency -from $result_registers -to [get_clocks ring_clk]
set_false_path -hold -from $result_registers -to [get_clocks ring_clk]
