# nma_tile views for the top: the LEF abstract, or Liberty at one corner

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(VIEW_DB)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

  # The bloated blockage on each layer is the box round that layer's shapes,
  # so it moves with each routing of the tile (fill reaches the edge) and a
  # top built on an earlier abstract stops matching. Each blockage is written
  # as the whole outline instead. The top may not use M1 to M5 over a tile in
  # any case, and the abstract then changes only with the tile's outline,
  # pins and layers.
  set die [ord::get_die_area]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" {*}$die]
  set input [open $::env(VIEW_OUT)]
  set lines [split [read $input] "\n"]
  close $input
  set in_obs 0
  set replaced 0
  set written {}
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "RECT"} {
      set line "     $outline"
      incr replaced
    }
    lappend written $line
  }
  if {$replaced == 0} {
    error "abstract: no blockage found in $::env(VIEW_OUT)"
  }
  set output [open $::env(VIEW_OUT) w]
  puts -nonewline $output [join $written "\n"]
  close $output
} else {
  # One corner a session: with several loaded, every view would get the slow
  # corner's clock to output. TIMING_VIEW keeps the driving cell off the
  # clocks, so the arcs leave the clock driver to the top.
  set ::env(TIMING_VIEW) 1

  # From the global route, before the detailed route, the route is made
  # again as its stage made it, before any clock is defined (the router
  # would take the tree's nets as clock nets), and the wires are estimated
  # from it. The clock-tree stage's views put the tile's port registers
  # earlier than the routed tile does, and the top balances its stations to
  # them.
  set has_spef [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
  set from_global_route [expr {!$has_spef && [string match *7_groute.odb $::env(VIEW_DB)]}]
  source [file dirname [info script]]/../common/rc.tcl
  if {$from_global_route} {
    source [file dirname [info script]]/route_layers.tcl
    global_route -congestion_iterations 30
  }

  # Clocks are propagated once the database has its tree. On ideal clocks
  # the view's clock-tree path counts the falling edge.
  set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
  read_sdc $::env(SDC)

  # The view serves both modes at the top, so the scan paths stay in it.
  unset_case_analysis [get_ports {scan_en test_mode}]

  if {$has_spef} {
    read_spef $::env(VIEW_SPEF)
  } elseif {$from_global_route} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name nma_tile_$corner -cell_name nma_tile \
    $::env(VIEW_OUT)

  # port register latency
  # The top balances its stations to the tile's clock latency at the
  # registers behind the tile's ports, so the view carries it in a comment:
  # the mean late arrival, and the mean of late and early as flat timing
  # counts it. The hold arcs would give it short, since the inputs' hold
  # buffers lengthen the arcs' data paths.
  source [file dirname [info script]]/../../scripts/clock_report.tcl
  source [file dirname [info script]]/../../scripts/port_registers.tcl
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set block [ord::get_db_block]
  set comments {}
  foreach {clock pattern} {core_clk {^(rsp_|rd_|wr_|wack_count|job_done)} ring_clk {^(ring_in_|ring_out_)}} {
    set register_clock [dict create]
    foreach pin [register_clock_pins $clock] {
      dict set register_clock [get_full_name [$pin instance]] $pin
    }
    set port_registers {}
    foreach bterm [$block getBTerms] {
      if {![regexp $pattern [$bterm getName]]} continue
      set net_name [[$bterm getNet] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach load [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
          lappend port_registers {*}[nearby_registers $load forward 6]
        }
      } else {
        foreach driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] {
          lappend port_registers {*}[nearby_registers $driver backward 6]
        }
      }
    }
    set port_registers [lsort -unique $port_registers]
    if {![llength $port_registers]} {
      error "abstract: no $clock port register found"
    }
    set late_sum 0.0
    set early_sum 0.0
    foreach name $port_registers {
      set pin [dict get $register_clock $name]
      set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
      set early_sum [expr {$early_sum + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $port_registers]
    lappend comments [format "/* port_register_latency %s late %.2f mid %.2f registers %d */" \
      $clock [expr {$late_sum / $count}] [expr {($late_sum + $early_sum) / 2.0 / $count}] $count]
  }
  set input [open $::env(VIEW_OUT)]
  set text [read $input]
  close $input
  set output [open $::env(VIEW_OUT) w]
  puts $output [join $comments "\n"]
  puts -nonewline $output $text
  close $output
}
