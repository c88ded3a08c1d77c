# nma_top clock trees: the scripted H-trees, the spine's trees below their taps, and repair at SS and FF

source [file dirname [info script]]/../../scripts/top_corners.tcl
source [file dirname [info script]]/../../scripts/htree_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

read_db $::env(TOP_IN)
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/scan_ports.tcl
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TOP_REPORTS)
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}
proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# floorplan
# The keep-out is the hard placement blockage on the spine, and the spine
# runs between the tiles' spine-facing edges.
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set keepout [$blockage getBBox]
  }
}
if {$keepout eq ""} {
  error "cts: no keep-out blockage in the database"
}
set tiles [dict create]
set spine_west 0
set spine_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} continue
  regexp {^u_tile_(\w+)$} [$inst getName] -> corner
  dict set tiles $corner $inst
  set box [$inst getBBox]
  if {[$box xMax] <= [$keepout xMin]} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
if {[dict size $tiles] != 4} {
  error "cts: expected four tiles, found [dict size $tiles]"
}

# Tree cells are placed FIRM on the nearest free sites. Only the tree's own
# cells and the fixed cells (taps, tiles) count as taken, since the placer
# moves the rest aside afterwards.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getName] ne "nma_tile"} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set site_width 54
set row_height 270

proc overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

proc place_tree_cell {inst x y} {
  global rows taken site_width
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach 20000
  set near {}
  foreach box $taken {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x - $reach && $bx1 < $x + $reach && $by2 > $y - $reach && $by1 < $y + $reach} {
      lappend near $box
    }
  }
  set best ""
  set best_cost 1e18
  foreach row $rows {
    lassign $row row_x1 row_y row_x2 orient
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy > 4000 || $dy >= $best_cost} continue
    for {set step 0} {$step < 200} {incr step} {
      if {$dy + ($step - 1) * $site_width > $best_cost} break
      foreach sign {1 -1} {
        set left [expr {$row_x1 + (round(($x - $width / 2.0 - $row_x1) / $site_width) + $sign * $step) * $site_width}]
        if {$left < $row_x1 || $left + $width > $row_x2} continue
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {$cost >= $best_cost} continue
        if {![overlaps $near $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]} {
          set best [list $left $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no free site for [$inst getName] near [um $x] [um $y]"
  }
  lassign $best left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
}

# A buffer of the tree at (x, y) in dbu, driving a new clock net of its own name.
proc tree_buffer {name master x y input_net} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cts: cannot create $name"
  }
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_tree_cell $inst $x $y
  return $net
}

