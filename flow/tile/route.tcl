# nma_tile detailed routing on M2 to M5 from the global route, timed at SS and FF

source [file dirname [info script]]/../../scripts/tile_corners.tcl
source [file dirname [info script]]/../../scripts/clock_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

read_db $::env(TILE_DIR)/7_groute.odb
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl

# layers
# M6 and up belong to the top, which crosses the tile there.
set_routing_layers -signal M2-M5 -clock M4-M5

# detailed route
# The violations fall steeply over the first few rounds and then by a fifth
# to a third a round: on tile run 31, 156, 128, 80 and 66 after rounds 10 to
# 13, each of the late rounds taking a few minutes. The router's own limit
# of 64 rounds would take too long, so the stage stops after
# TILE_ROUTE_ROUNDS rounds (20 unless told), or earlier with no violation
# left, and writes the markers every second round, so that where they sit
# can be read while it runs.
set rounds [expr {[info exists ::env(TILE_ROUTE_ROUNDS)] && $::env(TILE_ROUTE_ROUNDS) ne "" ? $::env(TILE_ROUTE_ROUNDS) : 20}]
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 2 \
  -droute_end_iter $rounds -verbose 1

# antennas
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7 today.
if {[check_antennas -report_file $report_dir/route_antennas.rpt]} {
  repair_antennas
  detailed_route -output_drc $drc_report \
    -droute_end_iter 64 -verbose 1
  check_antennas -report_file $report_dir/route_antennas.rpt
}

set markers 0
if {[file exists $drc_report]} {
  set input [open $drc_report]
  foreach line [split [read $input] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $input
}
puts "route: $markers DRC markers after detailed routing"

write_db $::env(TILE_DIR)/$::env(STAGE).odb

# timing on extracted parasitics
# Extraction drops the router's patches, so it runs after the database is
# written and serves the reports only.
# One SPEF is read into each corner, or FF keeps the placement estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TILE_DIR)/$::env(STAGE).spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(TILE_DIR)/$::env(STAGE).spef
}
# The port budgets count from the registers' mean arrival, now on the
# extracted clock wires.
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
report_slacks routed
report_clock_figures $report_dir/route_clocks.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/route_hold.rpt
report_hold_buffers $report_dir/route_hold_buffers.rpt
report_design_area
