# SPEF of a final database, with the extraction of the tile's route stage

source [file dirname [info script]]/../flow/common/platform.tcl

read_db $::env(HANDOFF_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
