# Antenna repair on the routed wires
source flow/common.tcl
load_stage 10_detail_route 1

read_guides $::build_dir/9_global_route.guide
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# The detailed router breaks a few of the ratios that global routing had met. Diodes go on those nets and the router
# runs again, which repeats its first passes, so we stop after three rounds.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::build_dir/reports/10_1_antenna_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
}
check_antennas -report_file $::build_dir/reports/10_1_antenna.rpt
check_placement -verbose
global_connect

save_stage 10_1_antenna
