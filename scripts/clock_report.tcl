# Clock tree figures of an OpenROAD session: insertion, skew and SRAM lead

# Latest rising arrival (ps) at a pin for each corner, as {corner ps ...}.
# The arrivals must be up to date (sta::worst_slack_cmd max).
proc pin_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock]} continue
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Clock pins of the flops on a clock, without clock gates and macros.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeregfile* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# Mean arrival over the flops of a clock at the slowest corner.
proc register_mean_arrival {clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    set arrivals [dict values [pin_arrivals $pin]]
    if {![llength $arrivals]} continue
    set sum [expr {$sum + [tcl::mathfunc::max {*}$arrivals]}]
    incr count
  }
  if {!$count} {
    error "clock_report: no flop of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# min, mean and max of a list of {corner ps} dicts at one corner
proc arrival_spread {arrival_list corner} {
  set values {}
  foreach arrivals $arrival_list {
    if {[dict exists $arrivals $corner]} {
      lappend values [dict get $arrivals $corner]
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Insertion and skew at the flops of both clocks, the SRAM clock pins against
# the core_clk flops, and OpenSTA's own skew report. Fails when a flop is
# clocked later than the insertion limit.
proc report_clock_figures {file {insertion_limit 600.0}} {
  sta::worst_slack_cmd max
  set out [open $file w]
  set lines {}
  set late 0
  foreach clock {core_clk ring_clk} {
    set flop_arrivals {}
    foreach pin [register_clock_pins $clock] {
      lappend flop_arrivals [pin_arrivals $pin]
    }
    foreach corner {SS FF} {
      set spread [arrival_spread $flop_arrivals $corner]
      if {![llength $spread]} {
        error "clock_report: $clock has no flop arrival at $corner"
      }
      lassign $spread low mean high count
      lappend lines [format "clocks: %s %s flops %d insertion %.1f ps (mean %.1f, least %.1f) spread %.1f ps" \
        $clock $corner $count $high $mean $low [expr {$high - $low}]]
      if {$high > $insertion_limit} {
        incr late
      }
      set flop_mean($clock,$corner) $mean
    }
  }

  set sram_arrivals {}
  foreach pin [get_pins -hierarchical */rclk] {
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
      lappend sram_arrivals [pin_arrivals $pin]
    }
  }
  foreach pin [get_pins -hierarchical */wclk] {
    if {[string match fakeregfile* [get_property [$pin instance] ref_name]]} {
      lappend sram_arrivals [pin_arrivals $pin]
    }
  }
  foreach corner {SS FF} {
    set spread [arrival_spread $sram_arrivals $corner]
    if {![llength $spread]} {
      error "clock_report: the SRAM clock pins have no arrival at $corner"
    }
    lassign $spread low mean high count
    lappend lines [format "clocks: SRAM %s pins %d arrival %.1f to %.1f ps, %.1f ps ahead of the core_clk flops (mean)" \
      $corner $count $low $high [expr {$flop_mean(core_clk,$corner) - $mean}]]
  }

  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
  foreach corner {SS FF} {
    report_clock_skew -setup -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
  if {$late} {
    error "clock_report: a flop is clocked later than $insertion_limit ps"
  }
}
