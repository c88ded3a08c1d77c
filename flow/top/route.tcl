# nma_top detailed routing on M2 to M7 from the global route

source [file dirname [info script]]/../../scripts/top_corners.tcl

read_db $::env(TOP_IN)
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M6-M7

# detailed route
# At most 20 rounds (TOP_ROUTE_ROUNDS, for a shorter probe), with the
# markers written every second round. As in the tile, the router's own limit
# settles with violations left and cannot end within a session.
set rounds [expr {[info exists ::env(TOP_ROUTE_ROUNDS)] ? $::env(TOP_ROUTE_ROUNDS) : 20}]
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

write_db $::env(TOP_OUT)
