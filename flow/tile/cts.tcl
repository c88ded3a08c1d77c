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

source [file dirname [info script]]/clock_balance.tcl

set microns [$block getDbUnitsPerMicron]
set tap_radius [expr {40 * $microns}]

# clock group balance (clock_balance.tcl)
# TILE_CLOCK_BALANCE = 0 leaves it out.
if {![info exists ::env(TILE_CLOCK_BALANCE)] || $::env(TILE_CLOCK_BALANCE) ne "0"} {
  balance_clock_groups cts {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
puts "cts: [remove_unloaded_tree_buffers] tree buffers without loads removed"
check_clock_paths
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
# Hold repair may use the kit's hold cells HB1xp67 to HB4xp67, which the
# platform's *xp* pattern bars. Repair takes the cell with the most delay
# for its area, HB4xp67, which gives a response input's 20 to 30 ps of
# hold at FF in one cell where BUFx2 takes two or three. The core band's
# corner holds the 256 response inputs, whose BUFx2 chains crowded it.
# fanout limit as in place.tcl
set_max_fanout 64 [current_design]
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 50 -max_passes 10 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}]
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
