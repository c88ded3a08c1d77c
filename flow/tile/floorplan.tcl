# nma_tile floorplan: outline, tracks, macros, pins and taps

source [file dirname [info script]]/../common/openroad.tcl

read_verilog $::env(NETLIST)
link_design nma_tile
read_sdc $::env(SDC)

# ABC's buffers are sized for no wire at all; placement buffers afresh.
remove_buffers

# outline
# The core is sized for 53% utilization (cells, taps and macros) from the
# synthesized netlist, with the flops counted at their scan size and 2% for
# taps, and then rounded up to a near-square of 0.432 um by 2.16 um steps, so
# the four mirrored copies land on the top's sites, rows and M1 to M5 pitches.
# The core is inset by whole rows and sites.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flop_count
    }
  }
}
set scan_growth [expr {$flop_count * (1.35 - 1.08) * 0.27}]
set core_side [expr {sqrt((1.02 * ($cell_area + $scan_growth) + $macro_area) / 0.53)}]
set inset_x 0.864
set inset_y 1.08
set die_width [expr {0.432 * ceil(($core_side + 2 * $inset_x) / 0.432)}]
set die_height [expr {2.16 * ceil(($core_side + 2 * $inset_y) / 2.16)}]
puts [format "floorplan: cells %.0f um2 (%d flops, %.0f um2 more as scan flops), macros %.0f um2, die %.3f x %.3f um" \
  $cell_area $flop_count $scan_growth $macro_area $die_width $die_height]

set core_left $inset_x
set core_bottom $inset_y
set core_right [expr {$die_width - $inset_x}]
set core_top [expr {$die_height - $inset_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks
# M1 and M2 follow the cells. From M3 up the offsets are half a pitch, so a
# track stays a track when the tile is mirrored in x or y.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.018 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.018 -y_pitch 0.036
make_tracks M4 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.024 -y_pitch 0.048

# macros by role
set line_buffer {}
set key_memories {}
set sum_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {[string match *line_buffer* $name]} {
    lappend line_buffer $inst
  } elseif {[regexp {bank\D*(\d+)} $name -> bank]} {
    if {[string match *key* $name]} {
      dict set key_memories $bank $inst
    } else {
      dict set sum_memories $bank $inst
    }
  } else {
    error "floorplan: macro $name belongs to neither the line buffer nor a bank"
  }
}
set line_buffer [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_buffer]
if {[llength $line_buffer] != 4 || [dict size $key_memories] != 4 || [dict size $sum_memories] != 4} {
  error "floorplan: expected 4 line-buffer macros and 4 banks of 2, found [llength $line_buffer], [dict size $key_memories] and [dict size $sum_memories]"
}

# macro grid
set macro_width 8.36
set macro_height 33.6
set site_width 0.054
set row_height 0.27
proc snap {value pitch origin} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# west half: the banks
# Two columns of two banks. A bank is its key memory (pins west) and its sum
# memory (pins east) back to back, with the bank logic on both pin edges.
# The strips west of, between and east of the columns hold that logic. The
# width left over by the six macro columns is shared by five strips, and the
# unpacker's strip gets a third more than the others.
set strip [expr {($core_right - $core_left - 6 * $macro_width) / 5.33}]
set bank_strip $strip
set bank_gap [expr {($core_top - $core_bottom - 2 * $macro_height) / 3}]
set column_x [list [expr {$core_left + $bank_strip}] \
  [expr {$core_left + 2 * $bank_strip + 2 * $macro_width}]]
set row_y [list [expr {$core_bottom + $bank_gap}] \
  [expr {$core_bottom + 2 * $bank_gap + $macro_height}]]
foreach bank {0 1 2 3} {
  set x [snap [lindex $column_x [expr {$bank % 2}]] $site_width $core_left]
  set y [snap [lindex $row_y [expr {$bank / 2}]] $row_height $core_bottom]
  place_macro -macro_name [[dict get $key_memories $bank] getName] \
    -location [list $x $y] -orientation R0
  place_macro -macro_name [[dict get $sum_memories $bank] getName] \
    -location [list [expr {$x + ceil($macro_width / $site_width) * $site_width}] $y] -orientation MY
}

# east half: the line buffer
# Two columns of two macros with their pins facing each other across the
# unpacker. The east column backs onto the port strip. A gap between the
# lower and upper macro of each column lets the response bus run west from
# the middle of the port band. It is 19.44 um wide, since a narrower gap
# crowds its west mouth with routing markers, by the macro corners, where
# the bus turns among the macros' pins.
set port_strip $strip
set fill_gap 19.44
set east_column [snap [expr {$core_right - $port_strip - $macro_width}] $site_width $core_left]
set west_column [snap [expr {$core_left + 3 * $strip + 4 * $macro_width}] $site_width $core_left]
set lower_y $core_bottom
set upper_y [snap [expr {$core_bottom + $macro_height + $fill_gap}] $row_height $core_bottom]
foreach inst $line_buffer place [list \
    [list $west_column $lower_y MY] [list $west_column $upper_y MY] \
    [list $east_column $lower_y R0] [list $east_column $upper_y R0]] {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# The gap between each column's macros carries the response bus west from
# the port band. A soft blockage keeps global placement out of each gap,
# because logic placed there leaves routing markers at the gaps' mouths by
# the macros' pin edges.
foreach x [list $west_column $east_column] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x * $microns)}] [expr {round(($lower_y + $macro_height) * $microns)}] \
    [expr {round(($x + $macro_width) * $microns)}] [expr {round($upper_y * $microns)}]]
  $blockage setSoft
}

