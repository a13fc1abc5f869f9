# Electrical repair, setup repair and detailed placement
source flow/common.tcl
load_stage 6_scan_stitch

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Port buffers
# Sign-off's electrical check wants a buffer between every switching port and the logic. They go in ahead of repair,
# so that repair sizes them with the rest. buffer_ports leaves out the clock port.
buffer_ports -inputs -outputs

# Reset hold in capture mode
# Capture mode times rst_n as a tester input with a hold check, and the port drives the synchronizer's first stage.
# The flow's SDC is the functional one, which has no hold check on rst_n, so hold repair never sees this path; run 3
# missed it by 0.034 ns at the fast corner. A delay cell goes in front of that pin. The functional bound on rst_n is a
# whole period, which the cell leaves nearly untouched.
insert_buffer -buffer_cell $::reset_hold_cell -load_pins [get_pins $::sync_first_stage_d] \
    -buffer_name reset_hold_delay -net_name reset_hold_net

# SRAM outputs
# An SRAM output pin allows 64 fF. Run 3's routed wire from u_bank_2's B_DOUT[6] to its mux 350 um away loaded it with
# 76 fF at the slow corner, where the global-route estimate read 33 fF: on these nets the estimate is no guide near the
# limit. Each SRAM output whose net spans more than macro_output_reach gets a buffer just outside the macro's halo, by
# its pin, and that buffer drives the long wire.
set block [ord::get_db_block]
set macro_buffers 0
foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
    set halo [expr {[[$inst getMaster] getName] eq $::metric_master ? $::metric_halo : $::bank_halo}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
        if {$span <= $::macro_output_reach} continue
        lassign [$iterm getAvgXY] ok x y
        set step [dbu [expr {$halo + 2.0}]]
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $step : [$box yMax] + $step}]
        insert_buffer -buffer_cell $::macro_output_buffer -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
            -buffer_name sram_out_buffer
        incr macro_buffers
    }
}
puts "SRAM outputs buffered by their pins: $macro_buffers"

# Electrical repair keeps part of each capacitance limit free for what the placement estimate leaves out: detours,
# coupling and the slow RC corner.
estimate_parasitics -placement
repair_design -cap_margin $::cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 7_detail_place
save_stage 7_detail_place
