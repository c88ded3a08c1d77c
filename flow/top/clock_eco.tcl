# nma_top clock ECO: the spine branches' padding against the routed H-tree
#
# Sourced by the ECO stage once the routed top's parasitics and SDC are
# read. The clock-tree stage pads each spine branch on placement estimates,
# where the H-tree's M6 and M7 wires read slower than routed. Once routed,
# the tile pins arrive earlier, and branches fed near the root are then
# late against the tiles' port registers. Here each branch's registers are
# measured at FF against the target (the tiles' mean pin arrival plus their
# latency at the port registers), and a late branch loses pads from the tap
# end of its chain, each pad by its own measured delay, while the branch
# stays within 5 ps of the target or later. Early branches are reported.
# Sets clock_eco_nets to the nets whose wires must be routed again.

set clock_eco_nets {}
set clock_eco_lines {}

proc clock_eco_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals [pin_arrivals $pin]
  if {![dict exists $arrivals FF]} {
    error "clock_eco: no FF arrival at $pin_name"
  }
  return [dict get $arrivals FF]
}

# Register clock pins below a tap, through buffers and clock gates.
proc clock_eco_flops {tap clock} {
  set names [dict create]
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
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

proc clock_eco_branches {} {
  global clock_eco_nets clock_eco_lines
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set tiles [htree_tiles]

  # targets at FF
  set targets [dict create]
  foreach clock {core_clk ring_clk} {
    set sum 0.0
    dict for {corner name} $tiles {
      set sum [expr {$sum + [clock_eco_arrival $name/$clock]}]
    }
    set latency [dict get [htree_tile_latency $clock] FF]
    dict set targets $clock [expr {$sum / [dict size $tiles] + $latency}]
  }

  # branches and their measures, all taken before any change
  set plans {}
  foreach tap [$block getInsts] {
    if {![regexp {^ctap_((core_clk|ring_clk)_\w+)$} [$tap getName] -> name clock]} continue
    set pins [clock_eco_flops $tap $clock]
    if {![llength $pins]} {
      error "clock_eco: no register below [$tap getName]"
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [dict get [pin_arrivals $pin] FF]}]
    }
    set miss [expr {$sum / [llength $pins] - [dict get $targets $clock]}]

    # the chain from the tap back to the branch's source
    set pads {}
    set driver_net [[$tap findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match "cpad_${name}_*" [$driver getName]]} break
      set delay [expr {[clock_eco_arrival [$driver getName]/Y] - [clock_eco_arrival [$driver getName]/A]}]
      lappend pads [list $driver $delay]
      set driver_net [[$driver findITerm A] getNet]
    }
    lappend plans [list $tap $name $miss $pads]
  }

  foreach plan $plans {
    lassign $plan tap name miss pads
    set removed {}
    set left $miss
    foreach pad $pads {
      lassign $pad inst delay
      if {$left - $delay < -5.0} break
      lappend removed $inst
      set left [expr {$left - $delay}]
    }
    set line [format "clock_eco: %s %+.1f ps at FF, %d of %d pads removed, about %+.1f ps left" \
      $name $miss [llength $removed] [llength $pads] $left]
    puts $line
    lappend clock_eco_lines $line
    if {![llength $removed]} continue

    # The tap takes the input of the last pad removed.
    set source_net [[[lindex $removed end] findITerm A] getNet]
    set tap_input [$tap findITerm A]
    $tap_input disconnect
    foreach inst $removed {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    $tap_input connect $source_net
    lappend clock_eco_nets $source_net
  }
}

clock_eco_branches