# clock pin of each tile
proc tile_pin_center {inst clock} {
  set box [[$inst findITerm $clock] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# H
# From the center of the four clock pins a bar runs along the channel to
# an arm buffer at each side of the spine. Each arm runs north and south
# beside the tiles' edges to a tap buffer at each tile's pin, which drives
# that pin alone. The arm buffers stand arm_inset inside the spine, and the
# ring_clk H sits a little further in, so the two never share a site.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set tree_nets {}
set tile_tap_nets {}

proc build_h {clock center_x center_y arm_inset input_net} {
  global tiles spine_west spine_east trunk_buffer tap_buffer tree_nets tile_tap_nets
  set center_net [tree_buffer htree_${clock}_center $trunk_buffer $center_x $center_y $input_net]
  lappend tree_nets $center_net
  set arm_nets [dict create \
    west [tree_buffer htree_${clock}_west $trunk_buffer [expr {$spine_west + $arm_inset}] $center_y $center_net] \
    east [tree_buffer htree_${clock}_east $trunk_buffer [expr {$spine_east - $arm_inset}] $center_y $center_net]]
  lappend tree_nets {*}[dict values $arm_nets]
  dict for {corner inst} $tiles {
    lassign [tile_pin_center $inst $clock] pin_x pin_y
    set side [expr {$pin_x < $center_x ? "west" : "east"}]
    set tap_x [expr {$side eq "west" ? $pin_x + 1500 : $pin_x - 1500}]
    set tap_net [tree_buffer htree_${clock}_tile_$corner $tap_buffer $tap_x $pin_y [dict get $arm_nets $side]]
    [$inst findITerm $clock] disconnect
    [$inst findITerm $clock] connect $tap_net
    dict set tile_tap_nets $clock $corner $tap_net
  }
  return [list $center_net $arm_nets]
}

# Every load of a clock net other than the tiles, by instance.
proc spine_sinks {clock_net} {
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "nma_tile"} continue
    lappend sinks $iterm
  }
  return $sinks
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# core_clk
# The trunk climbs the spine's center line from the south pin to a buffer
# in the west lane below the keep-out, which drives past the keep-out to the
# center. Each buffer stage costs about 30 ps at SS, so the trunk has two.
set core_net [[$block findBTerm core_clk] getNet]
set core_sinks [spine_sinks $core_net]
foreach iterm $core_sinks {
  $iterm disconnect
}
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_center {0 0}
set core_pins {}
dict for {corner inst} $tiles {
  lappend core_pins [tile_pin_center $inst core_clk]
}
set center_x [expr {round(([lindex $core_pins 0 0] + [lindex $core_pins 1 0] + [lindex $core_pins 2 0] + [lindex $core_pins 3 0]) / 4.0)}]
set center_y [expr {round(([lindex $core_pins 0 1] + [lindex $core_pins 1 1] + [lindex $core_pins 2 1] + [lindex $core_pins 3 1]) / 4.0)}]
set lane_x [expr {($spine_west + [$keepout xMin]) / 2}]
set clearance [dbu 6]
set core_trunk [list \
  [list $pin_x [dbu 3]] \
  [list $lane_x [expr {[$keepout yMin] - $clearance}]]]
set net $core_net
set index 0
dict set trunk_nets core_clk {}
foreach point $core_trunk {
  set net [tree_buffer htree_core_clk_$index $trunk_buffer {*}$point $net]
  lappend tree_nets $net
  dict lappend trunk_nets core_clk $net
  incr index
}
lassign [build_h core_clk $center_x $center_y [dbu 2] $net] core_bar core_arms

# The spine's branches are fed by a buffer of their own beside the center
# buffer, so that the bar drives the arms and so the tile taps alone. With
# the spine south, its gates and the interrupt branch on the bar, its load
# went from 28.0 to 58.1 fF and the tile pins 9.4 ps later at SS.
set spine_source [tree_buffer csrc_core_clk_spine $trunk_buffer $center_x \
  [expr {$center_y - [dbu 2]}] [lindex [dict get $trunk_nets core_clk] end]]

# ring_clk
# The ring pin is on the north edge, so its trunk runs south to the H in
# two steps and needs no jog.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks [spine_sinks $ring_net]
foreach iterm $ring_sinks {
  $iterm disconnect
}
set pin_box [[$block findBTerm ring_clk] getBBox]
set ring_pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set ring_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set ring_center_y [expr {$center_y + [dbu 1.08]}]
set ring_trunk [list \
  [list $ring_pin_x [expr {$ring_pin_y - [dbu 3]}]] \
  [list [expr {($ring_pin_x + $center_x) / 2}] [expr {($ring_pin_y + $ring_center_y) / 2}]]]
set net $ring_net
set index 0
dict set trunk_nets ring_clk {}
foreach point $ring_trunk {
  set net [tree_buffer htree_ring_clk_$index $trunk_buffer {*}$point $net]
  lappend tree_nets $net
  dict lappend trunk_nets ring_clk $net
  incr index
}
lassign [build_h ring_clk [expr {$center_x + [dbu 3]}] $ring_center_y [dbu 5] $net] ring_bar ring_arms

# spine branches
# Each branch has a tap buffer at the middle of its loads, fed from one of
# a list of tree nets, latest first. Padding buffers between the source and
# the tap bring its registers to the tiles' pin arrival plus the tiles'
# latency at their port registers. Stations hang on the arms, the rest of
# core_clk on the spine's own source beside the center buffer, and
# ring_clk's spine loads on its trunk. The later the source, the fewer pads:
# delay cells grow more from FF to SS than the tile's wire-heavy path, and
# the south branch, fed from the trunk's first net with 8 pads, came
# 61.2 ps later at SS than at FF against its target, where the north one,
# fed from the bar, came 20.7 ps (top run 7's tree stage).
set branches [dict create]
proc add_branch {name clock iterms sources} {
  global branches tap_buffer
  if {![llength $iterms]} {
    return
  }
  lassign [centroid $iterms] x y
  set tap_net [tree_buffer ctap_$name $tap_buffer $x $y [lindex $sources 0]]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  dict set branches $name [dict create clock $clock sources $sources source 0 tap_net $tap_net \
    pads {} x $x y $y iterms $iterms]
}

# The clock gates of each group get a branch of their own, since the tree
# builder does not balance gated registers against the others and the gate
# and its own tree come to about 100 ps at SS.
proc dict_or_empty {dictionary key} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : {}}]
}
# The core reset's branch flop for each tile joins that tile's station
# branch, whose registers beside the tile are balanced to the tile's port
# registers. On a spine branch, its padding came out 67 ps later at SS than
# the stations' (top run 7), and the tile's core_rst_n budget of 300 ps
# read up to 434.6 ps in flat timing. The flop is found from the tile's
# core_rst_n pin, back through buffers and inverters.
proc reset_branch_flop {tile_inst} {
  set net [[$tile_inst findITerm core_rst_n] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^u_core_reset\.rst_n} [$driver getName]]} {
      return [$driver getName]
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "cts: no core reset branch flop found behind [$tile_inst getName]/core_rst_n"
}
set reset_station [dict create]
dict for {corner inst} $tiles {
  dict set reset_station [reset_branch_flop $inst] $corner
}
set groups [dict create]
set keepout_middle [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[regexp {^u_station_(\w+)\.} [$inst getName] -> corner]} {
    set group station_$corner
  } elseif {[dict exists $reset_station [$inst getName]]} {
    set group station_[dict get $reset_station [$inst getName]]
  } elseif {[string match u_irq.* [$inst getName]]} {
    set group irq
  } elseif {[lindex [$inst getLocation] 1] < $keepout_middle} {
    set group spine_south
  } else {
    set group spine_north
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    append group _gates
  }
  dict lappend groups $group $iterm
}
set core_trunk_nets [dict get $trunk_nets core_clk]
foreach corner {sw se nw ne} {
  set side [expr {[string index $corner 1] eq "w" ? "west" : "east"}]
  foreach kind {"" _gates} {
    add_branch core_clk_station_$corner$kind core_clk [dict_or_empty $groups station_$corner$kind] \
      [list [dict get $core_arms $side] $core_bar [lindex $core_trunk_nets end]]
  }
}
# The interrupt unit's registers sit at the spine's north end, far from
# the rest of the north branch, where the tree builder hung them two
# levels higher than the others: irq_q, a port register, came 68.7 ps
# before the port registers' mean at SS (top run 7), over the 62.5 ps port
# skew. They get a branch of their own, balanced like the others.
foreach kind {"" _gates} {
  add_branch core_clk_irq$kind core_clk [dict_or_empty $groups irq$kind] \
    [list $spine_source [lindex $core_trunk_nets end]]
}
foreach kind {"" _gates} {
  add_branch core_clk_spine_south$kind core_clk [dict_or_empty $groups spine_south$kind] \
    [list $spine_source [lindex $core_trunk_nets end] [lindex $core_trunk_nets 0]]
  add_branch core_clk_spine_north$kind core_clk [dict_or_empty $groups spine_north$kind] \
    [list $spine_source [lindex $core_trunk_nets end]]
}
# The ring's registers sit by the ring pin in the north, but the ring
# reset's branch flops for the south tiles sit by those tiles' ring pins,
# about 140 um away. On one branch, the tree builder hung them on leaf nets
# from the north (122 um on top run 7), whose slew failed the 60 ps clock
# limit at 12 pins. Registers south of the keep-out get a branch of their
# own. Its tap hung on the trunk's last net at first (top run 8), whose
# wire then ran about 140 um south from the trunk's middle: the tiles'
# ring pins came 35 ps later at SS (256 ps against 221 ps at the tree
# stage), the north branch's padding followed them, and flat timing read
# hold at -21.3 ps at SS from ring_in_data into the ring master. The south
# branch is now fed by a source buffer of its own beside the ring H's
# center, as the spine's core_clk branches are, so the trunk sees one
# more input near its end and no long wire.
set ring_trunk_nets [dict get $trunk_nets ring_clk]
set ring_groups [dict create north {} south {}]
foreach iterm $ring_sinks {
  set side [expr {[lindex [[$iterm getInst] getLocation] 1] < $keepout_middle ? "south" : "north"}]
  dict lappend ring_groups $side $iterm
}
add_branch ring_clk_spine ring_clk [dict get $ring_groups north] \
  [list [lindex $ring_trunk_nets 1] [lindex $ring_trunk_nets 0]]
