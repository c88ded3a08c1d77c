# nma_top fill, final checks, the final database, DEF and netlist, and timing on extracted parasitics

source [file dirname [info script]]/../../scripts/top_corners.tcl
source [file dirname [info script]]/../../scripts/htree_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

read_db $::env(TOP_IN)
set block [ord::get_db_block]
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir
set failures {}

# fill
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# names
# The tree's buffers drive nets of their own names, which Verilog and SPEF
# readers take amiss, so such nets take a suffix before anything is written.
source [file dirname [info script]]/rename_nets.tcl
puts "final: [rename_nets_apart_from_cells $block] nets renamed apart from cells of the same name"

# final checks
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] nets are not routed, such as [lrange $unrouted 0 4]"
}

set antenna_violations [check_antennas -report_file $report_dir/final_antennas.rpt]
if {$antenna_violations} {
  lappend failures "$antenna_violations antenna violations"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# keep-out
# No cell, wire, via or pin shape on M1 to M7 may lie in the monitor's box.
# The DEF is read back by KLayout for this, so it is written first.
set base $::env(TOP_FINAL)
write_def $base.def
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
if {[catch {exec $python [file dirname [info script]]/../../scripts/top_gds_merge.py --check-keepout \
      --def $base.def --tile-lef $::env(TILE_LEF) 2>@1} message]} {
  lappend failures "keep-out: $message"
} else {
  puts [lindex [split $message "\n"] end]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "final: FAIL $failure"
  }
  error "final: [llength $failures] checks failed"
}
puts "final: placement, routing, antennas, supplies and keep-out checked"

# outputs
write_db $base.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $base.v

# timing on extracted parasitics
# One SPEF is read into each corner, or FF keeps no parasitics. The SDC is
# read as sign-off reads it, with the test controls held.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
foreach corner {SS FF} {
  read_spef -corner $corner $base.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/scan_ports.tcl
report_slacks final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/final_hold_FF.rpt
report_checks -path_delay min -corner SS -group_path_count 10 -digits 1 > $report_dir/final_hold_SS.rpt
report_tns > $report_dir/final_tns.rpt
report_hold_buffers $report_dir/final_hold_buffers.rpt
report_top_clocks $report_dir/final_clocks.rpt
# The tap report's limits are the tree's own. From routing on, a miss is
# recorded in its report and the log, and only a failure to measure stops
# the stage.
if {[catch {report_htree $report_dir/final_htree.rpt} message]} {
  if {![string match "*checks failed" $message]} {
    error $message
  }
  puts "final: $message, see [file tail $report_dir/final_htree.rpt]"
}
report_design_area
