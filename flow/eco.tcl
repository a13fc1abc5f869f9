# Timing ECO on the routed database against extracted parasitics, then the final database, netlist and parasitics
source flow/common.tcl
source flow/spef.tcl
load_stage 12_final 1
set block [ord::get_db_block]

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set_routing_layers -signal $::signal_layers -clock $::signal_layers
foreach corner {slow fast} {
    write_corner_spef $::build_dir/12_final.spef $::build_dir/12_final_$corner.spef $corner
    read_spef -corner $corner $::build_dir/12_final_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Unjoined parasitics
# Now and then the router leaves a net's wire as two paths that touch only end to end. The layout is connected, but
# extraction follows the paths and leaves part of the net without resistors, which sign-off rejects (run 6 had one
# such net). Those nets are routed again below, and the final extraction must have none.
proc unjoined_nets {spef} {
    set names [string trim [exec python3 scripts/spef_opens.py $spef]]
    return [expr {$names eq "" ? {} : [split $names \n]}]
}
set unjoined [unjoined_nets $::build_dir/12_final.spef]
puts "ECO: [llength $unjoined] nets with unjoined parasitics $unjoined"

# Every net's pins and their places, to find the wires that the edits leave stale
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName] $x $y"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

remove_fillers
set before [net_pins]
global_route -start_incremental

# Clock nets over the kit's fanout limit
# The tree builder can give a small gated tree a root that drives sixteen buffers (run 10, the report head's tree).
# The loads go behind new buffers in groups of the limit, which the net then drives.
set clock_split_buffer sg13g2_buf_8
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[llength $loads] <= $::cts_cluster_size} continue
    for {set first 0} {$first < [llength $loads]} {incr first $::cts_cluster_size} {
        set group [lrange $loads $first [expr {$first + $::cts_cluster_size - 1}]]
        insert_buffer -buffer_cell $clock_split_buffer -load_pins [get_pins $group] -buffer_name eco_clock_split \
            -net_name eco_clock_split_net
    }
    puts "ECO: [$net getName] drove [llength $loads] loads, now in groups of $::cts_cluster_size behind new buffers"
}

# Register skew, against the extracted parasitics: early registers on mixed nets get leaf buffers, surplus delay
# buffers above late registers come out. The bank queues' registers are clocked late on purpose (useful skew, placed by
# the tree stage) and are left alone.
source flow/clock_balance.tcl

# Repair against the extracted parasitics
# Every buffer less is a net less to route again, so the hold margin is smaller than the flow's. Sign-off's extraction
# read run 10's worst path 0.12 ns slower than this stage's own, so setup is repaired with more margin.
set hold_margin 0.03
set setup_margin 0.15
# The electrical repair here splits nets that the antenna diodes took over the fanout limit, and times the new nets on
# their pins alone: in run 17 it chose an sg13g2_buf_1 for a net that came out at 0.129 pF once routed (0.81 ns of
# slew, -0.427 ns at sign-off). Its buffers are therefore at least sg13g2_buf_4.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -cap_margin $::cap_margin
unset_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_sram_input_slew
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
clock_skew_line "after repair"

# Stale wires go, so that the router takes those nets afresh.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $unjoined} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "ECO: $touched nets to route again"
global_route -end_incremental

# The router repeats its first passes even with nothing to do, so it runs only after an edit.
if {$touched} {
    detailed_route -output_drc $::build_dir/reports/13_eco_drc.rpt -droute_end_iter 64 -verbose 1

    # Antennas, as after the first detailed route
    set round 0
    while {[check_antennas] && $round < 3} {
        repair_antennas
        detailed_route -output_drc $::build_dir/reports/13_eco_drc.rpt -droute_end_iter 64 -verbose 1
        incr round
    }
}

# Later rounds: sizing against the ECO's own extraction
# The nets that the repair above makes carry no extracted parasitics, so the repair timed them on their pins alone. In
# run 17 the electrical repair split a net that an antenna diode had taken over the fanout limit with an sg13g2_buf_1,
# whose new net carried 0.129 pF once routed (0.81 ns of slew): sign-off read -0.427 ns where this stage had read
# +0.200 ns. (Estimating such nets from the placement under the extraction stops the resizer with EST-0104.)
# The routed result is therefore extracted and read per corner, and while setup misses, it is repaired by sizing and pin
# swaps alone, which add no net; the cells that change are legalized and their nets routed again. At most two rounds.
set eco_round 1
while {$touched && $eco_round <= 2} {
    read_child_parasitics $::build_dir/13_eco_round_$eco_round
    puts "ECO: round $eco_round extracted"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    if {[sta::worst_slack_cmd max] >= 0} break
    set before [net_pins]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.08 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
    legalize
    check_placement -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "ECO: round $eco_round: $touched nets to route again"
    global_route -end_incremental
    if {$touched} {
        detailed_route -output_drc $::build_dir/reports/13_eco_drc.rpt -droute_end_iter 64 -verbose 1
        set round 0
        while {[check_antennas] && $round < 3} {
            repair_antennas
            detailed_route -output_drc $::build_dir/reports/13_eco_drc.rpt -droute_end_iter 64 -verbose 1
            incr round
        }
    }
    incr eco_round
}
check_antennas -report_file $::build_dir/reports/13_eco_antenna.rpt

filler_placement $::fill_cells
global_connect
check_placement

# The final set, written ahead of extraction, which drops the router's patches from the block
save_stage 13_eco
write_db $::build_dir/final.odb
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v
write_sdc -no_timestamp $::build_dir/final.sdc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/final.spef
set unjoined [unjoined_nets $::build_dir/final.spef]
if {[llength $unjoined]} { error "final.spef leaves pins unjoined on [llength $unjoined] nets: [lrange $unjoined 0 9]" }
# The stage's report reads each corner's scaled copy, as sign-off does. Up to run 17 it read the nominal extraction for
# both corners, which put run 17's worst setup path at -0.179 ns where sign-off read -0.427 ns.
foreach corner {slow fast} {
    write_corner_spef $::build_dir/final.spef $::build_dir/final_$corner.spef $corner
    read_spef -corner $corner $::build_dir/final_$corner.spef
    file delete $::build_dir/final_$corner.spef
}
stage_report 13_eco
