# nma_tile core_clk group balance at the tree stage
#
# Sourced by cts.tcl once the tree is built and the clocks are propagated. Needs the globals block, db, macros (the SRAM instances),
# microns and tap_radius.

# Loads on the nets that buffers of the register tree drive, with their
# net, arrival (ps, SS) and place. The walk stops at flops and clock gates,
# so no net behind a gate is ever a tap.
proc tree_taps {root_net} {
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

# clock group balance
# The tree builder does not balance gated registers against the rest, so
# each gated group is tight but the groups spread well apart. The flops are
# grouped by their clock gate, or without one by their leaf buffer, and each
# group off the mean of all flops by more than the tolerance is moved as a
# whole. An early one gets delay buffers in front. A late one takes its
# clock from an earlier net of the tree within reach: the load of that net
# whose arrival, plus the group's own delay from its gate or leaf buffer,
# comes nearest the mean. The net ahead of the group's driving buffer is
# one such load, and was the only choice up to tile run 31, where the
# north-west corner's leaves (x 2 to 16 um, y 121 to 137 um) stayed 55 to
# 60 ps after the mean at the tree stage, since a macro stood between them
# and that driver. A net takes at most one moved group a round. Each edit
# is measured once its round is routed or legalized, and taken back when its
# group came no nearer the mean, since a move loads its new net more than
# estimated; a round that still widens the spread is taken back whole.
# No group takes its clock from across a macro: below M5 no horizontal wire
# crosses an SRAM, so the route goes round it where the estimate runs
# straight. Moves across both banks of a row once hung 35 leaf buffers on
# one net of the tree's second level, whose wire to the west end read
# 152 ps at FF at global route.
proc macro_between_points {ax ay bx by} {
  global macros
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] > min($ax, $bx) && [$box xMin] < max($ax, $bx)
        && [$box yMax] > min($ay, $by) && [$box yMin] < max($ay, $by)} {
      return 1
    }
  }
  return 0
}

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

