# Scan ports as the flow times them after stitching

# The scan ports carry nothing in functional use, and their 2 ns budget is
# the shift clock's. With scan_en freed by the flow, they would set func
# setup paths that cannot be met at 1.25 ns, so the flow times them for hold
# only. Sign-off times shift mode at 100 MHz.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to [get_ports scan_out]

# Hold margin on the scan inputs, for the flow's repair only
# Each chain's head flop is clocked later than the mean arrival that the
# ports' hold budgets count from, and routing took the rest: routed tile
# run 18 missed hold by 14.5 ps at FF from scan_in[1] and by 11.2 ps from
# scan_in[4], with 10 ps of margin at the tree's repair. The flow repairs
# these paths against a least input delay 30 ps below the SDC's 15 ps;
# sign-off reads the SDC's.
set scan_hold_inputs {
  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}
  ring_clk {scan_in[11]}
}
dict for {clock_name port_names} $scan_hold_inputs {
  set_input_delay {*}[at_mean_arrival $clock_name] -min -15 [get_ports $port_names]
}
