# Electrical repair, setup repair and detailed placement
source flow/common.tcl
load_stage 6_scan_stitch

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Spare cells
# One cluster at the centre of each tile of a spare_columns x spare_rows grid over the core. A centre that falls on a
# macro or its halo moves to the macro's edge that faces the core's centre. The gates are dont_touch so that repair
# neither sizes nor removes them; the flops are not, because a dont_touch sink stops the tree builder.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / double($::spare_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($::spare_rows)}]
set clock_net [[$block findBTerm clk] getNet]
set keepouts {}
foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
    set halo [expr {[[$inst getMaster] getName] eq $::metric_master ? $::metric_halo : $::bank_halo}]
    set reach [dbu [expr {$halo + $::spare_clearance}]]
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spares 0
for {set row 0} {$row < $::spare_rows} {incr row} {
    for {set column 0} {$column < $::spare_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set y [expr {$y < $centre_y ? $y1 : $y0 - [dbu $::row_height]}]
            }
        }
        # Two rows of cells side by side from the cluster's point, each row with its own tie-low cell. With one tie
        # net for the whole cluster, run 6's router left one such net as two paths that touched only end to end, and
        # extraction lost the upper row's part.
        set cluster "spare_${column}_${row}"
        set spare_count [tcl::mathop::+ {*}[dict values $::spare_mix]]
        set upper_start [expr {$spare_count / 2}]
        set high [odb::dbNet_create $block ${cluster}_high]
        set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${cluster}_tie_high]
        [$tie_high findITerm L_HI] connect $high
        set rows {}
        foreach half {0 1} {
            set low($half) [odb::dbNet_create $block ${cluster}_low_$half]
            set tie_low [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${cluster}_tie_low_$half]
            [$tie_low findITerm L_LO] connect $low($half)
            dict lappend rows $half $tie_low
        }
        dict lappend rows 1 $tie_high
        set index 0
        foreach {master count} $::spare_mix {
            for {set copy 0} {$copy < $count} {incr copy} {
                set half [expr {$index >= $upper_start}]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_cell_$index]
                incr index
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    switch [$mterm getName] {
                        CLK { $iterm connect $clock_net }
                        RESET_B { $iterm connect $high }
                        default { $iterm connect $low($half) }
                    }
                }
                dict lappend rows $half $inst
                incr spares
            }
        }
        dict for {half cells} $rows {
            set offset 0
            foreach inst $cells {
                $inst setLocation [expr {$x + $offset}] [expr {$y + $half * [dbu $::row_height]}]
                $inst setPlacementStatus PLACED
                incr offset [[$inst getMaster] getWidth]
            }
        }
    }
}
# Supply pins first, since global_connect skips a dont_touch instance
global_connect
set_dont_touch [get_nets spare_*]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $::spare_flop} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "Spare cells: $spares in [expr {$::spare_rows * $::spare_columns}] clusters"
detailed_placement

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
legalize

estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
remove_rebuffer_chains
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 7_detail_place
save_stage 7_detail_place
