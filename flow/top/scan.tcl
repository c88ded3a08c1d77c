# Scan chains of the spine on the placed nma_top: swap, stitch by location, legalise

source [file dirname [info script]]/../common/openroad.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_SCAN_IN)
read_sdc $::env(TOP_SDC)
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set scan_dir $::env(TOP_SCAN_DIR)
file mkdir $scan_dir

# chain plan
# Chain numbers are the top's scan port bits. The spine's ring domain is a
# small fraction of its flops and fits one chain, so the core domain gets the
# other eleven.
set chain_plan {
  core_clk {48 49 50 51 52 53 54 55 56 57 58}
  ring_clk {59}
}
set max_chain_length 1000
set band_height [expr {8 * 270}]

# input database
# A placement made before the tiles had their twelve chains has fewer scan
# ports and leaves the tiles' scan pins open, which no stitching can repair.
foreach port {scan_in scan_out} {
  if {[$block findBTerm "${port}\[59\]"] eq "NULL"} {
    error "top_scan: $::env(TOP_SCAN_IN) has no ${port}\[59\]; the placement is older than the netlist"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} {
      error "top_scan: [$inst getName] pin [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# scan enable
# The port may have an input buffer. The flops join the net behind it, and
# repair_design below gives the new loads their tree.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITerms]
if {[llength $port_loads] == 1} {
  set buffer [[lindex $port_loads 0] getInst]
  if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
    set scan_enable_net [[$buffer findITerm Y] getNet]
  }
}

# swap
# Each DFFHQN becomes the SDFH of the same drive and flavour in the same spot.
# A synchronizer's first stage stays a plain flop and off the chains, and the
# reset synchronizers' flops have asynchronous resets, which no scan flop has.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[string match {*_sync.stage1*} $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "top_scan: no scan twin for $master_name"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "top_scan: $swapped flops swapped to SDFH, $plain plain flops left ([llength $kept] synchronizer first stages)"

# clock domain of a net
# The root is the clock port behind clock gates and buffers. An inverter on
# the way would put falling-edge flops on a rising-edge chain, so it stops.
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
      error "top_scan: clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "top_scan: clock net [$start getName] passes [$inst getName] ($master)"
    }
  }
  foreach visited $trail {
    set clock_roots($visited) $root
  }
  return $root
}

# clock branch of a flop
# The clock tree gives each clock gate a branch of its own, and the
# ungated registers a branch for each station and for the spine south and
# north of the keep-out's middle. Neighbours on a chain in two branches have
# little common clock path, so their shift paths take a large share of the
# hold buffers. Each chain runs through one branch's flops before it moves
# to the next.
set keepout_middle ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    set box [$blockage getBBox]
    set keepout_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$keepout_middle eq ""} {
  error "top_scan: no keep-out blockage in the database"
}
proc clock_branch {inst} {
  global keepout_middle
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        return "gate [$driver getName]"
      }
    }
  }
  if {[regexp {^u_station_(\w+)\.} [$inst getName] -> corner]} {
    return "station $corner"
  }
  return [expr {[lindex [$inst getLocation] 1] < $keepout_middle ? "south" : "north"}]
}

# scan flops by domain, branch by branch, each branch in serpentine order
# over bands of eight rows; the branches follow one another by the place of
# their first flop in that same order
set domain_flops [dict create]
foreach domain [dict keys $chain_plan] {
  dict set domain_flops $domain {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match {*_sync.stage1*} $name]} {
    error "top_scan: synchronizer first stage $name is a scan flop"
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $domain]} {
    error "top_scan: $name is clocked from $domain, which has no chains"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domain_flops $domain [list $band $key $inst [clock_branch $inst]]
}

