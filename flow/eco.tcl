# Metal-only ECO on the final database; the edits go where marked
source flow/common.tcl
load_stage 12_final 1
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

# Edits: reconnect spares or resize here, and list every net whose pins changed or moved.
set touched_nets {}

foreach name $touched_nets { odb::dbWire_destroy [[$block findNet $name] getWire] }
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5
filler_placement $::fill_cells
global_connect

save_stage 13_eco
write_def $::build_dir/13_eco.def
