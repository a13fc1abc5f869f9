# Final database, DEF and netlist, then timing on extracted parasitics
source flow/common.tcl
load_stage 11_fill 1

# extract_parasitics drops the router's patches from the block, so everything that sign-off reads is written first.
save_stage 12_final
write_db $::build_dir/final.odb
write_def $::build_dir/12_final.def
write_verilog $::build_dir/final.v
write_sdc -no_timestamp $::build_dir/12_final.sdc

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/12_final.spef
read_spef $::build_dir/12_final.spef
stage_report 12_final
