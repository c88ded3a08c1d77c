# nma_top pin sides, sourced by the floorplan and again after the first placement

set pin_block [ord::get_db_block]
set die [$pin_block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set center_x [expr {$die_width / 2.0}]

# spine edges from the tiles
set spine_west 0.0
set spine_east $die_width
foreach inst [$pin_block getInsts] {
  if {[[$inst getMaster] getName] ne "nma_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$die xCenter]} {
    set spine_west [expr {max($spine_west, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [ord::dbu_to_microns [$box xMin]])}]
  }
}

# core_clk
# The clock enters at the spine's center line on M5, straight below the trunk.
set clock_x [expr {0.024 + round(($center_x - 0.024) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.096] -pin_size {0.024 0.192}

# rank ports
# Ranks 0 and 1 spread over the west half of the south edge and ranks 2 and 3
# over the east half, each in its own quarter, with core_rst_n beside the
# clock at the spine.
set gap 2.0
set quarter [expr {($center_x - $gap) / 2.0}]
foreach rank {0 1 2 3} {
  if {$rank < 2} {
    set from [expr {$rank * $quarter}]
  } else {
    set from [expr {$center_x + $gap + ($rank - 2) * $quarter}]
  }
  set to [expr {$from + $quarter}]
  set_io_pin_constraint -pin_names [get_ports rk${rank}_*] \
    -region [format "bottom:%.3f-%.3f" [expr {$from + 0.5}] [expr {$to - 0.5}]]
}
set_io_pin_constraint -pin_names [get_ports core_rst_n] \
  -region [format "bottom:%.3f-%.3f" [expr {$center_x - $gap}] [expr {$center_x + $gap}]]

# ring, interrupt and test ports
# They sit on the north edge within the spine, where the ring master is.
set_io_pin_constraint -pin_names [get_ports {ring_* irq scan_* test_mode}] \
  -region [format "top:%.3f-%.3f" [expr {$spine_west + 1.0}] [expr {$spine_east - 1.0}]]

# All three vertical layers take rank pins (465 to a quarter). The spacing on
# each layer is set so that a rank just fills its quarter, since the placer
# otherwise packs the pins next to their registers.
set rank_pins [llength [get_ports rk0_*]]
set spacing [expr {floor(0.95 * 3 * ($quarter - 1.0) / $rank_pins / 0.004) * 0.004}]
puts [format "rank pins: %d a quarter of %.1f um, %.3f um apart on each layer" $rank_pins $quarter $spacing]
place_pins -hor_layers {M4} -ver_layers {M3 M5 M7} -min_distance $spacing
