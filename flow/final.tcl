# Routed database, then timing on extracted parasitics
source flow/common.tcl
load_stage 11_fill 1

# extract_parasitics drops the router's patches from the block, so the database is written first.
save_stage 12_final
write_sdc -no_timestamp $::build_dir/12_final.sdc

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/12_final.spef
read_spef $::build_dir/12_final.spef
stage_report 12_final
