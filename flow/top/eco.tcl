# nma_top timing ECO on the routed database, on its extracted parasitics

source [file dirname [info script]]/../../scripts/top_corners.tcl
source [file dirname [info script]]/../../scripts/htree_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

read_db $::env(TOP_IN)
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]

# parasitics of the routed top (flow/top/rename_nets.tcl)
source [file dirname [info script]]/rename_nets.tcl
read_routed_parasitics $block $::env(TOP_ROUTE_SPEF) eco
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/scan_ports.tcl
report_slacks routed
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/eco_before_hold.rpt

# places before the repair
source [file dirname [info script]]/../../scripts/eco_route.tcl
set before [eco_snapshot $block]

# routing layers and derating as in the route stage
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-M7
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# The router keeps the guides of the route stage and routes again only the
# nets that change from here on.
global_route -start_incremental

# spine branches against the routed H-tree
source [file dirname [info script]]/clock_eco.tcl

# repair
# Nets that repair creates or changes are timed on estimates until they are
# routed, so the margins stay small. Hold repair may use the kit's hold
# buffers HB1xp67 to HB4xp67, as at the clock tree.
# Slew and load first, because the routed wires of long nets can exceed
# the slew limit where placement's estimate showed none.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -max_passes 5 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
repair_timing -hold -hold_margin 3 -max_buffer_percent 10

eco_legalize $block $before
global_connect

# Every net on a new, moved or resized cell loses its wires and is routed
# again, as do the clock ECO's nets. The rest of the routing stays.
set touched [eco_touched_nets $block $before]
foreach net $clock_eco_nets {
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets to route again"
eco_destroy_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set drc_report $report_dir/eco_drc.rpt
# The changed nets route in the first round. At most four rounds are run,
# because the route stage stops with markers left that more rounds lower by
# only a few percent each.
detailed_route -output_drc $drc_report -drc_report_iter_step 2 \
  -droute_end_iter 4 -verbose 1
puts "eco: [eco_marker_count $drc_report] DRC markers after detailed routing"

write_db $::env(TOP_OUT)
report_hold_buffers $report_dir/eco_hold_buffers.rpt
