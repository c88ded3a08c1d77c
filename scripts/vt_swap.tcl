# Threshold-voltage swaps on a routed database
#
# The kit's LVT, RVT and SLVT flavours of a cell share its outline and
# pins, so a swap leaves every wire as it is and changes only the cell's
# timing (and the implant layers in the GDS). This is the ECO that needs no
# routing, whereas the routing ECO's detailed route takes the whole routed
# level as new work.
#
# Setup: cells on failing setup paths go one flavour faster (RVT to LVT,
# LVT to SLVT). Hold: cells on failing hold paths go one flavour slower
# (SLVT to LVT, LVT to RVT), each only where the worst setup slack through
# its output stays above a margin, so that a hold swap never opens a setup
# miss. Clock-network cells are never on a data path's points, so the trees
# stay as they are. The parasitics read before the swaps stay valid.

set vt_flavour_order {R L SL}

# The same cell in another flavour, or "" if the kit has none
proc vt_twin {master step} {
  global vt_flavour_order
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $vt_flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $vt_flavour_order]} {
    return ""
  }
  set twin $base[lindex $vt_flavour_order $index]
  if {![llength [get_lib_cells -quiet */$twin]]} {
    return ""
  }
  return $twin
}

# Output pins on the data path of a path end (the launching flop's output
# and every gate's output up to the capturing pin)
proc vt_path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  return $drivers
}

proc vt_is_macro {cell} {
  return [string match fakeregfile* [get_property $cell ref_name]]
}

# Cells that drive the data paths of the path ends under a target slack,
# as {cell pin}. They are gathered before any swap: a swap updates the
# timing, and path ends found before it are then stale (reading one
# crashed the timer).
proc vt_drivers {path_delay target} {
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $target]
  set drivers [dict create]
  foreach path_end $ends {
    foreach pin [vt_path_drivers $path_end] {
      set cell [get_cells -of_objects $pin]
      if {[vt_is_macro $cell]} continue
      dict set drivers [get_full_name $cell] [get_full_name $pin]
    }
  }
  return $drivers
}

proc vt_replace {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# One round of swaps one flavour faster (step 1) for setup or slower (-1)
# for hold; returns {name master twin} for each swap.
proc vt_swap_round {path_delay step target setup_margin} {
  set swaps {}
  dict for {name pin_name} [vt_drivers $path_delay $target] {
    set master [get_property [get_cells $name] ref_name]
    set twin [vt_twin $master $step]
    if {$twin eq ""} continue
    if {$path_delay eq "min" && [get_property [get_pins $pin_name] slack_max] < $setup_margin} continue
    vt_replace $name $twin
    lappend swaps [list $name $master $twin]
  }
  return $swaps
}

# Hold swaps that put a setup path under the floor go back. Each hold swap
# was checked against the setup slack through its cell, but several on one
# path add up.
proc vt_revert {swaps floor} {
  set swapped [dict create]
  foreach swap $swaps {
    dict set swapped [lindex $swap 0] $swap
  }
  while {[dict size $swapped]} {
    set reverted 0
    dict for {name pin_name} [vt_drivers max $floor] {
      if {![dict exists $swapped $name]} continue
      vt_replace $name [lindex [dict get $swapped $name] 1]
      dict unset swapped $name
      incr reverted
    }
    if {!$reverted} break
  }
  return [dict values $swapped]
}

proc vt_worst {path_delay {corner ""}} {
  set options {}
  if {$corner ne ""} {
    set options [list -corner $corner]
  }
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$options]
  if {![llength $ends]} {
    error "vt_swap: no $path_delay path found"
  }
  return [expr {[get_property [lindex $ends 0] slack]}]
}

# Slacks after the swaps, in report_slacks' form. After swaps the timer's
# worst_slack can read far worse than its own paths or a new session on
# the written database, so it is read from the paths here.
proc vt_report {label} {
  set line [format "slack: %s setup SS %.1f, hold SS %.1f, hold FF %.1f" $label \
    [vt_worst max SS] [vt_worst min SS] [vt_worst min FF]]
  puts $line
  return $line
}

# Setup first, then hold; writes one line a swap to the report, and
# returns {setup_swaps hold_swaps}. Paths under the targets (ps) are
# repaired, so that a small difference between this timer and sign-off's
# leaves no miss; a hold swap needs setup_margin through the cell.
proc vt_repair {report {rounds 6} {setup_target 10} {hold_target 5} {setup_margin 30}} {
  set setup_swaps {}
  set hold_swaps {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [vt_swap_round max 1 $setup_target $setup_margin]
    lappend setup_swaps {*}$swaps
    puts [format "vt_swap: setup round %d, %d cells faster, setup %.1f ps" $round [llength $swaps] [vt_worst max]]
    if {![llength $swaps]} break
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set floor [expr {min(0.0, [vt_worst max])}]
    set swaps [vt_swap_round min -1 $hold_target $setup_margin]
    set kept [vt_revert $swaps $floor]
    lappend hold_swaps {*}$kept
    puts [format "vt_swap: hold round %d, %d cells slower (%d put back for setup), hold %.1f ps, setup %.1f ps" \
      $round [llength $kept] [expr {[llength $swaps] - [llength $kept]}] [vt_worst min] [vt_worst max]]
    if {![llength $kept]} break
  }
  set output [open $report w]
  puts $output "# threshold-voltage swaps: kind instance from to"
  foreach swap $setup_swaps {
    puts $output "setup [join $swap { }]"
  }
  foreach swap $hold_swaps {
    puts $output "hold [join $swap { }]"
  }
  close $output
  return [list [llength $setup_swaps] [llength $hold_swaps]]
}
