# nma_tile global placement

source [file dirname [info script]]/../common/openroad.tcl

read_db $::env(TILE_DIR)/3_pdn.odb
read_sdc $::env(SDC)
source [file dirname [info script]]/../common/test_controls.tcl
source [file dirname [info script]]/../common/rc.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells added here
global_connect

write_db $::env(TILE_DIR)/$::env(STAGE).odb