# pins
# Every pin is on the east edge, which faces the spine, on M4 tracks. The
# core-domain band is at the south end, in data-flow order from the bottom
# (responses into the line buffer first), the clocks are in the middle and
# the ring and test pins in the north part. Buses keep their bit order.
# Pins stand at least three tracks apart, so that two M4 tracks pass between
# neighbours, and the core band reaches up to the clocks. Packed at two
# tracks' pitch, the band crowds the corner of the edge and the detailed
# route's violations gather there.
set pin_depth 0.192
set pin_width 0.024
set track_pitch 0.048
set track_offset 0.024
proc place_pin_column {ports bottom top} {
  global die_width pin_depth pin_width track_pitch track_offset
  set count [llength $ports]
  set step [expr {$track_pitch * max(3, floor(($top - $bottom) / $count / $track_pitch))}]
  if {$count * $step > $top - $bottom + 1e-6} {
    error "floorplan: $count pins do not fit between $bottom and $top um"
  }
  set y [snap $bottom $track_pitch $track_offset]
  foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - $pin_depth / 2}] $y] \
      -pin_size [list $pin_depth $pin_width]
    set y [expr {$y + $step}]
  }
}

proc port_names {groups} {
  set names {}
  foreach group $groups {
    set bits {}
    foreach port [get_ports $group] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}
set core_band [port_names {rsp_data rsp_slot rsp_valid wack_count rd_credit wr_credit core_rst_n
  rd_req_valid rd_req_rank rd_req_slot rd_req_addr wr_req_valid wr_req_rank wr_req_addr wr_req_mask
  wr_req_data job_done}]
set ring_band [port_names {ring_rst_n ring_in_valid ring_in_ready ring_in_first ring_in_data
  ring_out_valid ring_out_ready ring_out_first ring_out_data tile_id scan_en test_mode scan_in scan_out}]
set placed [expr {[llength $core_band] + [llength $ring_band] + 2}]
if {$placed != [llength [get_ports *]]} {
  error "floorplan: [expr {[llength [get_ports *]] - $placed}] ports have no place on the edge"
}

# The clocks sit in the middle of the edge, where the top's tree taps.
set clock_y [snap [expr {$die_height / 2}] $track_pitch $track_offset]
place_pin_column $core_band [expr {$core_bottom + 1.0}] [expr {$clock_y - 3.0}]
place_pin_column $ring_band [expr {0.56 * $die_height}] [expr {$core_top - 1.0}]
place_pin_column core_clk $clock_y [expr {$clock_y + 1.0}]
place_pin_column ring_clk [expr {$clock_y + 2.4}] [expr {$clock_y + 3.4}]

# taps
# Rows are cut a little clear of every macro. Each row segment still gets a
# tap at both ends, since the tap doubles as end cap, so the strips between
# macros stay within reach of a tap.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# The end pins of each memory are left by wires that turn round the macro's
# corners, where the detailed route otherwise leaves spacing and short
# markers against the macro's pins and the cells' pins beyond. Global
# placement keeps out of 4 um round both corners of each pin edge, so those
# turns have free tracks. The line buffer's macros get the same, since its
# upper macros' lower pin corners, at the gaps' west mouths, drew markers
# of their own.
# The blockages are soft, because hard ones hold taps and end caps that the
# placement check then rejects.
set memories $line_buffer
foreach bank {0 1 2 3} {
  lappend memories [dict get $key_memories $bank] [dict get $sum_memories $bank]
}
set core_box [$block getCoreArea]
foreach memory $memories {
  set box [$memory getBBox]
  set pin_edge [expr {[$memory getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  foreach {low high} [list \
      [expr {max([$core_box yMin], [$box yMin] - round(2.16 * $microns))}] [expr {[$box yMin] + round(3.24 * $microns)}] \
      [expr {[$box yMax] - round(3.24 * $microns)}] [expr {min([$core_box yMax], [$box yMax] + round(2.16 * $microns))}]] {
    set corner_blockage [odb::dbBlockage_create $block \
      [expr {$pin_edge - round(4 * $microns)}] $low [expr {$pin_edge + round(4 * $microns)}] $high]
    $corner_blockage setSoft
  }
}

write_db $::env(TILE_DIR)/$::env(STAGE).odb
