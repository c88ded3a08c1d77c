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
# The M5 straps are 0.12 um every 5.4 um. Their IR drop is over the 0.5%
# budget, and that stays open. A tighter pitch lowers the drop more than
# wider straps do, but its via stacks from M2 to M5 on every rail take M3
# capacity and add routing markers on M3, V3 and M4. Routing is the tile's
# blocker, so the pitch stays at 5.4 um.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# macros
# The SRAM's supply pins are M4 stripes across its width, so the M5 straps
# above reach them with V4 vias alone. The core grid keeps 1 um clear of
# the pin edges, but only 0.3 um of the top and bottom edges, so that the
# first row's rail beside a macro (0.83 to 0.95 um off it) gets its own
# via stacks: with 1 um all round, that rail was fed along its length from
# beyond the macro's ends, and tile run 24's worst drop (0.969%) sat on it
# above and below bank 3's and bank 1's memories.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 0.3 1.0 0.3}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(TILE_DIR)/$::env(STAGE).odb
