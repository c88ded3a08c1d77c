# nma_top: SPEF of the routed database, for the threshold-voltage ECO
#
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database. A database written
# after extraction has lost them, and the routing check then finds
# corner-spacing and minimum-area violations on a top that routed clean.

source [file dirname [info script]]/../common/platform.tcl

read_db $::env(TOP_IN)
set block [ord::get_db_block]
# The SPEF's names are those that the ECO stages give the nets
# (read_routed_parasitics in flow/top/rename_nets.tcl).
source [file dirname [info script]]/rename_nets.tcl
puts "extract: [rename_nets_apart_from_cells $block] nets renamed apart from cells of the same name"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_ROUTE_SPEF)
