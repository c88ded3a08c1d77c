# Scan ports as the flow times them after stitching

# The scan ports carry nothing in functional use, and their 2 ns budget is
# the shift clock's. With scan_en freed by the flow, they would set func
# setup paths that cannot be met at 1.25 ns, so the flow times them for hold
# only. Sign-off times shift mode at 100 MHz.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to [get_ports scan_out]

# Hold margin on the scan inputs, for the flow's repair only
# Each chain's head flop is clocked later than the mean arrival that the
# ports' hold budgets count from, and routing takes the rest, so paths from
# inputs such as scan_in[1] and scan_in[4] can miss hold at FF after the
# tree's 10 ps margin. The flow repairs these paths against a least input
# delay 30 ps below the SDC's 15 ps; sign-off reads the SDC's.
set scan_hold_inputs {
  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
  ring_clk {scan_in[11]}
}
dict for {clock_name port_names} $scan_hold_inputs {
  set_input_delay {*}[at_mean_arrival $clock_name] -min -15 [get_ports $port_names]
}
