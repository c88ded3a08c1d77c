# nma_tile hold ECO on the routed database, after the threshold-voltage ECO

source [file dirname [info script]]/../../scripts/tile_corners.tcl
source [file dirname [info script]]/../../scripts/clock_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "8_vt"}]
read_db $::env(TILE_DIR)/$eco_source.odb
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TILE_DIR)/reports
set block [ord::get_db_block]

# The SDC follows the SPEF: the port budgets count from the registers'
# mean arrival, which must be read on the extracted clock wires.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/$eco_source.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
report_slacks routed

# places before the repair
source [file dirname [info script]]/../../scripts/eco_route.tcl
set before [eco_snapshot $block]

# routing layers and derating as in the route stage
source [file dirname [info script]]/route_layers.tcl

# The router keeps the guides of the route stage and routes again only the
# nets that change from here on.
global_route -start_incremental

# repair
# Only hold is repaired here. Setup and slew are the threshold-voltage ECO's
# and the global route's, since buffers for them change long nets that the
# router would then take again. The kit's hold buffers HB1xp67 to HB4xp67,
# which the platform's *xp* pattern bars, give the most delay a cell: HB4xp67
# about 45 ps at FF for 1.4 times a BUFx2's area.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
repair_timing -hold -hold_margin 3 -setup_margin 0 -max_buffer_percent 1

eco_legalize $block $before
global_connect

# Every net on a new, moved or resized cell loses its wires and is routed
# again. The rest of the routing stays.
set touched [eco_touched_nets $block $before]
puts "eco: [dict size $touched] nets to route again"
set touched_list [open $report_dir/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $touched_list $name
}
close $touched_list
write_def $::env(TILE_DIR)/$::env(STAGE)_before.def
eco_destroy_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set drc_report $report_dir/eco_drc.rpt
# The changed nets route in the first round. At most four rounds are run,
# because the route stage stops with markers left that more rounds lower by
# only a few percent each.
# The router can stop on a pin of an untouched net that the wires around it
# leave without an access point (DRT-1231). That net loses its wires too,
# and the route starts again, up to eight times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 2 \
    -droute_end_iter 4 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 8 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> pin_inst pin_name]} {
    error "eco: detailed route failed: $message"
  }
  set net [[[$block findInst $pin_inst] findITerm $pin_name] getNet]
  puts "eco: [$net getName] at $pin_inst/$pin_name loses its wires for another start"
  dict set touched [$net getName] $net
  eco_destroy_wires [dict create [$net getName] $net]
  set touched_list [open $report_dir/eco_touched_nets.txt a]
  puts $touched_list [$net getName]
  close $touched_list
}
puts "eco: [eco_marker_count $drc_report] DRC markers after detailed routing"

write_db $::env(TILE_DIR)/$::env(STAGE).odb
write_def $::env(TILE_DIR)/$::env(STAGE)_after.def

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TILE_DIR)/$::env(STAGE).spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/$::env(STAGE).spef
}
report_slacks eco
report_clock_figures $report_dir/eco_clocks.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/eco_hold.rpt
report_hold_buffers $report_dir/eco_hold_buffers.rpt
report_design_area
