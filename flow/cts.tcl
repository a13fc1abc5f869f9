# Clock tree, early SRAM clocks, then setup and hold repair against the built tree
source flow/common.tcl
load_stage 7_detail_place

set block [ord::get_db_block]
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# SRAM clock pins leave the clock net while the tree is built, so that the tree doesn't balance them with the registers.
set sram_clocks {}
set sram_roots {}
foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm
        dict set sram_roots $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# The kit's fanout limit of 8 applies to clock nets too.
clock_tree_synthesis -buf_list $::cts_buffers -root_buf $::cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $::cts_cluster_size \
    -sink_clustering_max_diameter $::cts_cluster_diameter \
    -distance_between_buffers $::cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register leaves
# The tree builder drives each register cluster with a buf_8, or with the root buffer in small gated trees, which is far
# more than eight clock pins need. We downsize these leaves and put the old cell back wherever a clock pin below would
# see more than cts_leaf_slew at the slow corner, or would switch more than cts_leaf_delay later than before, so that
# the downsizing leaves the skew as the tree builder made it.
proc register_leaves {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set pins {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] eq $::clock_gate_master || [[$iterm getMTerm] getName] ne "CLK"} {
                set pins {}
                break
            }
            lappend pins "[[$iterm getInst] getName]/CLK"
        }
        if {[llength $pins]} { lappend found [list $inst $pins] }
    }
    return $found
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach name $pins { set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}] }
    return $latest
}

set leaves [register_leaves]
set resized {}
foreach leaf $leaves {
    lassign $leaf inst pins
    set cell [[$inst getMaster] getName]
    if {$cell eq $::cts_leaf_buffer} continue
    lappend resized [list $inst $pins $cell [latest_arrival $pins]]
}
foreach item $resized {
    replace_cell [get_cells [[lindex $item 0] getName]] $::cts_leaf_buffer
}
estimate_parasitics -placement

set slow_scenes [sta::find_scenes slow]
set restored 0
foreach item $resized {
    lassign $item inst pins cell before
    set slew 0.0
    foreach name $pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        foreach edge {rise fall} { set slew [expr {max($slew, [$vertex slew_scenes_string $edge $slow_scenes max 0 4])}] }
    }
    if {$slew > $::cts_leaf_slew || [latest_arrival $pins] > $before + $::cts_leaf_delay} {
        replace_cell [get_cells [$inst getName]] $cell
        incr restored
    }
}
estimate_parasitics -placement
puts [format "%d register leaves, %d now %s, %d kept their cell" [llength $leaves] [expr {[llength $resized] - $restored}] \
    $::cts_leaf_buffer [expr {[llength $leaves] - [llength $resized] + $restored}]]

# Each SRAM clock pin joins the output of the clock buffer nearest to it among those of its own tree that switch at least
# sram_clock_advance before the register mean. The read path and the SRAM input hold both gain from the early edge.
# The walk follows every buffer, because the tree builder's own delay buffers (delaybuf_*) can stand in front of the
# register tree, and a walk over clkbuf_* alone then offers only the gates' tree, far from the SRAMs.
proc tree_buffers {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found $inst
            lappend nets [$output getNet]
        }
    }
    return $found
}

set register_mean [mean_clock_arrival clk_core slow]
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [tree_buffers [dict get $sram_roots $iterm]] {
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        if {$arrival eq "" || $arrival > $register_mean - $::sram_clock_advance} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best [$inst findITerm X]; set best_distance $distance }
    }
    if {$best eq ""} { error "no clock buffer switches $::sram_clock_advance ns before the register mean" }
    $iterm connect [$best getNet]
    puts [format "%s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$best getNet] getName] [um $best_distance]]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Gated branches
# The tree builder clocks each gate from its own estimate of the subtree below it. On the detailed placement of run 4
# the cancel unit's 623 registers came out 0.16 ns ahead of the register mean, which alone set the slow-corner skew.
# In each round a gate whose registers average more than gate_balance_tolerance early gets a clock buffer in front of
# its clock pin. Late gates are left as they are: moving a gate's clock pin up the tree loaded the nets above it with
# long wires, which made its neighbours late in turn.
proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    if {[lindex $nets 0] eq "NULL"} { return {} }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

proc mean_arrival {pins corner} {
    # The arrivals are read from the timer's paths, which an edit of the tree leaves stale until timing is updated.
    sta::worst_slack_cmd max
    set total 0.0
    foreach name $pins {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}]
    }
    return [expr {$total / [llength $pins] * 1e9}]
}

