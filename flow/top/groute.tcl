# nma_top trial global route

source [file dirname [info script]]/../common/openroad.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/../common/rc.tcl

set block [ord::get_db_block]
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir

# layers
# Up to M7 for signals and clocks. The tiles' views block M1 to M5, so only
# M6 and M7 are open over them.
set_routing_layers -signal M2-$::env(TOP_MAX_LAYER) -clock M2-$::env(TOP_MAX_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_MAX_LAYER) 0.25

# A trial: ten rounds of rip-up show where the overflow sits, and each
# round takes about half a minute here.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $report_dir/groute_congestion.rpt
write_db $::env(TOP_OUT)
write_guides $::env(TOP_GUIDES)

# lanes beside the keep-out
# The keep-out is found as the hard placement blockage on the spine. Every
# net with a guide on a vertical layer that spans the keep-out's middle row
# within a lane counts once on that layer, against the lane's tracks there.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage in the database"
}
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$keepout xMin]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } elseif {[$box xMin] >= [$keepout xMax]} {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set lanes [dict create \
  west [list $spine_west [$keepout xMin]] \
  east [list [$keepout xMax] $spine_east]]
set cut_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]

# corner of each net
# A net counts for a corner when it reaches that tile, its station or its
# queues in the crossbar (tile_id 0 to 3 for SW, SE, NW, NE), directly or
# through the buffers that repair put on long wires.
set corner_of_net [dict create]
set corners {sw se nw ne}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_crossbar\.g_tile\\?\[(\d)\\?\]} $name -> tile_id]} {
    set corner [lindex $corners $tile_id]
  } elseif {![regexp {^u_(tile|station)_(sw|se|nw|ne)\y} $name -> kind corner]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set corner_of_net [$net getName] $corner
    }
  }
}
set spread 1
while {$spread} {
  set spread 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    set corner ""
    foreach name $nets {
      if {[dict exists $corner_of_net $name]} {
        set corner [dict get $corner_of_net $name]
      }
    }
    if {$corner eq ""} {
      continue
    }
    foreach name $nets {
      if {![dict exists $corner_of_net $name]} {
        dict set corner_of_net $name $corner
        set spread 1
      }
    }
  }
}

set tech [ord::get_db_tech]
set vertical_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 2 && [$layer getName] in [list M3 M5 M7] && [$layer getDirection] eq "VERTICAL"} {
    lappend vertical_layers [$layer getName]
  }
}

set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set counted {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $vertical_layers} {
      continue
    }
    set box [$guide getBox]
    if {[$box yMin] > $cut_y || [$box yMax] < $cut_y} {
      continue
    }
    dict for {lane span} $lanes {
      lassign $span from to
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle > $from && $middle < $to && "$lane $layer" ni $counted} {
        lappend counted "$lane $layer"
        set corner [expr {[dict exists $corner_of_net [$net getName]] ? [dict get $corner_of_net [$net getName]] : "other"}]
        dict incr crossing "$lane $layer"
        dict incr crossing "$lane $corner"
      }
    }
  }
}

# capacity: tracks of each layer across the lane, less the supply straps there
proc lane_tracks {layer_name from to cut_y} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks 0
  foreach x [$grid getGridX] {
    if {$x > $from && $x < $to} {
      incr tracks
    }
  }
  set blocked 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box yMin] > $cut_y || [$box yMax] < $cut_y || [$box xMax] <= $from || [$box xMin] >= $to} {
          continue
        }
        set width [expr {min([$box xMax], $to) - max([$box xMin], $from)}]
        incr blocked [expr {int(ceil(double($width) / [$layer getPitchX])) + 1}]
      }
    }
  }
  return [list $tracks $blocked]
}

set out [open $report_dir/groute_lanes.rpt w]
puts $out [format "cut at y = %.2f um, keep-out %.2f to %.2f um, spine %.2f to %.2f um" \
  [ord::dbu_to_microns $cut_y] [ord::dbu_to_microns [$keepout xMin]] [ord::dbu_to_microns [$keepout xMax]] \
  [ord::dbu_to_microns $spine_west] [ord::dbu_to_microns $spine_east]]
puts $out [format "%-6s %-6s %8s %8s %8s %8s" lane layer nets tracks straps use]
dict for {lane span} $lanes {
  lassign $span from to
  set total_nets 0
  set total_free 0
  foreach layer $vertical_layers {
    lassign [lane_tracks $layer $from $to $cut_y] tracks blocked
    set nets [expr {[dict exists $crossing "$lane $layer"] ? [dict get $crossing "$lane $layer"] : 0}]
    set free [expr {$tracks - $blocked}]
    incr total_nets $nets
    incr total_free $free
    puts $out [format "%-6s %-6s %8d %8d %8d %7.0f%%" $lane $layer $nets $tracks $blocked \
      [expr {100.0 * $nets / max($free, 1)}]]
  }
  puts $out [format "%-6s %-6s %8d %8s %8s %7.0f%%" $lane all $total_nets "" "" \
    [expr {100.0 * $total_nets / max($total_free, 1)}]]
  foreach corner {sw se nw ne other} {
    set nets [expr {[dict exists $crossing "$lane $corner"] ? [dict get $crossing "$lane $corner"] : 0}]
    puts $out [format "%-6s %-6s %8d" $lane $corner $nets]
  }
}
close $out
puts [read [open $report_dir/groute_lanes.rpt]]

# pictures
# Display controls set by gui::set_display_controls are ignored without a
# window, so each picture names its own options.
set image_dir $::env(TOP_IMAGES)
file mkdir $image_dir
set plain {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5} {
  lappend plain -display_option [list $control false]
}
save_image -resolution 0.24 {*}$plain $image_dir/top_placement.png

# Without a window the congestion map is filled only when it is first read,
# so it is dumped once before it is drawn. The picture shows the spine and
# the strip, since the tiles' blocked layers read as full.
gui::dump_heatmap Routing $report_dir/groute_heatmap.csv
set area [list [expr {[ord::dbu_to_microns $spine_west] - 10}] 0 \
  [expr {[ord::dbu_to_microns $spine_east] + 10}] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
save_image -resolution 0.4 -area $area {*}$plain -display_option {{Heat Maps/Routing Congestion} true} \
  $image_dir/top_congestion.png
