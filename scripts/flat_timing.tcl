# Flat timing of nma_top with its four tiles in OpenSTA, one mode and corner a session (times in ps)

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
set failures 0
set started [clock seconds]

proc line {text} {
  global summary mode corner
  set text "$mode $corner $text"
  puts $text
  puts $summary $text
  flush $summary
}

proc progress {step} {
  global started
  puts [format "flat timing: %s at %d s" $step [expr {[clock seconds] - $started}]]
}

# A figure with a bound passes or fails, and one without is only reported.
proc figure {name value {relation ""} {limit ""}} {
  global failures
  if {$relation eq ""} {
    line [format "%s %.1f ps" $name $value]
    return
  }
  if {$relation eq "at_most"} {
    set passed [expr {$value <= $limit}]
    set bound "at most"
  } elseif {$relation eq "within"} {
    set passed [expr {abs($value) <= $limit}]
    set bound "within +-"
  } else {
    set passed [expr {$value >= $limit}]
    set bound "at least"
  }
  if {!$passed} {
    incr failures
  }
  line [format "%s %.1f ps, %s %g, %s" $name $value $bound $limit [expr {$passed ? "PASS" : "FAIL"}]]
}

proc cannot {name reason} {
  global failures
  incr failures
  line "$name cannot be computed: $reason, FAIL"
}

proc finish {} {
  global failures summary
  line [format "flat timing %s" [expr {$failures ? "FAIL ($failures)" : "PASS"}]]
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

proc need_file {name path} {
  if {![file isfile $path]} {
    cannot $name "no file $path"
    finish
  }
}

# register_clock_pins gives the flops of a clock, without clock gates and SRAMs.
source scripts/clock_report.tcl
source scripts/port_registers.tcl

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# The instance that launches the worst path through a pin.
proc launched_by {pin side} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL" || $path eq ""} {
    return "?"
  }
  return [get_full_name [[[$path start_path] pin] instance]]
}

# Leaf pins on a net, through the ports of the tiles on it.
proc leaf_pins {net skip} {
  set found {}
  foreach pin [get_pins -of_objects $net] {
    if {$pin eq $skip} continue
    if {[$pin is_leaf]} {
      lappend found $pin
    } elseif {[$pin is_hierarchical]} {
      lappend found {*}[leaf_pins [[$pin term] net] $pin]
    }
  }
  return $found
}

