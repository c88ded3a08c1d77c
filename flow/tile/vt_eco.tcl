# nma_tile threshold-voltage ECO on the routed database, on its extracted
# parasitics: no cell moves and no wire changes (scripts/vt_swap.tcl)

source [file dirname [info script]]/../../scripts/tile_corners.tcl
source [file dirname [info script]]/../../scripts/clock_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl
source [file dirname [info script]]/../../scripts/vt_swap.tcl

read_db $::env(TILE_DIR)/7_route.odb
source [file dirname [info script]]/../common/rc.tcl
set report_dir $::env(TILE_DIR)/reports

# The SDC follows the SPEF: the port budgets count from the registers'
# mean arrival, which must be read on the extracted clock wires.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/7_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
report_slacks routed

lassign [vt_repair $report_dir/vt_swaps.rpt] setup_swaps hold_swaps
puts "vt_eco: $setup_swaps cells faster for setup, $hold_swaps slower for hold"
vt_report vt_eco

write_db $::env(TILE_DIR)/$::env(STAGE).odb
# The wires are the route stage's, and so are the parasitics.
file copy -force $::env(TILE_DIR)/7_route.spef $::env(TILE_DIR)/$::env(STAGE).spef

report_clock_figures $report_dir/vt_eco_clocks.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/vt_eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/vt_eco_hold.rpt
report_design_area
