# nma_tile clock trees, the SRAM branch and timing repair at SS and FF

source [file dirname [info script]]/../../scripts/tile_corners.tcl
source [file dirname [info script]]/../../scripts/clock_report.tcl
source [file dirname [info script]]/../../scripts/hold_buffer_report.tcl
source [file dirname [info script]]/../../scripts/slack_report.tcl

# The scan chains are stitched on the placed database before the tree.
read_db $::env(TILE_DIR)/scan/5_scan.odb

read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells
set report_dir $::env(TILE_DIR)/reports
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]

# SRAM clock pins off the tree
# The tree builder would put the 24 SRAM clock pins on a macro tree of their
# own, clocked well apart from the flops. They are taken off now and hung on
# an early branch of the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  foreach pin {rclk wclk} {
    set iterm [$macro findITerm $pin]
    if {[$iterm getNet] ne $core_clock_net} {
      error "cts: [$macro getName]/$pin is not on core_clk"
    }
    $iterm disconnect
  }
}

# trees
# The root nets would get a non-default rule, which stops repair_timing
# later (ODB-0445), so none is applied. Horizontal wires cannot cross a macro
# below M5, so a branch that spans a macro routes much slower than estimated,
# and the builder places its branches around the macros.
# The builder splits each branch's sinks between its two halves by
# capacitated k-means, at most 60% of them to one half by default (the
# kit's Liberty sets no fanout limit, which would make it half). The tile's
# registers sit in the port band and in the strips beside the macro
# columns, so the even split gave branches whose sinks lie on the far side
# of a macro column: on tile run 28, 11 of the 32 last-level buffers stood
# over 30 um from the centre of their loads, and the west strip's leaves
# hung on buffers at x 70 to 88 um, 68 to 91 um away (bank 2's entry_valid
# registers, the tile's latest port registers, among them). With 90% the
# same placement gave a flop spread of 72.8 ps at SS and 64.2 ps at FF at
# global route, against 102.8 and 86.5 ps, and 26 ps less insertion
# (431.9 against 457.8 ps); 75% gave 81.0 ps and 98% 79.6 ps.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -obstruction_aware \
  -sink_clustering_enable \
  -clustering_unbalance_ratio 0.9 \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree nets nearby
proc tree_taps {root_net} {
  # Loads on the nets that buffers of the register tree drive, with their
  # net, arrival and place. The walk stops at flops and clock gates.
  set found {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {$net ne $root_net} {
        set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        lassign [$inst getLocation] x y
        lappend found [list $net $arrival $x $y]
      }
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL" && ![string match clknet_sram_* [$output_net getName]]} {
          lappend nets $output_net
        }
      }
    }
  }
  return $found
}

set microns [$block getDbUnitsPerMicron]
set tap_radius [expr {40 * $microns}]

# clock group balance
# The tree builder does not balance gated registers against the rest, so
# each gated group is tight but the groups spread well apart. The
# flops are grouped by their clock gate, or without one by their leaf
# buffer, and each group off the mean of all flops by more than the
# tolerance is moved as a whole: a late one takes its clock from the net
# ahead of its driving buffer, an early one gets delay buffers in front.
# Moving groups to other nets of the tree by their estimated arrival did
# not converge, since the moves loaded those nets more than estimated. A
# round that widens the spread is taken back.
# A late group is not moved to a driver with a macro between the two: below
# M5 no horizontal wire crosses an SRAM, so the route goes round it where
# the estimate runs straight. Moves across both banks of a row once hung 35
# leaf buffers on one net of the tree's second level, whose wire to the
# west end read 152 ps at FF at global route.
proc macro_between {inst_a inst_b} {
  global macros
  lassign [$inst_a getLocation] ax ay
  lassign [$inst_b getLocation] bx by
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] > min($ax, $bx) && [$box xMin] < max($ax, $bx)
        && [$box yMax] > min($ay, $by) && [$box yMin] < max($ay, $by)} {
      return 1
    }
  }
  return 0
}
# TILE_CLOCK_BALANCE = 0 leaves it out.
proc flop_groups {} {
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [register_clock_pins core_clk] {
    set arrivals [pin_arrivals $pin]
    if {![dict exists $arrivals SS]} continue
    set leaf ""
    set gate ""
    set driver_pin $pin
    for {set level 0} {$level < 30} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $driver_pin] -filter "direction == output"]
      if {$driver eq ""} break
      set inst [$driver instance]
      if {$leaf eq ""} {
        set leaf [get_full_name $inst]
      }
      if {[string match ICG* [get_property $inst ref_name]]} {
        set gate [get_full_name $inst]
        break
      }
      set driver_pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
    set key [expr {$gate ne "" ? $gate : $leaf}]
    if {$key eq ""} continue
    dict lappend groups $key [dict get $arrivals SS]
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