# Takes back one edit of the balance: a group moved back to its old net, or
# its delay buffers removed.
proc undo_balance_edit {edit} {
  lassign $edit kind key iterm old_net buffers
  $iterm disconnect
  $iterm connect $old_net
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] > 2} {
      error "balance: [$net getName] has other loads than the delay chain of $key"
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Every register and clock gate clock pin must reach a clock port through
# the tree's buffers and gates once the balance has edited it.
proc check_clock_paths {} {
  global block
  set broken 0
  foreach inst [$block getInsts] {
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || ![$clock_iterm isInputSignal]} continue
    set net [$clock_iterm getNet]
    set reached 0
    for {set level 0} {$net ne "NULL" && $level < 40} {incr level} {
      if {[llength [$net getBTerms]]} {
        set reached 1
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {!$reached} {
      puts "balance: [$inst getName] has no clock path"
      incr broken
    }
  }
  if {$broken} {
    error "balance: $broken clock pins without a path to a clock port"
  }
}

proc group_spread {groups} {
  set arrivals [concat {*}[dict values $groups]]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Balances the core_clk groups in up to four rounds. refresh is run after
# each round's edits and after a take-back: it legalizes and brings the
# parasitics up to date. The target is the flops' mean when the balance
# starts. Each edit is measured once the round is refreshed, and one that
# left its group no nearer the target is taken back; a round that still
# widens the spread is taken back whole, and the balance ends. Returns the
# spread that it ends with.
proc balance_clock_groups {label refresh} {
  global block db microns tap_radius core_clock_net
  set delay_master BUFx2_ASAP7_75t_L
  set delay_estimate 18.0
  set balance_tolerance 6.0
  set groups [flop_groups]
  set balance_target [mean [concat {*}[dict values $groups]]]
  set best_spread [group_spread $groups]
  set delay_index 0
  puts [format "%s: balance target %.1f ps, spread %.1f ps" $label $balance_target $best_spread]
  foreach round {1 2 3 4} {
    set edits {}
    set late 0
    set early 0
    # The taps are read before this round's edits, so that no group moves
    # onto a delay buffer that a take-back may remove.
    set taps [tree_taps $core_clock_net]
    set net_moves [dict create]
    dict for {key arrivals} $groups {
      set error [expr {[mean $arrivals] - $balance_target}]
      if {abs($error) <= $balance_tolerance} continue
      set inst [sta::sta_to_db_inst [get_cells $key]]
      set is_gate [string match ICG* [[$inst getMaster] getName]]
      set input_iterm [$inst findITerm [expr {$is_gate ? "CLK" : "A"}]]
      set input_net [$input_iterm getNet]
      if {$error > 0} {
        set output_net [[$inst findITerm [expr {$is_gate ? "GCLK" : "Y"}]] getNet]
        set input_pin [get_pins $key/[[$input_iterm getMTerm] getName]]
        set input_arrival [get_property $input_pin arrival_max_rise]
        set own_delay [expr {[mean $arrivals] - $input_arrival}]
        lassign [$inst getLocation] x y
        set best ""
        set best_error [expr {abs($error) - $balance_tolerance / 2.0}]
        foreach tap $taps {
          lassign $tap net arrival tap_x tap_y
          if {$net eq $input_net || $net eq $output_net} continue
          if {$arrival >= $input_arrival} continue
          if {[dict exists $net_moves $net]} continue
          set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
          if {$distance > $tap_radius} continue
          set new_error [expr {abs($arrival + $own_delay - $balance_target) + 0.2 * $distance / $microns}]
          if {$new_error >= $best_error} continue
          if {[macro_between_points $x $y $tap_x $tap_y]} continue
          set best_error $new_error
          set best $net
        }
        if {$best eq ""} continue
        $input_iterm disconnect
        $input_iterm connect $best
        dict incr net_moves $best
        lappend edits [list move $key $input_iterm $input_net {} [expr {abs($error)}]]
        incr late
      } else {
        set count [expr {int(round(-$error / $delay_estimate))}]
        if {$count < 1} continue
        lassign [$inst getLocation] x y
        set net $input_net
        set buffers {}
        for {set i 0} {$i < $count} {incr i} {
          set name clkdelay_${label}_$delay_index
          set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
          set out [odb::dbNet_create $block ${name}_net]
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
        lappend edits [list delay $key $input_iterm $input_net $buffers [expr {abs($error)}]]
        incr early
      }
    }
    if {![llength $edits]} {
      puts [format "%s: balance round %d, nothing to move" $label $round]
      break
    }
    uplevel #0 $refresh
    # each edit against its own group
    set groups [flop_groups]
    set kept {}
    set undone 0
    foreach edit $edits {
      set key [lindex $edit 1]
      set old_error [lindex $edit 5]
      if {![dict exists $groups $key]} {
        error "$label: clock group $key is gone after the balance round"
      }
      set new_error [expr {abs([mean [dict get $groups $key]] - $balance_target)}]
      if {$new_error > $balance_tolerance && $new_error > $old_error - 1.0} {
        undo_balance_edit $edit
        incr undone
      } else {
        lappend kept $edit
      }
    }
    if {$undone} {
      uplevel #0 $refresh
      set groups [flop_groups]
    }
    set spread [group_spread $groups]
    puts [format "%s: balance round %d, %d groups moved to earlier nets, %d delayed, %d edits taken back, spread %.1f ps" \
      $label $round $late $early $undone $spread]
    if {$spread > $best_spread} {
      foreach edit $kept {
        undo_balance_edit $edit
      }
      uplevel #0 $refresh
      set groups [flop_groups]
      puts [format "%s: balance round %d widened the spread (%.1f against %.1f ps) and is taken back" \
        $label $round $spread $best_spread]
      break
    }
    set best_spread $spread
    if {![llength $kept]} break
  }
  return $best_spread
}

# Buffers of the tree left without a load by the moves are taken out, back
# up the tree. Returns how many.
proc remove_unloaded_tree_buffers {} {
  global block
  set removed 1
  set removed_count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match clkdelay_* [$inst getName]]} continue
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
  return $removed_count
}
