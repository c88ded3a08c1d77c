# nma_top threshold-voltage ECO on the routed database, on its extracted
# parasitics: no cell moves and no wire changes (scripts/vt_swap.tcl)

source [file dirname [info script]]/../../scripts/top_corners.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl
source [file dirname [info script]]/../../scripts/vt_swap.tcl

read_db $::env(TOP_IN)
source [file dirname [info script]]/../common/rc.tcl
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]

# parasitics of the routed top (flow/top/rename_nets.tcl)
source [file dirname [info script]]/rename_nets.tcl
read_routed_parasitics $block $::env(TOP_ROUTE_SPEF) vt_eco
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/scan_ports.tcl
report_slacks routed

lassign [vt_repair $report_dir/vt_swaps.rpt] setup_swaps hold_swaps
puts "vt_eco: $setup_swaps cells faster for setup, $hold_swaps slower for hold"
vt_report vt_eco

write_db $::env(TOP_OUT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/vt_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/vt_eco_hold.rpt
