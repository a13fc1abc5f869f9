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

# Antenna diodes at the SRAM inputs
# The kit's antenna deck counts a driver that only a higher metal joins as protection of a gate; a stricter reading of
# the deck does not, and on release 2.0's layout it marked one net into a tone bank's data input (u_bank_2's
# port_b_data[12] into B_DIN[12], ratio 212.7 against 200). The router decides which layer reaches such a pin first,
# so every signal net into an SRAM input, found by query, gets one sg13g2_antennanp beside its first macro pin, just
# outside the macro's halo, which protects the pin on its own layer whatever the router does.
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set diodes 0
foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
    set halo [expr {[[$inst getMaster] getName] eq $::metric_master ? $::metric_halo : $::bank_halo}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set protected 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::antenna_diode} { set protected 1; break }
        }
        if {$protected} continue
        lassign [$iterm getAvgXY] ok x y
        set step [dbu [expr {$halo + 2.0}]]
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $step : [$box yMax] + $step}]
        set diode [odb::dbInst_create $block $diode_master sram_input_diode_$diodes]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
puts "SRAM input diodes: $diodes"
global_connect
legalize
check_placement -verbose

global_route -congestion_report_file $::build_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report 9_global_route_unrepaired

# Timing repair
# Routed wires read about 0.6 ns worse than the placement estimate on the long adder paths, so we repair against the
# routes here, before detailed routing fixes the wires.
global_route -start_incremental
repair_design -cap_margin $::cap_margin
repair_sram_input_slew
repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
remove_rebuffer_chains global_routing
repair_timing -hold -hold_margin $::hold_margin
legalize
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
