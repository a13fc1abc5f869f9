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
# Each corner reads its scaled copy, as sign-off does (up to run 17 both read the nominal extraction).
source flow/spef.tcl
foreach corner {slow fast} {
    write_corner_spef $::build_dir/12_final.spef $::build_dir/12_final_$corner.spef $corner
    read_spef -corner $corner $::build_dir/12_final_$corner.spef
}
stage_report 12_final
