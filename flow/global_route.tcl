# Global route, timing repair on its parasitics, then antenna repair
source flow/common.tcl
load_stage 8_cts 1
set block [ord::get_db_block]

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $::signal_layers -clock $::signal_layers
dict for {layer adjustment} $::layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# No signal crosses an SRAM. Metal2 and Metal3 are in the macros' obstructions already; Metal4 and Metal5 lose their capacity here.
foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
    set box [$inst getBBox]
    foreach layer {Metal4 Metal5} {
        set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
            -layer $layer -adjustment 1.0
    }
}

global_route -congestion_report_file $::build_dir/reports/9_congestion.rpt -verbose
set_wire_rc -signal -layer Metal3
estimate_parasitics -global_routing
stage_report 9_global_route_unrepaired

# Timing repair
# Routed wires read about 0.6 ns worse than the placement estimate on the long adder paths, so we repair against the
# routes here, before detailed routing fixes the wires.
global_route -start_incremental
repair_design -cap_margin $::cap_margin
repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::build_dir/reports/9_congestion_repaired.rpt
check_placement -verbose

# Antennas
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
global_connect

estimate_parasitics -global_routing
stage_report 9_global_route
save_stage 9_global_route
write_guides $::build_dir/9_global_route.guide
