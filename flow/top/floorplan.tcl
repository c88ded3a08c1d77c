# nma_top floorplan

source [file dirname [info script]]/../common/openroad.tcl

read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design nma_top

set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc snap {microns step} {
  return [expr {round($microns / $step) * $step}]
}

# sizes
# Tile origins sit on multiples of 0.432 um in x and 2.16 um in y, and the
# tile outline is a multiple of both, so every mirrored copy lands on the
# top's rows (two rows apart) and on its M1 to M5 tracks.
set grid_x 0.432
set grid_y 2.16
set tile_master [[ord::get_db] findMaster nma_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set spine_width [snap $::env(TOP_SPINE_WIDTH) $grid_x]
set channel [snap $::env(TOP_CHANNEL) $grid_y]
set strip [snap $::env(TOP_STRIP) $grid_y]
set north_margin [snap $::env(TOP_NORTH_MARGIN) $grid_y]
if {$channel > 12.0} {
  error "channel of $channel um is over 12 um"
}

# The core stops one grid step short of the south and north edges, so the
# outer rails and their vias stay inside the die.
set die_width [expr {2 * $tile_width + $spine_width}]
set die_height [expr {$strip + 2 * $tile_height + $channel + $north_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $grid_y $die_width [expr {$die_height - $grid_y}]]
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $tile_width $tile_height $spine_width $channel]

# tracks
# As in the tile: from M3 up the offsets are half a pitch, so that a track
# stays a track under mirroring about either axis.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.018 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.018 -y_pitch 0.036
make_tracks M4 -x_offset 0.018 -x_pitch 0.036 -y_offset 0.024 -y_pitch 0.048
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.024 -y_pitch 0.048
make_tracks M6 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.032 -y_pitch 0.064
make_tracks M7 -x_offset 0.032 -x_pitch 0.064 -y_offset 0.032 -y_pitch 0.064
make_tracks M8 -x_offset 0.040 -x_pitch 0.080 -y_offset 0.040 -y_pitch 0.080
make_tracks M9 -x_offset 0.040 -x_pitch 0.080 -y_offset 0.040 -y_pitch 0.080

# tiles
# Each tile's spine-facing edge is its own east edge, so the west copies
# keep R0 and MX and the east copies are mirrored about the y axis.
set west_x 0.0
set east_x [expr {$tile_width + $spine_width}]
set south_y $strip
set north_y [expr {$strip + $tile_height + $channel}]
set tile_places [dict create \
  sw [list $west_x $south_y R0] \
  se [list $east_x $south_y MY] \
  nw [list $west_x $north_y MX] \
  ne [list $east_x $north_y R180]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} {
    continue
  }
  if {![regexp {^u_tile_(sw|se|nw|ne)$} [$inst getName] -> corner]} {
    error "tile instance [$inst getName] has no place in the floorplan"
  }
  lassign [dict get $tile_places $corner] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 4} {
  error "expected four tile instances, found $placed"
}

# keep-out
# The monitor's 20 x 20 um sits on the spine 30 um south of the die's center.
# It gets a hard placement blockage and an obstruction on every layer up to
# M7, which also keeps the power grid out.
set keepout_size $::env(TOP_KEEPOUT_SIZE)
set keepout_x [expr {$die_width / 2.0 - $keepout_size / 2.0}]
set keepout_y [expr {$die_height / 2.0 - $::env(TOP_KEEPOUT_SOUTH) - $keepout_size / 2.0}]
set keepout [list [dbu $keepout_x] [dbu $keepout_y] \
  [dbu [expr {$keepout_x + $keepout_size}]] [dbu [expr {$keepout_y + $keepout_size}]]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
$blockage setMaxDensity 0.0
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}
puts [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]

# rows and taps
# Rows are cut around the tiles and around the keep-out with a margin of a
# micron, so that no tap or rail stub is left at its edge.
cut_rows -halo_width_x 1.0 -halo_width_y 0.54
set margin [dbu 1.0]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 + $margin || [$box yMax] <= $keepout_y1 - $margin} {
    continue
  }
  if {[$box xMax] <= $keepout_x1 - $margin || [$box xMin] >= $keepout_x2 + $margin} {
    continue
  }
  lappend keepout_rows $row
}
foreach row $keepout_rows {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left [expr {$keepout_x1 - $margin - [$box xMin]}]
  set right [expr {[$box xMax] - $keepout_x2 - $margin}]
  odb::dbRow_destroy $row
  if {$left >= 10 * $site_width} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
      [expr {$left / $site_width}] $site_width
  }
  if {$right >= 10 * $site_width} {
    set start [expr {[$box xMax] - ($right / $site_width) * $site_width}]
    odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orient HORIZONTAL \
      [expr {$right / $site_width}] $site_width
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
source [file dirname [info script]]/pins.tcl

write_db $::env(TOP_OUT)
