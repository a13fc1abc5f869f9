# Final database and handy views
source flow/common.tcl
load_stage 11_fill 1

save_stage 12_final
write_db $::build_dir/final.odb
write_def $::build_dir/12_final.def
write_verilog $::build_dir/12_final.v
write_sdc -no_timestamp $::build_dir/12_final.sdc