# stitching
set chain_file [open $scan_dir/chains.txt w]
puts $chain_file "# chain position clock flop"
set summary {}
set dropped_ties 0
set port_buffers 0
foreach {domain chains} $chain_plan {
  set flops [lsort -integer -index 1 [dict get $domain_flops $domain]]
  set flops [lsort -integer -index 0 $flops]
  set branch_order {}
  set branch_flops [dict create]
  foreach flop $flops {
    set branch [lindex $flop 3]
    if {![dict exists $branch_flops $branch]} {
      lappend branch_order $branch
    }
    dict lappend branch_flops $branch $flop
  }
  set flops {}
  foreach branch $branch_order {
    lappend flops {*}[dict get $branch_flops $branch]
  }
  puts "top_scan: $domain flops in [llength $branch_order] clock branches"
  set count [llength $flops]
  set chain_count [llength $chains]
  if {$count == 0} {
    error "top_scan: no scan flops on $domain"
  }
  if {$count > $chain_count * $max_chain_length} {
    error "top_scan: $count flops on $domain do not fit $chain_count chains of $max_chain_length"
  }

  set first 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {($count * ($index + 1)) / $chain_count}]

    # The spine's scan inputs have no load before stitching, so no net either.
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$input_port getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $previous_net
    }

    set previous_place {}
    set wire_length 0
    for {set position 0} {$first + $position < $last} {incr position} {
      set inst [lindex $flops [expr {$first + $position}] 2]
      set scan_input [$inst findITerm SI]
      $scan_input connect $previous_net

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
      puts $chain_file "$chain $position $domain [$inst getName]"
    }

    # The RTL ties the spine's scan outputs low. Placement may have put a port
    # buffer behind the tie, which stays and takes the chain's last output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set sink NULL
    if {$port_net ne "NULL"} {
      set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1} {
        error "top_scan: scan_out\[$chain\] has [llength [$port_net getITerms]] pins on its net"
      }
      set driver_inst [[lindex $drivers 0] getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^BUF} $driver_master]} {
        set sink [$driver_inst findITerm A]
        set tie_net [$sink getNet]
        incr port_buffers
      } elseif {[string match TIE* $driver_master]} {
        set tie_net $port_net
      } else {
        error "top_scan: scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master)"
      }
      set tie_drivers [lmap iterm [$tie_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $tie_drivers] != 1 || ![string match TIE* [[[lindex $tie_drivers 0] getMaster] getName]]} {
        error "top_scan: scan_out\[$chain\] is not tied off before stitching"
      }
    }
    if {$sink ne "NULL"} {
      $sink connect $previous_net
    } else {
      if {$port_net ne "NULL"} {
        $port disconnect
      }
      $port connect $previous_net
    }

    # A tie cell whose last load has gone is removed with its net.
    if {$port_net ne "NULL"} {
      set tie [lindex $tie_drivers 0]
      set tie_output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set tie_output_net [$tie_output getNet]
      if {$tie_output_net eq "NULL" || [llength [$tie_output_net getITerms]] + [llength [$tie_output_net getBTerms]] <= 1} {
        odb::dbInst_destroy $tie
        if {$tie_output_net ne "NULL"} {
          odb::dbNet_destroy $tie_output_net
        }
        incr dropped_ties
      }
    }

    lappend summary [format "chain %2d  %-8s %4d flops  %7.1f um" $chain $domain $position [expr {$wire_length / 1000.0}]]
    set first $last
  }
}
close $chain_file

foreach line $summary {
  puts "top_scan: $line"
}
puts "top_scan: $port_buffers port buffers now driven by chains, $dropped_ties tie cells removed"

# checks
set loose 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL" || $net eq [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "top_scan: $loose scan flops have no chain input"
}
for {set chain 48} {$chain < 60} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "top_scan: scan_out\[$chain\] is still tied"
    }
  }
}

# test control trees and legalisation
# The functional constraints hold scan_en and test_mode at 0, and
# repair_design leaves a constant net alone, so the case is lifted while it
# buffers them. The scan flops are a quarter wider than the plain ones.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

write_db $scan_dir/3_scan.odb

# reports
estimate_parasitics -placement
set report_dir $scan_dir/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/scan_slack.rpt
report_tns >> $report_dir/scan_slack.rpt
report_worst_slack -min >> $report_dir/scan_slack.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format end -group_path_count 3 >> $report_dir/scan_slack.rpt
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format end -group_path_count 3 >> $report_dir/scan_slack.rpt
report_checks -path_delay max -to [get_ports scan_out] -format end -group_path_count 3 >> $report_dir/scan_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/scan_drv.rpt
utl::teeStringBegin
report_design_area
set area_report [open $report_dir/scan_area.rpt w]
puts $area_report [utl::teeStringEnd]
close $area_report
