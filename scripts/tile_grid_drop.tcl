# Supply drop of the tile under another M5 strap grid, for comparing grids
#
# Reads a tile database after its tree, builds the tile's grid again with
# M5 straps of WIDTH um every PITCH um (PITCH=base keeps the database's own
# grid) and runs OpenROAD's drop analysis on VDD and VSS at SS with its
# default activity. Only the ratios between grids mean anything: sign-off
# reads the drop at TT on the routed tile with its own activity.
#
#   ODB=build/tile/6_cts.odb PITCH=2.7 WIDTH=0.216 LIB_DIR=build/lib \
#     openroad -no_init -no_splash -exit scripts/tile_grid_drop.tcl

set flow_dir [file dirname [info script]]/../flow
source $flow_dir/common/openroad.tcl
read_db $::env(ODB)
read_sdc [file dirname [info script]]/../constraints/nma_tile_func.sdc
source $flow_dir/common/rc.tcl
set pitch $::env(PITCH)
if {$pitch ne "base"} {
  pdngen -ripup
  pdngen -reset
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name tile -voltage_domains CORE -pins M5
  add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid tile -layer M5 -width $::env(WIDTH) -spacing 0.072 -pitch $pitch -offset 0.3
  add_pdn_connect -grid tile -layers {M1 M2}
  add_pdn_connect -grid tile -layers {M2 M5}
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid macros -layers {M4 M5}
  pdngen
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net
}
