# nma_tile global routing on M2 to M5, timed at SS and FF

source [file dirname [info script]]/../../scripts/tile_corners.tcl
source [file dirname [info script]]/../../scripts/clock_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

read_db $::env(TILE_DIR)/6_cts.odb
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir

# layers and their derating
source [file dirname [info script]]/route_layers.tcl

# global route
# The tree's nets are routed as signals. The router takes its clock nets from
# the timer's clocks, so the clocks are deleted while it runs. As clock nets,
# on M4 and M5 or on M2 to M5, the latest flop came out 34 and 92 ps later
# than as signals (runs 6 and 7), with the spread growing by as much.
set ::clock_tree_built 1
set ::tile_flow_dir [file dirname [info script]]
proc route_globally {congestion_report iterations} {
  if {[llength [all_clocks]]} {
    delete_clock -all
  }
  global_route -congestion_iterations $iterations -congestion_report_file $congestion_report -verbose
  read_sdc $::env(SDC)
  source $::tile_flow_dir/../common/test_controls.tcl
  source $::tile_flow_dir/scan_ports.tcl
}
route_globally $report_dir/route_congestion.rpt 30

# The SDC is read again on global-route parasitics, since its port budgets
# count from the register nearest the mean clock arrival.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
estimate_parasitics -global_routing
report_slacks global
# Sign-off holds scan_en at 0 in functional mode, so the flow's own bound on
# it (one core_clk period to every scan enable) is left out here.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_slacks global_func
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/route_global_func_setup.rpt
source [file dirname [info script]]/../common/test_controls.tcl
report_clock_figures $report_dir/route_global_clocks.rpt

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/route_global_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/route_global_hold.rpt

# No repair at global route
# Each way of routing again after a repair failed on this tile: a fresh
# route with hold buffers ended in GRT-0232 (run 8), a fresh route allowed to
# overflow crashed the timer (run 9), and an incremental reroute after setup
# repair ran for over 50 minutes on one core (run 10). The first route needs
# 22 rounds to clear its overflow, and the reroutes seem to meet the same
# crowding. So the next stage routes in detail straight from the first
# global route, and the ECO stage repairs setup and hold on extracted parasitics
# and routes only the nets that it changed. Setup here read -124.9 ps in runs
# 8 to 10, and in run 9 twelve buffers and 29 resized cells were enough to
# repair it on these parasitics, so the floor is -150 ps. A larger miss is
# fixed at its cause first, since routing does not close it.
set setup_floor -150.0
set setup_slack [sta::worst_slack -corner SS -max]
if {$setup_slack < $setup_floor} {
  error "route: timing at global route is too far off to route ([report_slacks stopped])"
}

write_db $::env(TILE_DIR)/$::env(STAGE).odb
