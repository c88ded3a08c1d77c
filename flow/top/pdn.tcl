# nma_top power grid

source [file dirname [info script]]/../common/openroad.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_IN)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and strip
# M1 and M2 rails follow the rows, so they stop at the tiles and the keep-out.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5

# M6 and M7 cross the tiles and feed their M5 straps
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# mesh
# M8 and M9 follow the bumps, 16 um pads at 50 um per rail. One pair of
# 1.6 um straps every 12.5 um leaves VSS over its 2.5% drop, even with every
# pad over two straps of its rail. M9 is thin on this kit and the layers
# allow no strap over 2 um, so the pairs come every 6.25 um. Each rail then
# has twice the metal, and each pad covers two or three straps of its own
# rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.5 -pitch 6.25 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.5 -pitch 6.25 -offset 3.0

# vias
# Cut pitches above M5 keep the via arrays within the kit's cut spacing
# (V6 at 0.078 um, V8 at 0.114 um), which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells nma_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The kit's LEF gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' values, kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(TOP_OUT)
