# Flow settings of the rcd block, by stage

# Run
set ::threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set ::build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/rcd"}]
set ::design rcd
set ::flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]

# Kit
set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ::metric_master RM_IHPSG13_1P_256x32_c2_bm_bist
set ::site CoreSite
set ::site_width 0.48
set ::row_height 3.78

# Floorplan
# The outline is fixed at RTL freeze (commit 11bf435), from 46% of the measured area at 1.3:1.
# Empty CORE_WIDTH and CORE_HEIGHT derive it from the cell area again.
set ::core_utilization 0.46
set ::core_aspect 1.3
set ::core_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : "2018.88"}]
set ::core_height [expr {[info exists ::env(CORE_HEIGHT)] ? $::env(CORE_HEIGHT) : "1553.58"}]
set ::core_margin_x [expr {21 * $::site_width}]
set ::core_margin_y [expr {3 * $::row_height}]

# Bank number to core corner; the north pair in R0 and the south pair in MX, so that every pin edge faces the centre.
set ::bank_corners {0 {south west MX} 1 {south east MX} 2 {north west R0} 3 {north east R0}}
set ::bank_halo 10.0
set ::metric_halo 40.0
set ::min_row_width 10.0
# ABC's buffers go before the area is measured; repair buffers what needs it after placement.
set ::remove_abc_buffers 1

# Pins, all on the south edge, west to east
set ::pin_layer Metal4
set ::pin_pitch 2.0
set ::pin_width 0.70
set ::pin_depth 1.00
set ::pin_order {tone_ready tone_valid tone_last}
for {set bit 0} {$bit < 64} {incr bit} { lappend ::pin_order "tone_data\[$bit\]" }
lappend ::pin_order rpt_valid
for {set bit 0} {$bit < 64} {incr bit} { lappend ::pin_order "rpt_data\[$bit\]" }
lappend ::pin_order rpt_ready clk rst_n scan_en test_mode
for {set bit 0} {$bit < 8} {incr bit} { lappend ::pin_order "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend ::pin_order "scan_out\[$bit\]" }

# Tracks: x on the cell grid, y on the row grid
set ::track_pitch_x 0.48
set ::track_pitch_y 0.42

# Power grid
set ::rail_width 0.44
set ::top_strap_width 4.0
set ::top_strap_pitch 75.6
set ::top_strap_spacing 8.0
set ::top_strap_offset 20.0
set ::bank_strap_width 2.0
set ::bank_strap_pitch 20.0
set ::bank_strap_spacing 4.0
# Assumed chip straps on TopMetal2 that feed our TopMetal1 straps, each net at this pitch
set ::feed_pitch 150.0

# Scan
set ::scan_chains 8
set ::scan_enable_port scan_en
set ::scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# First stage of the reset synchronizer; no chain may end on it.
set ::sync_first_stage {u_reset_sync.meta_n*}
# Its data pin, behind a delay cell for the capture-mode hold of rst_n
set ::sync_first_stage_d {u_reset_sync.meta_n$_DFF_P_/D}
set ::reset_hold_cell sg13g2_dlygate4sd3_1

# Placement
set ::place_density 0.60
set ::setup_margin 0.05
set ::hold_margin 0.10
# An SRAM output whose net spans more than this (um, half perimeter) gets a buffer by its pin
set ::macro_output_reach 150.0
set ::macro_output_buffer sg13g2_buf_2
# Percent of each pin's capacitance limit that electrical repair keeps free for the routed wire and the slow RC corner
set ::cap_margin 25
# The SRAM inputs' Liberty gives no slew limit, and sign-off holds a macro pin to its tables' range (0.595 ns). An
# SRAM input whose slew at the slow corner exceeds this (ns) gets a buffer by its pin (repair_sram_input_slew).
set ::macro_input_slew 0.40
set ::macro_input_buffer sg13g2_buf_4

# Spare cells
# A grid of small clusters, for functional ECOs after release. Each cluster holds the gates of spare_mix with its own
# tie cells; the flop is clocked from the tree and reset-free by its tie.
set ::spare_columns 9
set ::spare_rows 6
set ::spare_mix {sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_a21oi_2 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_dfrbpq_1 1}
set ::spare_flop sg13g2_dfrbpq_1
set ::spare_clearance 10.0
# A spare must lie within this distance (um) of its cluster's point, and every core point outside the macros within
# spare_reach of a cluster
set ::spare_cluster_radius 25.0
set ::spare_reach 200.0

# Clock tree
set ::cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set ::cts_root_buffer sg13g2_buf_16
set ::cts_cluster_size 8
set ::cts_cluster_diameter 60
set ::cts_buffer_distance 100
# Register leaves are downsized after the tree is built, which saves about a fifth of the tree's power. A leaf keeps
# its cell where the smaller one would exceed the slew (ns, slow corner) at a clock pin or delay its registers by more
# than cts_leaf_delay (ns).
set ::cts_leaf_buffer sg13g2_buf_4
set ::cts_leaf_slew 0.15
set ::cts_leaf_delay 0.03
# The SRAM clock pins are tapped this far (ns, slow corner) ahead of the register mean. At 7.5 ns a tone bank's read
# (6.94 ns derated access, 0.40 ns register setup, 0.25 ns uncertainty) missed by 0.61 ns after placement with ideal
# clocks (run M1); the macro inputs have 5.9 ns of setup slack and need 0.85 to 1.09 ns of hold, which the lead gives
# back (the plan, *Speed grade*).
set ::sram_clock_advance 0.90
set ::clock_gate_master sg13g2_slgcp_1
set ::gate_balance_tolerance 0.05
set ::gate_delay_cell sg13g2_buf_2
set ::gate_balance_rounds 4
# Useful skew: the scheduled gates (the bank queues' and the peak search's) take delay cells (gate_delay_cell) in
# front of their clock pins until the setup slack into their registers reaches queue_slack_target (ns), while the
# slack out of them stays above queue_reserve, at most queue_delay_max cells each, and while the latest of a gate's
# registers stays within scheduled_latest_max (ns, slow corner, placement parasitics), one more cell counted as
# scheduled_step before the first has been measured. Their registers are left out of the register skew and count in the
# insertion delay (the plan, *Clocking and reset* and *Speed grade*). The plan's insertion target is 3.0 ns; the limit
# leaves 0.15 ns for the routed extraction, which put the scheduled registers' latest arrival 0.049 ns after the tree
# stage's estimate in run 22, and for the ECO stage's trim.
set ::scheduled_gates {u_ingest.gen_queue* u_peak.u_clock_gate*}
set ::queue_slack_target 0.15
set ::queue_reserve 1.0
set ::queue_delay_max 8
set ::scheduled_latest_max 2.85
set ::scheduled_step 0.10

# Routing
set ::signal_layers Metal2-Metal5
# Diode beside each SRAM input net (flow/global_route.tcl)
set ::antenna_diode sg13g2_antennanp
set ::layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