# Mean clock arrival at some register clock pins, midway between early and
# late, as the port budgets count it.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [pin_time $pin arrival_max_rise]
    set early [pin_time $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc mean_register_arrival {clock prefix} {
  set pins {}
  foreach pin [register_clock_pins $clock] {
    if {[string match $prefix/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return [mean_arrival $pins]
}

# The first [[timing.port]] entry of the mode that names a port binds it, as
# in sign-off.
proc read_port_budgets {path mode} {
  set entries {}
  set entry {}
  set handle [open $path]
  foreach text [split [read $handle] "\n"] {
    set text [string trim [lindex [split $text "#"] 0]]
    if {[string match {\[*} $text]} {
      if {[dict exists $entry name] && ![dict exists $entry skip]} {
        lappend entries $entry
      }
      set entry [expr {$text eq "\[\[timing.port\]\]" ? {} : {skip 1}}]
      continue
    }
    if {[regexp {^name\s*=\s*"([^"]+)"} $text -> name]} {
      dict set entry name $name
    } elseif {[regexp {^modes\s*=\s*\[(.*)\]} $text -> modes] && [string first "\"$mode\"" $modes] < 0} {
      dict set entry skip 1
    } elseif {[regexp {^(input_ns|output_ns)\s*=\s*\[\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $text -> key low high]} {
      dict set entry $key [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
    }
  }
  if {[dict exists $entry name] && ![dict exists $entry skip]} {
    lappend entries $entry
  }
  close $handle
  return $entries
}

# inputs
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set macro_liberty $::env(MACRO_LIB)
# Functional mode reads the scan ports' exceptions after the SDC, as sign-off does.
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_files $::env(FLAT_SDC)
} elseif {$mode eq "func"} {
  set sdc_files {constraints/nma_top_func.sdc constraints/nma_top_func_scan.sdc}
} else {
  set sdc_files [list constraints/nma_top_$mode.sdc]
}
set tile_toml [expr {[info exists ::env(FLAT_TILE_CONFIG)] ? $::env(FLAT_TILE_CONFIG) : "signoff/nma_tile.toml"}]

need_file "top netlist" $top_netlist
need_file "tile netlist" $tile_netlist
need_file "macro Liberty" $macro_liberty
foreach sdc $sdc_files {
  need_file "top constraints" $sdc
}
need_file "tile port budgets" $tile_toml

# the kit's Liberty, as the flow reads it
source flow/common/platform.tcl
set liberty_files [liberty_files $corner {LVT RVT SLVT}]
foreach file $liberty_files {
  need_file "Liberty" $file
}

# Parasitics may be left out only by naming none, so that a run on
# netlists from before routing can never pass.
foreach {name path} [list "top parasitics" $top_spef "tile parasitics" $tile_spef] {
  if {$path eq "none"} {
    cannot $name "left out on request"
  } else {
    need_file $name $path
  }
}

# Any error below still leaves a line in the summary and a failing status.
set status [catch {
  # design
  foreach file $liberty_files {
    read_liberty $file
  }
  read_liberty $macro_liberty
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design nma_top
  progress "linked"

  set tiles {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
  foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} {
      error "no instance $tile"
    }
  }

  # parasitics
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  if {$tile_spef ne "none"} {
    foreach tile $tiles {
      read_spef -path $tile $tile_spef
    }
  }
  # Drivers that reach no load (the clock trees' dummy loads) have no net to
  # annotate and are not counted.
  report_parasitic_annotation -report_unannotated > $out_dir/parasitics.rpt
  if {$top_spef ne "none" && $tile_spef ne "none"} {
    set handle [open $out_dir/parasitics.rpt]
    set count(unannotated) 0
    set count(partly) 0
    set section unannotated
    foreach text [split [read $handle] "\n"] {
      if {[string match "Found * partially unannotated drivers." $text]} {
        set section partly
        continue
      }
      if {![regexp {^ (\S+)$} $text -> name]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set net [$pin net]
      } else {
        set pin ""
        set net [get_nets -quiet $name]
      }
      if {$net eq "NULL" || ([llength $net] == 1 && ![llength [leaf_pins $net $pin]])} continue
      incr count($section)
    }
    close $handle
    foreach {section label} {unannotated "without parasitics" partly "with part of their parasitics"} {
      incr failures [expr {$count($section) > 0}]
      line "parasitics: $count($section) drivers $label, at most 0, [expr {$count($section) > 0 ? "FAIL" : "PASS"}]"
    }
  }
  progress "parasitics read"

  # constraints
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # The SRAM has a typical view only, so its own delays get 10% either way.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

  # The tile's own exceptions, as its constraints give them, on each copy.
  # Its constraints are counted first, so that an exception added there and
  # not here stops the run instead of timing a false path.
  set tile_sdc constraints/nma_tile_$mode.sdc
  set handle [open $tile_sdc]
  set exceptions [regexp -all -line {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing|set_clock_groups)\M} [read $handle]]
  close $handle
  if {$exceptions != 6} {
    error "$tile_sdc has $exceptions exceptions, and this script carries 6 of them"
  }
  foreach tile $tiles {
    # Each synchronizer's first stage may go metastable by design. The bound of
    # one core_clk period keeps the crossing wire short, and hold across the
    # asynchronous clocks means nothing.
    set synchronizer_inputs [get_cells $tile/*_sync.stage1*]
    set_max_delay 1250 -ignore_clock_latency -to $synchronizer_inputs
    set_false_path -hold -to $synchronizer_inputs

    # The job registers are copied on core_clk only after the start request has
    # come through a synchronizer, and they do not change while the job runs.
    set job_copies [get_cells [list $tile/u_job_control.kind* $tile/u_job_control.rows* $tile/u_job_control.s0_* \
      $tile/u_job_control.s1_* $tile/u_job_control.res_* $tile/u_job_control.pred_*]]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $job_copies
    set_false_path -hold -from [get_clocks ring_clk] -to $job_copies

    # The ring node copies the result counts once the synchronized core_busy
    # has fallen, and they are held from then on.
    set result_registers [get_cells $tile/u_job_control.result_*]
    set_max_delay 1250 -ignore_clock_latency -from $result_registers -to [get_clocks ring_clk]
    set_false_path -hold -from $result_registers -to [get_clocks ring_clk]
  }

  # one path group for each pair of clocks
  set clock_names {core_clk ring_clk}
  foreach launch $clock_names {
    foreach capture $clock_names {
      group_path -name ${launch}_to_$capture -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }

  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  progress "timed"
  report_checks -path_delay max -group_path_count 3 -digits 1 > $out_dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $out_dir/hold_paths.rpt
  progress "paths reported"

  # worst slack per clock pair, and of the crossings and reset pins
  # One search gives the worst path of every group. The pairs are told apart
  # by their clocks and the crossings by their bound.
  set asynchronous {}
  foreach {check side} {recovery max removal min} {
    set ends [find_timing_paths -path_group asynchronous -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      line "$check: no path"
      continue
    }
    figure $check [get_property [lindex $ends 0] slack] at_least 0
    lappend asynchronous [get_full_name [get_property [lindex $ends 0] endpoint]]
  }

  array set group_slack {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    if {[get_full_name [get_property $end endpoint]] in $asynchronous} continue
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {[$end is_path_delay]} {
      set group "crossings"
    } elseif {[catch {set group "[get_full_name [get_property $end startpoint_clock]] to\
        [get_full_name [get_property $end endpoint_clock]]"}]} {
      set group "unclocked"
    }
    set slack [get_property $end slack]
    if {![info exists group_slack($check,$group)] || $slack < $group_slack($check,$group)} {
      set group_slack($check,$group) $slack
    }
  }
  set groups {}
  foreach launch $clock_names {
    foreach capture $clock_names {
      lappend groups "$launch to $capture"
    }
  }
  foreach check {setup hold} {
    foreach group [concat $groups crossings unclocked] {
      if {[info exists group_slack($check,$group)]} {
        figure "$check $group" $group_slack($check,$group) at_least 0
      } elseif {$group ne "unclocked"} {
        line "$check $group: no path"
      }
    }
  }
  progress "groups"

  # tile ports and the pins on either side of each
  set core_ports {^(rsp_|rd_|wr_|wack_count|job_done)}
  foreach tile $tiles {
    set ports($tile) {}
    foreach pin [get_pins $tile/*] {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      set inner [leaf_pins [[$pin term] net] $pin]
      set outer [leaf_pins [$pin net] $pin]
      if {$direction eq "input"} {
        set loads {}
        foreach load $inner {
          if {[get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
        set drivers {}
      } else {
        set loads {}
        foreach load $outer {
          if {[get_property $load direction] eq "input"} {
            lappend loads $load
          }
        }
        set drivers {}
        foreach driver $inner {
          if {[get_property $driver direction] eq "output"} {
            lappend drivers $driver
          }
        }
      }
      lappend ports($tile) [list $name $direction $loads $drivers]
    }
  }
  progress "ports traced"

  # station and tile boundary
  # The worst path across each tile's core ports is found at the ports' pins.
  # Inputs are judged at the first pins inside the tile and outputs at the
  # first pins outside, so every path that crosses the edge is seen.
  foreach tile $tiles {
    set station u_station_[string range $tile 7 end]
    foreach {check side property} {setup max slack_max hold min slack_min} {
      foreach direction {input output} {
        set worst ""
        foreach port $ports($tile) {
          lassign $port name port_direction loads
          if {$port_direction ne $direction || ![regexp $core_ports $name]} continue
          foreach load $loads {
            set slack [pin_time $load $property]
            if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
              set worst [list $slack $load]
            }
          }
        }
        set label [expr {$direction eq "input" ? "$station to $tile" : "$tile to $station"}]
        if {$worst eq ""} {
          cannot "$check $label" "no timed path across the core ports"
          continue
        }
        lassign $worst slack load
        figure "$check $label (from [launched_by $load $side])" $slack at_least 0
      }
    }
  }
  progress "boundary"

  # station branches
  # Each station's registers are held against the tile's port registers, those
  # up to six cells behind the core inputs and ahead of the core outputs.
  if {$mode eq "func"} {
    set register_clock {}
    foreach pin [register_clock_pins core_clk] {
      dict set register_clock [get_full_name [$pin instance]] $pin
    }
    foreach tile $tiles {
      set station u_station_[string range $tile 7 end]
      set port_registers {}
      foreach port $ports($tile) {
        lassign $port name direction loads drivers
        if {![regexp $core_ports $name]} continue
        if {$direction eq "input"} {
          foreach load $loads {
            lappend port_registers {*}[nearby_registers $load forward 6]
          }
        } else {
          foreach driver $drivers {
            lappend port_registers {*}[nearby_registers $driver backward 6]
          }
        }
      }
      set tile_pins {}
      foreach name [lsort -unique $port_registers] {
        lappend tile_pins [dict get $register_clock $name]
      }
      set station_pins {}
      dict for {name pin} $register_clock {
        if {[string match $station.* $name]} {
          lappend station_pins $pin
        }
      }
      set tile_mean [mean_arrival $tile_pins]
      set station_mean [mean_arrival $station_pins]
      if {$tile_mean eq "" || $station_mean eq ""} {
        cannot "$station branch" "[llength $station_pins] station and [llength $tile_pins] port registers with a clock arrival"
        continue
      }
      figure "$tile port registers ([llength $tile_pins]) mean clock arrival" $tile_mean
      figure "$station registers ([llength $station_pins]) mean clock arrival" $station_mean
      if {$corner eq "FF"} {
        figure "$station branch against $tile port registers" [expr {$station_mean - $tile_mean}] within 10
      } else {
        figure "$station branch against $tile port registers" [expr {$station_mean - $tile_mean}]
      }
    }
    progress "station branches"
  }

  # port budgets, setup at SS and hold at FF
  # Clocks and the test controls, which case analysis holds, have no budget.
  # tile_id is tied at the top, and the scan ports are held in functional
  # mode. In shift mode scan_en holds every scan mux on SI, so an input that
  # reaches only D pins has no timed path there.
  if {$mode in {func shift}} {
    set unbudgeted [expr {$mode eq "func" ? {^(core_clk|ring_clk|scan_en|test_mode|tile_id|scan_)} \
      : {^(core_clk|ring_clk|scan_en|test_mode|tile_id)}}]
    set budgets [read_port_budgets $tile_toml $mode]
    if {![llength $budgets]} {
      error "no \[\[timing.port\]\] entry in $tile_toml"
    }
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set uncertainty_setup 35.0
    set uncertainty_hold 10.0
    set port_table [open $out_dir/ports.tsv w]
    puts $port_table "tile\tport\tentry\tdirection\tclock\tside\tseen_ps\tbudget_ps"
    foreach tile $tiles {
      foreach clock $clock_names {
        set mean($clock) [mean_register_arrival $clock $tile]
        if {$mean($clock) eq ""} {
          error "$tile has no $clock register with a clock arrival"
        }
        figure "$tile $clock mean register arrival" $mean($clock)
      }

      array unset worst_seen
      array unset timed
      array unset direction_of
      array unset untimed
      foreach port $ports($tile) {
        lassign $port name direction loads drivers
        if {[regexp $unbudgeted $name]} continue
        set entry ""
        foreach candidate $budgets {
          if {[string match [dict get $candidate name] [regsub {\[.*} $name ""]]} {
            set entry $candidate
            break
          }
        }
        set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
        if {$entry eq "" || ![dict exists $entry $key]} {
          cannot "$tile $name budget" "no \[\[timing.port\]\] entry gives its $key"
          continue
        }
        lassign [dict get $entry $key] budget_min budget_max
        set limit [expr {$side eq "max" ? $budget_max : $budget_min}]
        # Chain 11 shifts on ring_clk, as the tile's SDC times it.
        set clock [expr {[regexp {^(ring_|scan_(in|out)\[11\])} $name] ? "ring_clk" : "core_clk"}]
        set period [get_property [get_clocks $clock] period]

        # An input is measured by its arrival at the first pins inside, so the
        # tile's own wire from its edge counts outside, to the safe side. An
        # output is measured by the required time at the first pins outside,
        # carried back to its driver by the driver's own arrival, so the wire
        # across the edge counts outside too.
        set seen {}
        foreach load $loads {
          if {$direction eq "input"} {
            set slack [pin_time $load slack_$side]
            set rise [pin_time $load arrival_${side}_rise]
            set fall [pin_time $load arrival_${side}_fall]
            if {$slack eq "" || $rise eq ""} continue
            set time [expr {$fall eq "" ? $rise : ($side eq "max" ? max($rise, $fall) : min($rise, $fall))}]
            lappend seen [expr {$time - $mean($clock)}]
          } else {
            set slack [pin_time $load slack_$side]
            if {$slack eq ""} continue
            foreach driver $drivers {
              set time [pin_time $driver arrival_${side}_rise]
              if {$time eq ""} continue
              if {$side eq "max"} {
                lappend seen [expr {$period + $mean($clock) - $uncertainty_setup - ($time + $slack)}]
              } else {
                lappend seen [expr {$mean($clock) + $uncertainty_hold - ($time - $slack)}]
              }
            }
          }
        }

        set slot "[dict get $entry name] $direction $side"
        set direction_of($slot) $direction
        if {![llength $seen]} {
          lappend untimed($slot) $name
          continue
        }
        set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$seen] : [tcl::mathfunc::min {*}$seen]}]
        puts $port_table [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f" $tile $name [dict get $entry name] $direction \
          $clock $side $value $limit]
        set timed($slot) 1
        if {![info exists worst_seen($slot)] || ($side eq "max" && $value > [lindex $worst_seen($slot) 0])
            || ($side eq "min" && $value < [lindex $worst_seen($slot) 0])} {
          set worst_seen($slot) [list $value $limit $name]
        }
      }

      foreach slot [lsort [array names worst_seen]] {
        lassign $worst_seen($slot) value limit name
        figure "$tile $slot budget, worst $name" $value [expr {$side eq "max" ? "at_most" : "at_least"}] $limit
      }
      # A constant port has no path, but every entry must have some.
      foreach slot [lsort [array names untimed]] {
        set names $untimed($slot)
        if {[info exists timed($slot)]} {
          line "$tile $slot budget: [llength $names] constant ports without a path, such as [lindex $names 0]"
        } elseif {$mode eq "shift" && $direction_of($slot) eq "input"} {
          line "$tile $slot budget: none of its [llength $names] ports has a timed path in shift mode"
        } else {
          cannot "$tile $slot budget" "none of its [llength $names] ports has a timed path"
        }
      }
    }
    close $port_table
    progress "budgets"
  }

  # clock figures
  # Skew is the spread of the late arrival over every flop of the clock,
  # tiles and spine together. The SRAM clock pins come early by design, so
  # they are reported beside it and left out of it. Insertion and the tap
  # spread are bound at SS, where they are largest.
  if {$mode eq "func"} {
    foreach clock $clock_names {
      set arrivals {}
      set part_arrivals [dict create]
      foreach pin [register_clock_pins $clock] {
        set time [pin_time $pin arrival_max_rise]
        if {$time eq ""} continue
        lappend arrivals $time
        set part [lindex [split [get_full_name $pin] /] 0]
        dict lappend part_arrivals [expr {$part in $tiles ? "tiles" : "spine"}] $time
      }
      if {![llength $arrivals]} {
        cannot "$clock insertion" "no flop has an arrival"
        continue
      }
      set latest [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set label "$clock insertion to the latest of [llength $arrivals] flops"
      if {$corner eq "SS"} {
        figure $label $latest at_most 600
      } else {
        figure $label $latest
      }
      figure "$clock earliest flop arrival" $earliest
      if {$clock eq "core_clk"} {
        figure "$clock skew across the hierarchy" [expr {$latest - $earliest}] at_most 100
      } else {
        figure "$clock flop arrival spread" [expr {$latest - $earliest}]
      }
      dict for {part times} $part_arrivals {
        figure "$clock $part flops ([llength $times]) from" [tcl::mathfunc::min {*}$times]
        figure "$clock $part flops ([llength $times]) to" [tcl::mathfunc::max {*}$times]
      }

      set macro_times {}
      foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {![string match fakeregfile* [get_property [$pin instance] ref_name]]} continue
        set time [pin_time $pin arrival_max_rise]
        if {$time ne ""} {
          lappend macro_times $time
        }
      }
      if {[llength $macro_times]} {
        figure "$clock SRAM clock pins ([llength $macro_times]) from" [tcl::mathfunc::min {*}$macro_times]
        figure "$clock SRAM clock pins ([llength $macro_times]) to" [tcl::mathfunc::max {*}$macro_times]
      }

      set taps {}
      foreach tile $tiles {
        set pin [get_pins $tile/$clock]
        set times {}
        foreach load [leaf_pins [[$pin term] net] $pin] {
          set time [pin_time $load arrival_max_rise]
          if {$time ne ""} {
            lappend times $time
          }
        }
        if {![llength $times]} {
          cannot "$tile $clock tap" "no arrival inside the tile's clock pin"
          continue
        }
        set tap [tcl::mathfunc::max {*}$times]
        figure "$tile $clock tap" $tap
        lappend taps $tap
      }
      if {[llength $taps] == [llength $tiles]} {
        set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        if {$corner eq "SS"} {
          figure "$clock tap spread" $spread at_most 20
        } else {
          figure "$clock tap spread" $spread
        }
      }
    }
    progress "clocks"
  }
} message]
if {$status} {
  cannot "flat timing" [lindex [split $message "\n"] 0]
}

finish
