# Detailed route
source flow/common.tcl
load_stage 9_global_route 1

read_guides $::build_dir/9_global_route.guide
set_routing_layers -signal $::signal_layers -clock $::signal_layers
detailed_route -output_drc $::build_dir/reports/10_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $::build_dir/reports/10_antenna.rpt

save_stage 10_detail_route
