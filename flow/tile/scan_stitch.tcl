# Scan chains of nma_tile, stitched by location on the placed database

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(TILE_DIR)/5_place.odb

set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

# chain plan
# Chain numbers are the scan port bits of each clock domain.
set chain_plan {
  core_clk {0 1 2 3 4 5 6 7 8 9 10}
  ring_clk {11}
}
set max_chain_length 1000

# The serpentine runs along bands of eight rows (2.16 um), one band left to
# right and the next right to left.
set band_height [expr {8 * 270}]

# clock domain of a net
# A flop's clock comes from a port through clock gates and buffers. An
# inverter on the way would put falling-edge flops into a rising-edge chain,
# so the stitching stops on one.
proc clock_root {net} {
  global clock_roots
  set start $net
  set trail {}
  while {1} {
    if {[info exists clock_roots($net)]} {
      set root $clock_roots($net)
      break
    }
    lappend trail $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$start getName] passes [$inst getName] ($master)"
    }
  }
  foreach visited $trail {
    set clock_roots($visited) $root
  }
  return $root
}

# scan flops by domain
set domain_flops [dict create]
foreach domain [dict keys $chain_plan] {
  dict set domain_flops $domain {}
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFH} $master]} {
    if {[regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master]} {
      incr plain_flops
    }
    continue
  }
  set name [$inst getName]
  if {[string match {*_sync.stage1*} $name]} {
    error "scan_stitch: synchronizer first stage $name is a scan flop"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $domain]} {
    error "scan_stitch: $name is clocked from $domain, which has no chains"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domain_flops $domain [list $band $key $inst]
}

# scan enable
# Placement has buffered scan_en, so a scan enable counts as connected when
# it reaches the port through buffers. Any other is moved to the port.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_nets($scan_enable_net) 1
proc reaches_scan_enable {net} {
  global scan_enable_nets
  set trail {}
  set found 0
  while {$net ne "NULL"} {
    if {[info exists scan_enable_nets($net)]} {
      set found $scan_enable_nets($net)
      break
    }
    lappend trail $net
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  foreach visited $trail {
    set scan_enable_nets($visited) $found
  }
  return $found
}

# port buffers
# Placement buffered the ports that had logic, and the scan ports had none
# then. Each scan port gets its own buffer here, since sign-off wants one
# between every port and its flops. The buffer on a scan input stands by its
# port; the one on a scan output by the chain's last flop, whose output also
# feeds the logic. RVT buffers, since the scan input paths are short and
# hold-critical.
set db [ord::get_db]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers {}
proc add_port_buffer {name input_net x y} {
  global block port_buffer_master port_buffers
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_buffer]
  set output_net [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  return $output_net
}
proc port_place {bterm} {
  global block
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$box xMin], [$core xMax] - [$::port_buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$::port_buffer_master getHeight])}]
  return [list $x $y]
}

# stitching
set chain_file [open $scan_dir/chains.txt w]
puts $chain_file "# chain position clock flop"
set summary {}
set moved_enables 0
set dropped_ties 0
foreach {domain chains} $chain_plan {
  set flops [lsort -integer -index 1 [dict get $domain_flops $domain]]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count == 0} {
    error "scan_stitch: no scan flops on $domain"
  }
  if {$count > $chain_count * $max_chain_length} {
    error "scan_stitch: $count flops on $domain do not fit $chain_count chains of $max_chain_length"
  }

  set first 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {($count * ($index + 1)) / $chain_count}]
    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in_port getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in_port connect $previous_net
    }
    set previous_net [add_port_buffer scan_in_$chain $previous_net {*}[port_place $scan_in_port]]
    set previous_place {}
    set wire_length 0
    for {set position 0} {$first + $position < $last} {incr position} {
      set inst [lindex $flops [expr {$first + $position}] 2]
      set name [$inst getName]

      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net

      set enable [$inst findITerm SE]
      if {![reaches_scan_enable [$enable getNet]]} {
        $enable disconnect
        $enable connect $scan_enable_net
        incr moved_enables
      }

      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_chain${chain}_$position"]
        $output connect $previous_net
      }

      set box [$inst getBBox]
      set place [list [$box xMin] [$box yMin]]
      if {$previous_place ne {}} {
        incr wire_length [expr {abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
      }
      set previous_place $place
      puts $chain_file "$chain $position $domain $name"
    }

    # The RTL ties scan_out low, and placement gave each bit its own tie
    # cell. The tie and its net go, and the port takes the last output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
          error "scan_stitch: scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
        incr dropped_ties
      }
      $port disconnect
      odb::dbNet_destroy $port_net
    }
    $port connect [add_port_buffer scan_out_$chain $previous_net {*}$previous_place]

    lappend summary [format "chain %2d  %-8s %4d flops  %7.1f um" $chain $domain $position [expr {$wire_length / 1000.0}]]
    set first $last
  }
}
close $chain_file

# checks and summary
foreach line $summary {
  puts "scan_stitch: $line"
}
puts "scan_stitch: $plain_flops plain flops off the chains, $dropped_ties tie cells removed, $moved_enables scan enables moved to the port"
puts "scan_stitch: [llength $port_buffers] port buffers"
set chain_total 0
foreach {domain chains} $chain_plan {
  incr chain_total [llength $chains]
}
if {[llength $port_buffers] != 2 * $chain_total} {
  error "scan_stitch: expected [expr {2 * $chain_total}] port buffers, made [llength $port_buffers]"
}
detailed_placement
check_placement
set loose 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "scan_stitch: $loose scan flops still feed their own scan input"
}

write_db $scan_dir/5_scan.odb
