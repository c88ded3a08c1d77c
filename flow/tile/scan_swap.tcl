# Scan flops in place of plain flops, ahead of placement

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(TILE_DIR)/1_floorplan.odb
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# Every flop but a synchronizer's first stage goes on a chain. Its scan input
# takes the flop's own output until the chains are stitched, which loads each
# output with one scan input as the chains will.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} continue
  set name [$inst getName]
  if {[string match {*_sync.stage1*} $name]} {
    lappend kept $name
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output_net
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap: $swapped flops swapped to SDFHx1, $plain plain flops left ([llength $kept] synchronizer first stages)"
if {$plain != [llength $kept]} {
  error "scan_swap: [expr {$plain - [llength $kept]}] plain flops are neither swapped nor synchronizer stages"
}

write_db $::env(TILE_DIR)/$::env(STAGE).odb
