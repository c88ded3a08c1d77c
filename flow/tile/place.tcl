# nma_tile placement with repair, timed at SS

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(TILE_DIR)/4_global_place.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir

# tie cells
# Synthesis leaves one tie cell a level for the whole tile (the macros' write
# masks alone take 768 highs), so each load gets its own.
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

# port buffers
# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs

# electrical repair
# A net to over 64 loads spreads over enough rows that the slew at its far
# pins rides on the wire's resistance, which the estimates read short: the
# 121-load net of tile run 24 met its slew at global route and read
# 406.7 ps at SS once extracted. Wider nets are split by the repair here,
# after the tree and at global route. The limit is the flow's own: the
# Liberty and the sign-off constraints set none.
set_max_fanout 64 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legalize
detailed_placement
estimate_parasitics -placement

# timing repair
# Synthesis maps logic to LVT only, so SLVT enters here, where a path needs it.
repair_timing -setup -setup_margin 0 -max_passes 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_design_area

# worst paths by unit
# Logic depth counts the cells on the path other than buffers, inverters and
# the launching flop. The path's pins come from the endpoint backwards.
set summary [open $report_dir/place_worst_paths.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path_end path] pins]
  set depth 0
  set start [get_full_name [lindex $pins end]]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output" || [$pin instance] eq "NULL"} continue
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      incr depth
    }
    set launch [get_full_name [$pin instance]]
  }
  if {$start in {core_clk ring_clk}} {
    set start $launch
    incr depth -1
  }
  puts $summary [format "%7.1f ps  depth %2d  %s -> %s" [expr {[$path_end slack] * 1e12}] $depth \
    $start [get_full_name [$path_end pin]]]
}
close $summary

# flavour counts
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $flavour
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "flavours: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# supplies of the cells added here
global_connect

write_db $::env(TILE_DIR)/$::env(STAGE).odb
