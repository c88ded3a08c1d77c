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
# the timer's clocks, so the clocks are deleted while it runs. Routed as
# clock nets, the tree makes the latest flop later and the spread wider.
set ::clock_tree_built 1
set ::tile_flow_dir [file dirname [info script]]
proc route_globally {congestion_report iterations} {
  if {[llength [all_clocks]]} {
    delete_clock -all
  }
  file delete $congestion_report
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

# repair on global-route parasitics
# Setup, hold and slew are repaired here, so that the routed tile needs only
# sizing and threshold-voltage changes. The margins (20 ps of setup, 10 ps
# of hold) cover what detailed routing takes from the global route's slack,
# and hold has 5 ps more, since a tile's hold reads worse in flat timing
# than alone. Only the nets that the repair changed are routed again.
# Deleting the clocks around the incremental route, as for the first route,
# crashes the session (signal 11), so the few clock nets that the legalizer
# touches are routed as clock nets on M4 and M5.
# Each route's congested gcells are counted in the log.
source [file dirname [info script]]/../../scripts/congestion_report.tcl
proc log_congestion {label report} {
  puts "route: $label global route leaves [congested_gcells $report] congested gcells"
}
log_congestion first $report_dir/route_congestion.rpt
source [file dirname [info script]]/../common/test_controls.tcl
global_route -start_incremental
# fanout limit as in place.tcl
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 20 -max_passes 10 -repair_tns 100

# Setup repair swaps loads to faster flavours and sizes, whose pins weigh
# more, so a wide net that met its slew before can miss it after. Slew and
# load are repaired once more, and hold last, since the slew repair's
# buffers shorten paths that the hold repair lengthened. Hold repair may
# use the kit's hold cells HB1xp67 to HB4xp67, as at the tree stage.
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
file delete $report_dir/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
log_congestion repair $report_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slacks global_rerouted

# second hold round
# Legalization and the new routes of the repaired nets take hold from paths
# that the repair left just inside its margin, such as the unpacker's scan
# links. The few that miss now get hold cells, around an incremental route
# of their nets. This route leaves any overflow that it cannot clear to the
# detailed route, since with overflow barred the router's rip-up rounds
# stop the repair (GRT-0232, routing congestion too high). The first
# repair's routes keep overflow barred, since allowing it there costs more
# hold at FF than the second round can repair.
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
detailed_placement
file delete $report_dir/route_congestion_hold.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_hold.rpt
log_congestion hold $report_dir/route_congestion_hold.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_slacks global_repaired
report_hold_buffers
report_design_area
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/route_global_repaired_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/route_global_repaired_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_repaired_electrical.rpt

write_db $::env(TILE_DIR)/$::env(STAGE).odb
