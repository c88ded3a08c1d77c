# nma_top placement with repair at SS

source [file dirname [info script]]/../common/openroad.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir

# station fences
# Timing-driven placement alone pulled part of a far tile's station (its
# read-request flops) up to 165 um south towards the crossbar, which moves the long
# haul onto the tile's own port budget. Each station is therefore fenced into
# a strip of the spine along its tile's core port band.
set station_depth [ord::microns_to_dbu $::env(TOP_STATION_DEPTH)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} {
    continue
  }
  regexp {^u_tile_(\w+)$} [$inst getName] -> corner
  set cells [get_cells -quiet u_station_${corner}.*]
  if {[llength $cells] == 0} {
    error "no station cells for [$inst getName]"
  }
  set band_bottom [[$block getDieArea] yMax]
  set band_top 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^(rsp_|rd_|wr_|wack_count)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  set tile_box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set left [$tile_box xMax]
    set right [expr {$left + $station_depth}]
  } else {
    set right [$tile_box xMin]
    set left [expr {$right - $station_depth}]
  }
  set region [odb::dbRegion_create $block station_$corner]
  odb::dbBox_create $region $left $band_bottom $right $band_top
  set group [odb::dbGroup_create $region station_$corner]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts [format "station_%s: %d cells in %.1f %.1f %.1f %.1f" $corner [llength $cells] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $band_bottom] \
    [ord::dbu_to_microns $right] [ord::dbu_to_microns $band_top]]
}

# first placement, then pins next to their cells
global_placement -skip_io -density 0.60
source [file dirname [info script]]/pins.tcl

# timing-driven placement
# The density target is well above the spine's average use, so the rank
# registers can gather at their pins. The routability mode is left off because
# it is slow here and cannot move the buses that the floorplan sends past the
# keep-out.
global_placement -timing_driven -density 0.60

# port buffers
# Sign-off wants a buffer between each switching port and the logic. The
# tile's place stage does the same.
buffer_ports -inputs -outputs

# repair
estimate_parasitics -placement
repair_design

# core reset drivers
# Each tile's core_rst_n comes from a branch flop of the core reset through
# the inverters and buffers that synthesis and the repair left, all of them
# the smallest size: on top run 14 an SDFHx1 under 8 loads (198.6 ps of
# slew) and an INVx1 under 4, so the two southern tiles read 330.3 and
# 322.5 ps against the 300 ps budget in flat timing, and their sign-off
# figures depend on whether the repair happens to buffer a branch. The top's
# constraints see only the tile view's setup at the pin, which these paths
# meet, so the flow's own repair leaves them. Each cell on the way back from
# the pin to the flop takes the size x4 of its own kind and flavour, and the
# flop (still a DFFHQN here) its largest, x3, which the scan swap keeps.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} continue
  set net [[$inst findITerm core_rst_n] getNet]
  for {set level 0} {$level < 8} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "place: no driver on [$net getName] towards [$inst getName]/core_rst_n"
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF|DFFHQN|SDFH)x[0-9a-z]+(_ASAP7_75t_(L|R|SL))$} $master_name -> kind suffix]} {
      error "place: [$driver getName] ($master_name) drives [$inst getName]/core_rst_n"
    }
    set size [expr {$kind eq "DFFHQN" ? 3 : 4}]
    set new_master [[ord::get_db] findMaster ${kind}x$size$suffix]
    if {$new_master eq "NULL"} {
      error "place: no ${kind}x$size$suffix in the libraries"
    }
    if {$master_name ne [$new_master getName]} {
      $driver swapMaster $new_master
      puts "place: [$driver getName] $master_name -> [$new_master getName] for [$inst getName]/core_rst_n"
    }
    if {$kind in {DFFHQN SDFH}} break
    set net [[$driver findITerm A] getNet]
  }
  if {$kind ni {DFFHQN SDFH}} {
    error "place: no flop within 8 cells of [$inst getName]/core_rst_n"
  }
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_OUT)

# reports
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_slack.rpt
report_tns >> $report_dir/place_slack.rpt
report_worst_slack -min >> $report_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report_dir/place_setup.rpt
utl::teeStringBegin
report_design_area
set area_report [open $report_dir/place_area.rpt w]
puts $area_report [utl::teeStringEnd]
close $area_report

# stations against their tiles
# Each station's cells are measured from the middle of its tile's core port
# band (Manhattan distance), where its tile registers the ports.
set out [open $report_dir/place_stations.rpt w]
puts $out [format "%-14s %6s %9s %9s %9s" station cells "mean um" "90% um" "max um"]
foreach tile [get_cells u_tile_*] {
  set tile_name [get_name $tile]
  set corner [string range $tile_name 7 end]
  set inst [$block findInst $tile_name]
  set pin_x 0
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^(rsp_|rd_|wr_|wack_count)} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set pin_x [expr {$pin_x + [$box xCenter]}]
      set pin_y [expr {$pin_y + [$box yCenter]}]
      incr pins
    }
  }
  if {$pins == 0} {
    continue
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set distances {}
  foreach cell [get_cells u_station_${corner}.*] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend distances [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  if {$count == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$distances] / $count}]
  puts $out [format "%-14s %6d %9.1f %9.1f %9.1f" u_station_$corner $count $mean \
    [lindex $distances [expr {int(0.9 * ($count - 1))}]] [lindex $distances end]]
}
close $out
