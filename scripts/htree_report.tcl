# nma_top H-tree taps: arrival at each tile's clock pins, and the spine branches against the tiles

source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/tile_clock_latency.tcl

# Spine branch of each tile corner (sw, se, nw, ne) for each clock, as a
# pattern on the register names.
set htree_branches [dict create \
  core_clk {sw u_station_sw.* se u_station_se.* nw u_station_nw.* ne u_station_ne.*} \
  ring_clk {ring {u_ring_master.* u_ring_reset.*}}]

proc htree_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "nma_tile"} {
      regexp {^u_tile_(\w+)$} [$inst getName] -> corner
      lappend tiles $corner [$inst getName]
    }
  }
  if {[dict size $tiles] != 4} {
    error "htree_report: expected four tiles, found [dict size $tiles]"
  }
  return $tiles
}

# Clock pins of the spine's flops on a clock, without the tiles.
proc spine_clock_pins {clock} {
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[get_property [$pin instance] ref_name] ne "nma_tile"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival (ps) of the registers of a clock whose names match a pattern,
# as {corner ps ...}, with their count.
proc branch_arrivals {clock patterns} {
  set sums {}
  set count 0
  foreach pin [spine_clock_pins $clock] {
    set name [get_full_name $pin]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} continue
    incr count
    dict for {corner time} [pin_arrivals $pin] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  set means {}
  dict for {corner sum} $sums {
    dict set means $corner [expr {$sum / $count}]
  }
  return [list $means $count]
}

# Tile latency at the port registers (ps, not below zero) for each corner.
proc htree_tile_latency {clock} {
  set latency {}
  foreach corner {SS FF} {
    set found [tile_port_latency $::env(TILE_LIB_$corner) $clock $corner]
    dict set latency $corner [expr {max(0.0, [dict get $found latency])}]
  }
  return $latency
}

# The report. Fails when the tile pins of a clock spread by more than
# spread_limit at SS, or a spine branch misses its tile's pin arrival plus
# latency by more than match_limit at FF.
proc report_htree {file {spread_limit 20.0} {match_limit 10.0}} {
  global htree_branches
  sta::worst_slack_cmd max
  set tiles [htree_tiles]
  set lines {}
  set failures {}
  foreach clock {core_clk ring_clk} {
    set latency [htree_tile_latency $clock]
    lappend lines [format "%s: tile latency at the port registers %.1f ps SS, %.1f ps FF (the view's port registers, late)" \
      $clock [dict get $latency SS] [dict get $latency FF]]
    lappend lines [format "  %-6s %10s %10s" tile "pin SS" "pin FF"]
    set pin_arrival {}
    foreach corner_name [lsort [dict keys $tiles]] {
      set pin [get_pins [dict get $tiles $corner_name]/$clock]
      set arrivals [pin_arrivals $pin]
      foreach corner {SS FF} {
        if {![dict exists $arrivals $corner]} {
          error "htree_report: no $corner arrival at [get_full_name $pin]"
        }
      }
      dict set pin_arrival $corner_name $arrivals
      lappend lines [format "  %-6s %10.1f %10.1f" $corner_name [dict get $arrivals SS] [dict get $arrivals FF]]
    }
    foreach corner {SS FF} {
      set values {}
      dict for {corner_name arrivals} $pin_arrival {
        lappend values [dict get $arrivals $corner]
      }
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set mean($corner) [expr {[tcl::mathop::+ {*}$values] / 4.0}]
      lappend lines [format "  spread %s %.1f ps (mean %.1f)" $corner $spread $mean($corner)]
      if {$corner eq "SS" && $spread > $spread_limit} {
        lappend failures [format "%s tile pins spread by %.1f ps at SS (limit %.0f)" $clock $spread $spread_limit]
      }
    }

    lappend lines [format "  %-6s %6s %10s %10s %10s %10s %10s" branch flops "SS" "target SS" "FF" "target FF" "miss FF"]
    dict for {branch patterns} [dict get $htree_branches $clock] {
      lassign [branch_arrivals $clock $patterns] means count
      if {!$count} {
        error "htree_report: branch $branch of $clock has no register"
      }
      foreach corner {SS FF} {
        set reference [expr {[dict exists $pin_arrival $branch] ? [dict get $pin_arrival $branch $corner] : $mean($corner)}]
        set target($corner) [expr {$reference + [dict get $latency $corner]}]
      }
      set miss [expr {[dict get $means FF] - $target(FF)}]
      lappend lines [format "  %-6s %6d %10.1f %10.1f %10.1f %10.1f %+10.1f" $branch $count \
        [dict get $means SS] $target(SS) [dict get $means FF] $target(FF) $miss]
      if {abs($miss) > $match_limit} {
        lappend failures [format "%s branch %s is %+.1f ps off its target at FF (limit %.0f)" $clock $branch $miss $match_limit]
      }
    }
  }

  set out [open $file w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  foreach failure $failures {
    puts "htree: FAIL $failure"
    puts $out "FAIL $failure"
  }
  close $out
  if {[llength $failures]} {
    error "htree_report: [llength $failures] checks failed"
  }
}

# Insertion and skew of both clocks at SS and FF, for the spine's registers
# and for the tiles' registers as pin arrival plus the clock tree paths of
# the tile's Liberty. Returns the lines that break the insertion limit.
proc report_top_clocks {file {insertion_limit 600.0}} {
  sta::worst_slack_cmd max
  set tiles [htree_tiles]
  set lines {}
  set failures {}
  foreach clock {core_clk ring_clk} {
    set flop_arrivals {}
    foreach pin [spine_clock_pins $clock] {
      lappend flop_arrivals [pin_arrivals $pin]
    }
    foreach corner {SS FF} {
      lassign [arrival_spread $flop_arrivals $corner] low mean high count
      set view [tile_port_latency $::env(TILE_LIB_$corner) $clock $corner]
      set tree_max [expr {[dict get $view tree_max] eq "" ? 0.0 : [dict get $view tree_max]}]
      set latency [expr {max(0.0, [dict get $view latency])}]
      set pins {}
      dict for {corner_name inst} $tiles {
        lappend pins [dict get [pin_arrivals [get_pins $inst/$clock]] $corner]
      }
      set pin_low [tcl::mathfunc::min {*}$pins]
      set pin_high [tcl::mathfunc::max {*}$pins]
      set tile_late [expr {$pin_high + $tree_max}]
      set port_low [expr {min($low, $pin_low + $latency)}]
      set port_high [expr {max($high, $pin_high + $latency)}]
      lappend lines [format "%s %s spine: %d registers, insertion %.1f ps (mean %.1f, least %.1f), spread %.1f ps" \
        $clock $corner $count $high $mean $low [expr {$high - $low}]]
      lappend lines [format "%s %s tiles: pins %.1f to %.1f ps, latest register %.1f ps (Liberty tree %.1f ps), port registers %.1f ps" \
        $clock $corner $pin_low $pin_high $tile_late $tree_max [expr {$pin_high + $latency}]]
      lappend lines [format "%s %s hierarchy: port registers and spine from %.1f to %.1f ps, spread %.1f ps" \
        $clock $corner $port_low $port_high [expr {$port_high - $port_low}]]
      if {max($high, $tile_late) > $insertion_limit} {
        lappend failures [format "%s %s insertion %.1f ps is over %.0f ps" $clock $corner \
          [expr {max($high, $tile_late)}] $insertion_limit]
      }
    }
  }
  set out [open $file w]
  foreach line [concat $lines [lmap failure $failures {string cat "FAIL " $failure}]] {
    puts "clocks: $line"
    puts $out $line
  }
  close $out
  foreach corner {SS FF} {
    report_clock_skew -setup -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
  return $failures
}

# On its own: HTREE_ODB names the database, and HTREE_CASE an optional
# script that edits it first.
if {[info exists ::env(HTREE_ODB)]} {
  source [file dirname [info script]]/top_corners.tcl
  read_db $::env(HTREE_ODB)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  source [file dirname [info script]]/../flow/common/rc.tcl
  if {[info exists ::env(HTREE_CASE)] && $::env(HTREE_CASE) ne ""} {
    source $::env(HTREE_CASE)
  }
  estimate_parasitics -placement
  report_htree $::env(HTREE_REPORT)
}