if {[llength [dict get $ring_groups south]]} {
  set ring_south_source [tree_buffer csrc_ring_clk_south $trunk_buffer [expr {$center_x + [dbu 3]}] \
    [expr {$ring_center_y - [dbu 3]}] [lindex $ring_trunk_nets end]]
  add_branch ring_clk_spine_south ring_clk [dict get $ring_groups south] \
    [list $ring_south_source [lindex $ring_trunk_nets 1]]
}

global_connect
detailed_placement
puts [format "cts: %d tree nets, %d branches" [llength $tree_nets] [dict size $branches]]

# trees below the taps
# Only the tap nets and the nets behind the clock gates get a tree, so the
# H stays as placed. The root nets would get a non-default rule, which stops
# repair_timing later (ODB-0445), so none is applied here.
set cts_nets {}
dict for {name branch} $branches {
  set pending [list [dict get $branch tap_net]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend cts_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending $gated
        }
      }
    }
  }
}
puts "cts: [llength $cts_nets] nets get a tree"
clock_tree_synthesis -clk_nets [join $cts_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch padding
# Each round measures the branches at FF against their target and changes
# the padding: delay cells for the bulk and small buffers for the rest. A
# branch that is late with no padding moves to its next, earlier source.
# The tile's latency at its port registers grows 1.50 times from FF to SS,
# a pad cell more: at a light load, 1.78 times for HB4xp67 and 1.76 for
# BUFx2 in LVT, 1.65 and 1.67 in SLVT (the kit's tables at the second slew
# and load). The pads are therefore SLVT.
set pad_masters [dict create coarse HB4xp67_ASAP7_75t_SL fine BUFx2_ASAP7_75t_SL]
set pad_guess [dict create coarse 28.0 fine 12.5]
# The aim at FF moves early by half of what a branch is later at SS than at
# FF, by at most pad_aim_limit, so that the SS lateness that the pads still
# bring is shared between the corners. With the settling band of 5 ps,
# the stations then stand within -9 and +5 ps of their target at FF, inside
# their 10 ps.
set pad_aim_limit 4.0

# Register clock pins below a branch's tap, through the tree's buffers and
# the clock gates.
proc branch_flops {name} {
  global branches
  set clock [dict get $branches $name clock]
  set names [dict create]
  set pending [list [dict get $branches $name tap_net]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        dict set names [$inst getName] 1
      }
    }
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "cts: no register found below the tap of $name"
  }
  return $pins
}

