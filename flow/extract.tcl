# The kit's extraction of a routed database at nominal, written as SPEF, in a process of its own (sourced by nothing;
# run by flow/spef.tcl's extract_in_child). extract_parasitics drops the router's patches from the block it reads, so
# a stage that goes on editing its block extracts a copy here.
source flow/common.tcl
read_libraries
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