set gates {}
foreach gate [masters_named $::clock_gate_master] {
    set pins [gated_registers $gate]
    if {[llength $pins]} { lappend gates [list $gate $pins] }
}
for {set round 0} {$round < $::gate_balance_rounds} {incr round} {
    set register_mean [mean_clock_arrival clk_core slow]
    set changed 0
    foreach item $gates {
        lassign $item gate pins
        set late [expr {[mean_arrival $pins slow] - $register_mean}]
        if {$late < -$::gate_balance_tolerance} {
            insert_buffer -buffer_cell $::gate_delay_cell -load_pins [get_pins [$gate getName]/CLK] -buffer_name gate_delay
            puts [format "round %d: %s %+.3f ns, buffer added" $round [$gate getName] $late]
            incr changed
        }
    }
    estimate_parasitics -placement
    puts "gate balancing round $round: $changed gates changed"
    if {!$changed} break
}
set register_mean [mean_clock_arrival clk_core slow]
foreach item $gates {
    lassign $item gate pins
    puts [format "%s: %d registers, %+.3f ns against the register mean" [$gate getName] [llength $pins] \
        [expr {[mean_arrival $pins slow] - $register_mean}]]
}
legalize

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $::flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scheduled gates (useful skew)
# The turn-back path from the framing pipeline's partial products through the rounding adders into the bank queues'
# words is the longest logic path of the block. At 7.5 ns it missed by 0.22 ns after placement with ideal clocks
# (run M1), and neither stage around it has room: the partial-product registers had 0.09 ns. The queues' words feed
# only the bank ports' A registers through one multiplexer (4.9 ns of slack at placement). The peak search's
# threshold, the region's energy sum times its factor loaded into the bar at the search's start, missed by 0.57 ns
# after the tree in trial T12 (a 32 x 8 product in one cycle); the peak search's own outputs are registered and read
# by the control unit and the report unit only after the search is done. So each scheduled gate takes delay cells in
# front of its clock pin until the worst setup slack into its registers reaches queue_slack_target, while the worst
# slack out of them stays above queue_reserve, and while the latest of its registers stays within
# scheduled_latest_max: the plan's insertion target of 3.0 ns counts every register, these too. Release 2.0 added two
# such cells to the queue gates in the ECO stage; here the tree stage places them, so that repair, routing and the
# tree's own checks see them, and the ECO stage adds none.
proc worst_register_slack {clock_pins pin_name} {
    set worst 1e9
    foreach name $clock_pins {
        set slack [get_property [get_pins [file dirname $name]/$pin_name] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst setup slack of the paths from these registers to endpoints outside them: paths that end below the same gate
# keep their slack when the gate's clock moves, so they do not limit the delay.
proc worst_slack_out {clock_pins} {
    set members [dict create]
    set cells {}
    foreach name $clock_pins {
        dict set members [string map {\\ ""} [file dirname $name]] 1
        lappend cells [get_cells [file dirname $name]]
    }
    set file $::build_dir/reports/8_cts_scheduled_paths.rpt
    file mkdir [file dirname $file]
    report_checks -from $cells -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} continue
        set owner [string map {\\ ""} [file dirname $endpoint]]
        if {[dict exists $members $owner]} continue
        return $slack
    }
    return 1e9
}
set queue_gates {}
foreach gate [masters_named $::clock_gate_master] {
    if {![scheduled_gate [$gate getName]]} continue
    lappend queue_gates [list $gate [gated_registers $gate]]
}
if {[llength $queue_gates] != 5} { error "[llength $queue_gates] scheduled gates, not five (four bank queues, peak)" }
# A gate whose last delay cell gained less than 0.02 ns into its registers stops: its worst path into them starts
# below the same gate, where the delay moves launch and capture alike. A gate also stops where one more cell would
# take the latest of its registers past scheduled_latest_max (ns, slow corner): the step is what its last cell moved
# them, or scheduled_step before its first.
set queue_cells 0
set last_into [dict create]
set latest_before [dict create]
for {set round 0} {$round < $::queue_delay_max} {incr round} {
    set changed 0
    foreach item $queue_gates {
        lassign $item gate pins
        set into [worst_register_slack $pins D]
        set out [worst_slack_out $pins]
        puts [format "scheduled round %d: %s: %.3f ns into its registers, %.3f ns out of them" $round [$gate getName] \
            $into $out]
        set name [$gate getName]
        if {[dict exists $last_into $name] && $into < [dict get $last_into $name] + 0.02} continue
        dict set last_into $name $into
        if {$into >= $::queue_slack_target || $out < $::queue_reserve} continue
        set latest [latest_arrival $pins]
        set step $::scheduled_step
        if {[dict exists $latest_before $name]} { set step [expr {$latest - [dict get $latest_before $name]}] }
        if {$latest + $step > $::scheduled_latest_max} {
            puts [format "scheduled round %d: %s stops at its latest register, %.3f ns (next cell %.3f ns, limit %.2f)" \
                $round $name $latest $step $::scheduled_latest_max]
            continue
        }
        dict set latest_before $name $latest
        insert_buffer -buffer_cell $::gate_delay_cell -load_pins [get_pins [$gate getName]/CLK] -buffer_name scheduled_delay \
            -net_name scheduled_delay_net
        incr changed
        incr queue_cells
    }
    estimate_parasitics -placement
    if {!$changed} break
}
puts "scheduled gates: $queue_cells delay cells in front of the four bank queue gates and the peak search's"
foreach item $queue_gates {
    lassign $item gate pins
    puts [format "%s: latest register %.3f ns at slow" [$gate getName] [latest_arrival $pins]]
}
legalize
estimate_parasitics -placement

repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $::hold_margin
legalize

# Rebuffer chains out (flow/common.tcl), then hold again
if {[remove_rebuffer_chains]} {
    repair_timing -hold -hold_margin $::hold_margin
    legalize
}
check_placement -verbose

estimate_parasitics -placement
stage_report 8_cts
save_stage 8_cts

# SRAM clock arrivals against the register mean, midway between early and late
set report [open $::build_dir/reports/8_cts_sram_clocks.rpt w]
foreach corner {slow fast} {
    puts $report [format "%s corner: register mean %.3f ns" $corner [mean_clock_arrival clk_core $corner]]
    foreach iterm $sram_clocks {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set vertex [lindex [[get_pins $name] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]
        puts $report [format "  %-36s %.3f ns" $name [expr {$arrival * 1e9}]]
    }
}
close $report