proc branch_mean {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [pin_arrivals $pin] $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set tile_latency [dict create core_clk [htree_tile_latency core_clk] ring_clk [htree_tile_latency ring_clk]]
proc branch_target {clock corner} {
  global tiles tile_latency
  set sum 0.0
  dict for {corner_name inst} $tiles {
    set sum [expr {$sum + [dict get [pin_arrivals [get_pins [$inst getName]/$clock]] $corner]}]
  }
  return [expr {$sum / 4.0 + [dict get $tile_latency $clock $corner]}]
}

# The padding runs from the source to the tap buffer, coarse cells first,
# its cells stacked in the rows above the tap.
proc set_padding {name coarse fine} {
  global branches block pad_masters
  set branch [dict get $branches $name]
  set tap [$block findInst ctap_$name]
  foreach pad [dict get $branch pads] {
    set inst [$block findInst $pad]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  [$tap findITerm A] disconnect
  set net [lindex [dict get $branch sources] [dict get $branch source]]
  set pads {}
  set masters [concat [lrepeat $coarse [dict get $pad_masters coarse]] [lrepeat $fine [dict get $pad_masters fine]]]
  foreach master $masters {
    set pad_name cpad_${name}_[llength $pads]
    set net [tree_buffer $pad_name $master [dict get $branch x] \
      [expr {[dict get $branch y] + 270 * ([llength $pads] + 1)}] $net]
    lappend pads $pad_name
  }
  [$tap findITerm A] connect $net
  dict set branches $name pads $pads
  dict set branches $name coarse $coarse
  dict set branches $name fine $fine
}

set branch_pins [dict create]
set pad_delay [dict create]
set last_round [dict create]
dict for {name branch} $branches {
  dict set branch_pins $name [branch_flops $name]
  dict set branches $name coarse 0
  dict set branches $name fine 0
  dict set pad_delay $name $pad_guess
  puts "cts: $name has [llength [dict get $branch_pins $name]] registers"
}

# Registers behind each clock gate of a gated branch, as clock pins.
proc gate_pins {gate_inst clock} {
  set names [dict create]
  set pending [list [[$gate_inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        dict set names [$inst getName] 1
      }
    }
  }
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set gates [dict create]
dict for {name branch} $branches {
  if {![string match *_gates $name]} continue
  foreach iterm [dict get $branch iterms] {
    set gate [$iterm getInst]
    set pins [gate_pins $gate [dict get $branch clock]]
    if {[llength $pins]} {
      dict set gates [$gate getName] [dict create branch $name pins $pins]
    }
  }
}
puts "cts: [dict size $gates] clock gates to balance"

# A gated branch is measured by its latest gate, so that padding in front of
# the other gates can bring them to the same time.
proc branch_arrival {name corner} {
  global gates branch_pins
  if {![string match *_gates $name]} {
    return [branch_mean [dict get $branch_pins $name] $corner]
  }
  set latest -1e9
  dict for {gate entry} $gates {
    if {[dict get $entry branch] ne $name} continue
    set latest [expr {max($latest, [branch_mean [dict get $entry pins] $corner])}]
  }
  return $latest
}

set branch_misses [dict create]
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set settled 1
  dict for {name branch} $branches {
    set clock [dict get $branch clock]
    set target [branch_target $clock FF]
    set mean [branch_arrival $name FF]
    set miss [expr {$mean - $target}]
    set ss_miss [expr {[branch_arrival $name SS] - [branch_target $clock SS]}]
    set aim [expr {-min($pad_aim_limit, max(0.0, ($ss_miss - $miss) / 2.0))}]
    set coarse [dict get $branch coarse]
    set fine [dict get $branch fine]
    dict set branch_misses $name $miss
    puts [format "cts: round %d %s FF %.1f ps, target %.1f, %+.1f (SS %+.1f, aim %+.1f), source %d, pads %d + %d" \
      $round $name $mean $target $miss $ss_miss $aim [dict get $branch source] $coarse $fine]

    # delay of one pad of a kind, from the last change of that kind alone
    # A figure outside half to twice the guess is dropped. One fine pad less
    # once moved a gated branch by 1.5 ps, and with that figure the next
    # round asked for 15 fine pads, and the branch swung by 105 to 140 ps
    # from round to round.
    if {[dict exists $last_round $name]} {
      lassign [dict get $last_round $name] last_mean last_coarse last_fine
      foreach kind {coarse fine} count [list $coarse $fine] last_count [list $last_coarse $last_fine] \
        other [list $fine $coarse] last_other [list $last_fine $last_coarse] {
        if {$count != $last_count && $other == $last_other} {
          set measured [expr {($mean - $last_mean) / ($count - $last_count)}]
          set guess [dict get $pad_guess $kind]
          if {$measured > 0.5 * $guess && $measured < 2.0 * $guess} {
            dict set pad_delay $name $kind $measured
          }
        }
      }
    }
    dict set last_round $name [list $mean $coarse $fine]

    set miss [expr {$miss - $aim}]
    if {abs($miss) <= 5.0} continue
    set settled 0
    if {$miss > 0 && $coarse == 0 && $fine == 0} {
      dict unset last_round $name
      set next [expr {[dict get $branch source] + 1}]
      if {$next < [llength [dict get $branch sources]]} {
        dict set branches $name source $next
        set_padding $name 0 0
      } else {
        puts "cts: $name is late from its earliest source"
      }
      continue
    }
    # The padding wanted is split afresh into coarse and fine cells, keeping
    # the coarse count while the fine cells stay within two coarse delays.
    set coarse_delay [dict get $pad_delay $name coarse]
    set fine_delay [dict get $pad_delay $name fine]
    set wanted [expr {max(0.0, $coarse * $coarse_delay + $fine * $fine_delay - $miss)}]
    set rest [expr {$wanted - $coarse * $coarse_delay}]
    if {$rest < 0 || $rest > 2 * $coarse_delay} {
      set coarse [expr {int(floor($wanted / $coarse_delay))}]
    }
    set new_fine [expr {max(0, round(($wanted - $coarse * $coarse_delay) / $fine_delay))}]
    # A chain of coarse pads ends in a fine one, so that the tap sees the
    # same driver at every count. A coarse pad driving the tap is about
    # 9 ps slower at FF than one inside the chain.
    if {$coarse > 0} {
      set new_fine [expr {max(1, $new_fine)}]
    }
    # Where the split gives the present padding again, the branch takes the
    # nearest other mix, with one coarse cell more or less. Stepping the fine
    # count alone stood still where the rule above took it back to one:
    # core_clk_spine_south_gates kept 2 + 1 pads for eight rounds at 9.9 ps
    # late (top run 8's tree stage).
    if {$coarse == [dict get $branch coarse] && $new_fine == $fine} {
      set best ""
      foreach candidate_coarse [list [expr {$coarse - 1}] $coarse [expr {$coarse + 1}]] {
        if {$candidate_coarse < 0} continue
        set least_fine [expr {$candidate_coarse > 0 ? 1 : 0}]
        set nearest_fine [expr {max($least_fine, round(($wanted - $candidate_coarse * $coarse_delay) / $fine_delay))}]
        foreach candidate_fine [list [expr {$nearest_fine - 1}] $nearest_fine [expr {$nearest_fine + 1}]] {
          if {$candidate_fine < $least_fine} continue
          if {$candidate_coarse == $coarse && $candidate_fine == $fine} continue
          set error [expr {abs($candidate_coarse * $coarse_delay + $candidate_fine * $fine_delay - $wanted)}]
          if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $candidate_coarse $candidate_fine]
          }
        }
      }
      lassign $best best_error coarse new_fine
    }
    set fine $new_fine
    set_padding $name $coarse $fine
  }
  if {$settled} break
  global_connect
  detailed_placement
}