if {![info exists ::env(TILE_CLOCK_BALANCE)] || $::env(TILE_CLOCK_BALANCE) ne "0"} {
  set delay_master BUFx2_ASAP7_75t_L
  set delay_estimate 18.0
  set balance_tolerance 6.0
  set all_arrivals [concat {*}[dict values [flop_groups]]]
  set balance_target [mean $all_arrivals]
  set best_spread ""
  set last_moves {}
  set last_delays {}
  set delay_index 0
  foreach round {1 2 3 4 5} {
    set groups [flop_groups]
    set round_arrivals [concat {*}[dict values $groups]]
    set spread [expr {[tcl::mathfunc::max {*}$round_arrivals] - [tcl::mathfunc::min {*}$round_arrivals]}]
    if {$best_spread ne "" && $spread > $best_spread} {
      foreach move $last_moves {
        lassign $move iterm old_net
        $iterm disconnect
        $iterm connect $old_net
      }
      foreach delay $last_delays {
        lassign $delay iterm old_net buffers
        $iterm disconnect
        $iterm connect $old_net
        foreach buffer $buffers {
          set net [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
      }
      estimate_parasitics -placement
      puts [format "cts: balance round %d, spread %.1f ps, wider than %.1f: round %d taken back" \
        $round $spread $best_spread [expr {$round - 1}]]
      break
    }
    set best_spread $spread
    if {$round == 5} break
    set last_moves {}
    set last_delays {}
    set late 0
    set early 0
    dict for {key arrivals} $groups {
      set error [expr {[mean $arrivals] - $balance_target}]
      if {abs($error) <= $balance_tolerance} continue
      set inst [sta::sta_to_db_inst [get_cells $key]]
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      set input_iterm [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
      set input_net [$input_iterm getNet]
      if {$error > 0} {
        set driver ""
        foreach iterm [$input_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent_net [[$driver findITerm A] getNet]
        set parent_driver ""
        foreach iterm [$parent_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set parent_driver [$iterm getInst]
          }
        }
        if {$parent_driver ne "" && [macro_between $inst $parent_driver]} continue
        set input_pin [get_pins $key/[[$input_iterm getMTerm] getName]]
        set step [expr {[get_property $input_pin arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        if {$error < $step / 2.0} continue
        $input_iterm disconnect
        $input_iterm connect $parent_net
        lappend last_moves [list $input_iterm $input_net]
        incr late
      } else {
        set count [expr {int(round(-$error / $delay_estimate))}]
        if {$count < 1} continue
        lassign [$inst getLocation] x y
        set net $input_net
        set buffers {}
        for {set i 0} {$i < $count} {incr i} {
          set buffer [odb::dbInst_create $block [$db findMaster $delay_master] clkdelay_$delay_index]
          set out [odb::dbNet_create $block clkdelay_net_$delay_index]
          incr delay_index
          $out setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $out
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          lappend buffers $buffer
          set net $out
        }
        $input_iterm disconnect
        $input_iterm connect $net
        lappend last_delays [list $input_iterm $input_net $buffers]
        incr early
      }
    }
    puts [format "cts: balance round %d, target %.1f ps, spread %.1f ps, %d groups up a level, %d delayed" \
      $round $balance_target $spread $late $early]
    if {!$late && !$early} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# Buffers left without a load by the moves are taken out, back up the tree.
set removed 1
set removed_count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
    incr removed_count
  }
}
puts "cts: $removed_count tree buffers without loads removed"
detailed_placement
estimate_parasitics -placement

# SRAM branch
# Each SRAM gets a BUFx8 beside its clock pins, tapped from a nearby net of
# the register tree that arrives early enough for the SRAM to be clocked
# 50 ps ahead of the mean flop. Its 50 ps input hold then needs no buffers.
# Each further round corrects the choice by the buffer delay measured in the
# round before.
set sram_lead 50.0
set flop_mean [register_mean_arrival core_clk]
set sram_target [expr {$flop_mean - $sram_lead}]
puts [format "cts: core_clk flops at %.1f ps (mean, SS) after the gate balance, SRAM target %.1f ps" $flop_mean $sram_target]
set sram_buffers {}
set buffer_delay [dict create]
foreach macro $macros {
  dict set buffer_delay [$macro getName] 25.0
}
foreach round {1 2 3} {
  set taps [tree_taps $core_clock_net]
  foreach macro $macros {
    set name [$macro getName]
    set pin_box [[$macro findITerm rclk] getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $tap_radius} continue
      set cost [expr {abs($arrival + [dict get $buffer_delay $name] - $sram_target) + 0.2 * $distance / $microns}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best eq ""} {
      error "cts: no tree net within reach of $name"
    }
    if {[dict exists $sram_buffers $name]} {
      set buffer [dict get $sram_buffers $name]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
    } else {
      set index [dict size $sram_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_sram_$index]
      set sram_net [odb::dbNet_create $block clknet_sram_$index]
      $sram_net setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $sram_net
      [$macro findITerm rclk] connect $sram_net
      [$macro findITerm wclk] connect $sram_net
      # beside the pin edge, clear of the halo
      set offset [expr {[$macro getOrient] eq "R0" ? -2 * $microns : 2 * $microns}]
      $buffer setLocation [expr {$pin_x + $offset}] [expr {$pin_y - $microns}]
      $buffer setPlacementStatus PLACED
      dict set sram_buffers $name $buffer
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  foreach macro $macros {
    set name [$macro getName]
    set buffer [dict get $sram_buffers $name]
    set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    set arrival [get_property [get_pins $name/rclk] arrival_max_rise]
    dict set buffer_delay $name [expr {$arrival - $input_arrival}]
    puts [format "cts: round %d %s at %.1f ps (tap %.1f)" $round $name $arrival $input_arrival]
  }
}

# scan chains by leaf
# Stitched by place, a chain links flops on different branches of the tree,
# often a gated flop and a free one side by side. Such a link keeps little
# common clock path, so the derates take about 20 ps of its hold at FF, and
# repair filled most links with buffers. Each chain is ordered again so that
# the flops of one leaf net follow each other, with the leaves in the order
# in which the placed chain first reached them. The new order is written
# beside the database for the shift simulations.
set chain_flops [dict create]
set chain_domain [dict create]
set chain_list [open $::env(TILE_DIR)/scan/chains.txt]
foreach line [split [read $chain_list] "\n"] {
  if {![regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> chain position domain flop]} continue
  dict lappend chain_flops $chain $flop
  dict set chain_domain $chain $domain
}
close $chain_list
set chain_list [open $::env(TILE_DIR)/chains.txt w]
puts $chain_list "# chain position clock flop"
set reordered_links 0
dict for {chain flops} $chain_flops {
  set leaves [dict create]
  foreach flop $flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      error "cts: chain $chain flop $flop is not in the database"
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered [concat {*}[dict values $leaves]]
  if {[llength $ordered] != [llength $flops]} {
    error "cts: chain $chain lost flops in the new order"
  }
  set first [$block findInst [lindex $flops 0]]
  set chain_input [[$first findITerm SI] getNet]
  set out_buffer [$block findInst scan_out_${chain}_buffer]
  if {$out_buffer eq "NULL"} {
    error "cts: chain $chain has no scan_out buffer"
  }
  set previous_net $chain_input
  set position 0
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous_net} {
      $scan_input disconnect
      $scan_input connect $previous_net
      incr reordered_links
    }
    set previous_net [[$inst findITerm QN] getNet]
    puts $chain_list "$chain $position [dict get $chain_domain $chain] [$inst getName]"
    incr position
  }
  set out_input [$out_buffer findITerm A]
  if {[$out_input getNet] ne $previous_net} {
    $out_input disconnect
    $out_input connect $previous_net
    $out_buffer setLocation {*}[[lindex $ordered end] getLocation]
  }
  puts [format "cts: chain %2d  %4d flops on %3d leaf nets" $chain [llength $ordered] [dict size $leaves]]
}
close $chain_list
puts "cts: $reordered_links scan links changed"
detailed_placement

# constraints on the built tree
# The port budgets count from the flops' mean arrival, so the SDC is read
# again now that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/scan_ports.tcl
estimate_parasitics -placement

report_clock_figures $report_dir/cts_clocks.rpt
report_slacks tree

# timing repair
# Setup is repaired first, then hold, which sees FF. Global routing loses
# setup and hold on a tree repaired without margins, so the margins take
# most of that here. A larger hold margin adds enough buffers to crowd the
# core band's corner until global routing overflows, so hold gets 10 ps
# and the rest is repaired at global route.
# Slew and load are repaired first, since the scan chains and scan_en's
# net are built after the placement's repair. The slew margin is 20%
# because nets that the route takes round the macros come out slower than
# their estimate.
# fanout limit as in place.tcl
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 50 -max_passes 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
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
report_clock_figures $report_dir/cts_clocks.rpt
report_hold_buffers
report_design_area

write_db $::env(TILE_DIR)/$::env(STAGE).odb
