# nma_tile power grid: M1 and M2 rails, M5 straps over cells and macros

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(TILE_DIR)/2_scan.odb
read_sdc $::env(SDC)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M5 straps run over the macros as well and are the tile's supply pins,
# which the top reaches from M6.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# The routed tile of "Tile: final stage and sign-off, run 1", with 0.12 um
# straps every 5.4 um, dropped 0.74% (VDD) and 0.55% (VSS) against 0.5%.
# On run 13's clock-tree database, OpenROAD's own analysis read 0.98% and
# 1.17% with those straps, 0.92% and 1.09% with 0.216 um ones, 0.66% and
# 0.76% with 0.12 um ones every 2.7 um, 0.65% every 1.8 um, and 0.62% and
# 0.71% with 0.216 um ones every 2.7 um ("Tile: detailed route of run 13, and
# run 14's global route"). The rails' share ends at 2.7 um, so the straps
# are 0.216 um wide every 2.7 um, which scales to about 0.47% at sign-off.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# macros
# The SRAM's supply pins are M4 stripes across its width, so the M5 straps
# above reach them with V4 vias alone.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(TILE_DIR)/$::env(STAGE).odb