# clock gate trim
# The tree builder does not balance the trees behind different clock gates
# against each other, so the gated registers of one branch spread widely,
# which raises the insertion and causes most of the rank inputs' hold misses.
# With each gated branch padded to its latest gate, every earlier gate gets
# pads of its own in front of its clock pin, placed beside it, until its
# registers are within 5 ps of the target at FF.
set trims [dict create]
set trim_count 0
proc set_trim {gate_name coarse fine} {
  global block trims pad_masters trim_count
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  if {[dict exists $trims $gate_name]} {
    set source [dict get $trims $gate_name source]
    set index [dict get $trims $gate_name index]
  } else {
    set source [$clock_pin getNet]
    set index $trim_count
    incr trim_count
  }
  $clock_pin disconnect
  if {[dict exists $trims $gate_name]} {
    foreach pad [dict get $trims $gate_name pads] {
      set inst [$block findInst $pad]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  lassign [$gate getLocation] x y
  set net $source
  set pads {}
  set masters [concat [lrepeat $coarse [dict get $pad_masters coarse]] [lrepeat $fine [dict get $pad_masters fine]]]
  foreach master $masters {
    set pad_name ctrim_${index}_[llength $pads]
    set net [tree_buffer $pad_name $master $x [expr {$y + 270 * ([llength $pads] + 1)}] $net]
    lappend pads $pad_name
  }
  $clock_pin connect $net
  dict set trims $gate_name [dict create source $source index $index pads $pads coarse $coarse fine $fine]
}

set trim_misses [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changed 0
  dict for {gate_name entry} $gates {
    set clock [dict get $branches [dict get $entry branch] clock]
    set miss [expr {[branch_mean [dict get $entry pins] FF] - [branch_target $clock FF]}]
    dict set trim_misses $gate_name $miss
    set coarse 0
    set fine 0
    if {[dict exists $trims $gate_name]} {
      set coarse [dict get $trims $gate_name coarse]
      set fine [dict get $trims $gate_name fine]
    }
    if {abs($miss) <= 5.0} continue
    if {$miss > 0 && $coarse == 0 && $fine == 0} continue
    set wanted [expr {max(0.0, $coarse * [dict get $pad_guess coarse] + $fine * [dict get $pad_guess fine] - $miss)}]
    set new_coarse [expr {int(floor($wanted / [dict get $pad_guess coarse]))}]
    set new_fine [expr {max(0, round(($wanted - $new_coarse * [dict get $pad_guess coarse]) / [dict get $pad_guess fine]))}]
    if {$new_coarse == $coarse && $new_fine == $fine} {
      set new_fine [expr {max(0, $fine + ($miss > 0 ? -1 : 1))}]
    }
    set_trim $gate_name $new_coarse $new_fine
    incr changed
  }
  set misses [dict values $trim_misses]
  puts [format "cts: trim round %d, gates %+.1f to %+.1f ps at FF, %d changed" \
    $round [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses] $changed]
  if {!$changed} break
  global_connect
  detailed_placement
}

# tile tap balance
# The latest tile pin at SS sets the aim. An earlier tile's tap buffer gets
# a dummy load (an unloaded buffer beside it) in each round while it is 3 ps or more early.
set dummy_buffer BUFx4_ASAP7_75t_L
set dummies 0
foreach clock {core_clk ring_clk} {
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {corner inst} $tiles {
      dict set arrivals $corner [dict get [pin_arrivals [get_pins [$inst getName]/$clock]] SS]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {corner arrival} $arrivals {
      if {$latest - $arrival < 3.0} continue
      set net [dict get $tile_tap_nets $clock $corner]
      set tap [$block findInst htree_${clock}_tile_$corner]
      lassign [$tap getLocation] x y
      set dummy [odb::dbInst_create $block [$db findMaster $dummy_buffer] cdummy_${clock}_${corner}_$dummies]
      [$dummy findITerm A] connect $net
      place_tree_cell $dummy $x [expr {$y + 540}]
      incr dummies
      incr added
    }
    puts "cts: $clock round $round tile pins [dict values $arrivals], $added dummy loads"
    if {!$added} break
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# constraints on the built tree
# The port budgets count from the registers' mean arrival, so the SDC is
# read again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/scan_ports.tcl
estimate_parasitics -placement

write_db [file join [file dirname $::env(TOP_OUT)] 4_cts_tree.odb]
report_htree $report_dir/cts_htree.rpt
report_top_clocks $report_dir/cts_clocks.rpt
report_slacks tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/cts_tree_setup.rpt

# timing repair
# As in the tile, setup is repaired with 50 ps to spare for global routing,
# then hold at FF. The rank inputs' hold counts from the registers' mean
# arrival with no common clock path, so every rank register later than the
# mean needs buffers, more than the default share of 10% allows (RSZ-0060).
# A smaller share still stops the repair short, so the limit is 60% until
# the tree itself is mended.
#
# Slew and load are repaired first, since nothing else repairs the spine's
# long nets after placement.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 50 -max_passes 10 -repair_tns 100
# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
# platform's *xp* pattern bars: HB4xp67 gives about 45 ps at FF for 1.4
# times a BUFx2's area, which gives about 12. Setup repair runs before they
# are freed, so it never picks a slow cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
  -digits 1 > $report_dir/cts_hold.rpt
report_slacks repaired
report_htree $report_dir/cts_htree.rpt
set clock_failures [report_top_clocks $report_dir/cts_clocks.rpt]
report_hold_buffers $report_dir/cts_hold_buffers.rpt
report_design_area

write_db $::env(TOP_OUT)
