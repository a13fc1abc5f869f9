# Register skew on the routed database, against the extracted parasitics (sourced by flow/eco.tcl)
#
# The tree stage balances the tree against placement parasitics, which on run 10's layout put the register mean at
# 2.65 ns where the routed extraction put it at 1.95, and judged whole subtrees differently: the cancel unit's tree
# stood 0.02 ns after the mean at the tree stage and 0.14 before it once routed, the slots' trees 0.11 and 0.19 after
# it. Two faults of the tree then set run 10's register skew (0.491 ns at slow, against the plan's 0.40):
#
# - Early: the tree builder hangs a few registers on nets that also drive the next level's buffers. Those registers
#   miss one buffer and switch 0.12 to 0.27 ns before the mean (most of them in the cancel unit's tree).
# - Late: its own delay buffers (delaybuf_*) and the tree stage's (gate_delay*) stand in front of some gates, sized
#   against the placement parasitics. With the routed wires, the slots' and the report head's registers came out up
#   to 0.20 ns after the mean.
#
# Here the early registers of such a mixed net get leaf buffers, one for each group of them that lie close
# together, and a delay buffer is taken out wherever
# every register below it is late by more than clock_late_limit and would still not be early without it. Arrivals
# are read at the slow corner, where the skew is largest. The new nets carry no parasitics until they are routed,
# which leaves them with their pin loads alone; they are short, since the buffers stand at their loads.

set clock_early_limit 0.10
set clock_late_limit 0.10
set clock_delay_floor -0.05
set clock_balance_rounds 3
set ::clock_leaf_reach 30
# Late leaves: a buffer above registers later than clock_late_upsize (ns after the mean) takes the next larger cell of
# clock_upsize_cells, one buffer above any register a round, unless a register below it would then come earlier than
# clock_early_limit before the mean.
set clock_late_upsize 0.18
set clock_upsize_rounds 4
set clock_upsize_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clock arrival at a register's or buffer's pin
proc clock_register_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] * 1e9}]
}

# The bank queues' registers are clocked late on purpose (useful skew, flow/cts.tcl) and count neither in the mean nor
# in the skew. Names are compared without the timer's escapes.
set ::clock_scheduled [dict create]
dict for {name flag} [scheduled_clock_pins] { dict set ::clock_scheduled [string map {\\ ""} $name] 1 }
proc clock_is_scheduled {name} {
    return [dict exists $::clock_scheduled [string map {\\ ""} $name]]
}

proc clock_register_mean {} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    set times {}
    dict for {pin corners} [dict get $found clk_core] {
        if {![clock_is_scheduled [get_full_name $pin]]} { lappend times [dict get $corners slow] }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

# Register clock pins below a clock net, through buffers and clock gates; an SRAM clock pin below adds the word macro.
proc clock_registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { lappend found macro; continue }
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

proc clock_window {pins} {
    set low ""
    set high ""
    foreach pin $pins {
        set at [clock_register_arrival $pin]
        if {$low eq "" || $at < $low} { set low $at }
        if {$high eq "" || $at > $high} { set high $at }
    }
    return [list $low $high]
}

proc clock_skew_line {label} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    set first ""
    set last ""
    dict for {pin corners} [dict get $found clk_core] {
        if {[clock_is_scheduled [get_full_name $pin]]} continue
        set at [expr {[dict get $corners slow] * 1e9}]
        if {$first eq "" || $at < [lindex $first 1]} { set first [list [get_full_name $pin] $at] }
        if {$last eq "" || $at > [lindex $last 1]} { set last [list [get_full_name $pin] $at] }
    }
    puts [format "ECO: clock %s: registers %.3f ns at slow (%s) to %.3f (%s), skew %.3f ns" $label [lindex $first 1] \
        [lindex $first 0] [lindex $last 1] [lindex $last 0] [expr {[lindex $last 1] - [lindex $first 1]}]]
}

# Registers in groups of at most cts_cluster_size whose clock pins lie within clock_leaf_reach (um, in x plus y) of
# the group's first: {x y names} for each group, x and y in database units at the group's mean
proc clock_register_groups {registers} {
    set left {}
    foreach name $registers {
        set inst [[ord::get_db_block] findInst [file dirname $name]]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend left [list $name $x $y]
    }
    set groups {}
    while {[llength $left]} {
        lassign [lindex $left 0] first fx fy
        set names {}
        set rest {}
        set sx 0
        set sy 0
        foreach item $left {
            lassign $item name x y
            if {[llength $names] < $::cts_cluster_size && abs($x - $fx) + abs($y - $fy) <= [dbu $::clock_leaf_reach]} {
                lappend names $name
                incr sx $x
                incr sy $y
            } else {
                lappend rest $item
            }
        }
        lappend groups [list [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}] $names]
        set left $rest
    }
    return $groups
}

# A delay buffer leaves the tree: its loads join its input net.
proc clock_remove_buffer {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set name [$inst getName]
    foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
        connect_pin [$input getName] $pin
    }
    delete_instance [get_cells $name]
    delete_net [$output getName]
}

sta::worst_slack_cmd max
clock_skew_line "before balancing"
set block [ord::get_db_block]

# Early registers on mixed nets
sta::worst_slack_cmd max
set mean [clock_register_mean]
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master getName] ne $::clock_gate_master} {
            lappend registers "[$inst getName]/CLK"
        } else {
            incr others
        }
    }
    if {!$others || ![llength $registers]} continue
    lassign [clock_window $registers] low high
    if {$high > $mean - $clock_early_limit} continue
    # The registers of such a net can lie far apart (run 12 had spare flops of several clusters on one net, and one
    # buffer at their centre gave them 0.19 ns of clock slew at the typical corner, over sign-off's 0.15). Each group
    # of registers within clock_leaf_reach of each other gets a buffer of its own, placed at the group, so that the
    # net's wires keep their ends and the new nets stay short. The net's fanout does not grow.
    set groups [clock_register_groups $registers]
    foreach group $groups {
        lassign $group x y names
        # One name at a time: a list of names reaches get_pins with its backslashes doubled.
        set pins {}
        foreach name $names { lappend pins [get_pins $name] }
        insert_buffer -buffer_cell $::cts_leaf_buffer -load_pins $pins -location [list [um $x] [um $y]] \
            -buffer_name eco_clock_leaf -net_name eco_clock_leaf_net
        incr leaf_buffers
    }
    puts [format "ECO: clock: %d registers on %s at %+.3f to %+.3f ns get %d leaf buffers" [llength $registers] \
        [$net getName] [expr {$low - $mean}] [expr {$high - $mean}] [llength $groups]]
}
clock_skew_line "after $leaf_buffers leaf buffers"

# Surplus delay buffers
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set mean [clock_register_mean]
    set removed {}
    set moved [dict create]
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]] && ![string match gate_delay* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        set registers [clock_registers_below $output]
        # SRAM clock pins are tapped early on purpose, the bank queues' registers late (flow/cts.tcl).
        if {![llength $registers] || "macro" in $registers} continue
        set scheduled 0
        foreach pin $registers { if {[clock_is_scheduled $pin]} { set scheduled 1; break } }
        if {$scheduled} continue
        # The input net takes the buffer's loads, within the kit's fanout limit.
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getITerms]] + [llength [$output getITerms]] - 3 > $::cts_cluster_size} continue
        # One buffer a round above any register: the arrivals below a removed buffer are stale until the next round.
        set overlap 0
        foreach pin $registers { if {[dict exists $moved $pin]} { set overlap 1; break } }
        if {$overlap} continue
        set name [$inst getName]
        set delay [expr {[clock_register_arrival $name/X] - [clock_register_arrival $name/A]}]
        lassign [clock_window $registers] low high
        if {$low - $mean < $clock_late_limit} continue
        if {$low - $delay - $mean < $clock_delay_floor} continue
        lappend removed [list $inst $name $delay $low $high [llength $registers]]
        foreach pin $registers { dict set moved $pin 1 }
    }
    foreach item $removed {
        lassign $item inst name delay low high count
        clock_remove_buffer $inst
        puts [format "ECO: clock round %d: %s (%.3f ns) taken out above %d registers at %+.3f to %+.3f ns" $round $name \
            $delay $count [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    if {![llength $removed]} break
}
clock_skew_line "after balancing"

# Late leaves
# At 7.5 ns the latest registers of run 16 (0.22 to 0.33 ns after the mean at slow, 76 registers) hung on the free
# clock's tree, where the leaves, downsized to buf_4 at the tree stage against estimated wires, stood 350 to 450 um from
# their parents (buf_8 with six or seven such leaves): 0.20 to 0.25 ns in the leaf and 0.16 to 0.21 ns in the parent.
# Neither step above reaches them, since no delay buffer stands above them. The leaf, and when it is already the largest
# cell its parent, takes the next larger cell; the wires stay as routed, and the stale ones are routed again below.
proc clock_buffer_above {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver findITerm A] ne "NULL" && [$driver findITerm X] ne "NULL"} { return $driver }
        }
    }
    return ""
}
# Clock slew
# Sign-off bounds the clock slew at 150 ps at the typical corner. In run 17 a tree-level sg13g2_buf_8 of the free clock
# drove six spare flops and one register spread over 660 um (0.275 pF): 0.243 ns at slow and 0.152 ns at typical at
# the farthest spare flop; an sg13g2_buf_16 gave 0.150 ns at slow. A clock buffer whose loads see more than
# clock_slew_limit (ns, slow; typical reads about 0.63 of slow there) takes the next larger cell, for up to two rounds,
# unless it drives an SRAM clock pin.
set clock_slew_limit 0.20
set slew_upsized 0
for {set round 0} {$round < 2} {incr round} {
    sta::worst_slack_cmd max
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        set worst_pin ""
        set macro 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1; break }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        }
        # The SRAM clock taps keep their scheduled lead; sign-off's typical-corner figures for them were within the
        # limit in every run so far.
        if {$macro || $driver eq "" || $worst <= $clock_slew_limit} continue
        set step [lsearch $clock_upsize_cells [[$driver getMaster] getName]]
        if {$step < 0 || $step == [llength $clock_upsize_cells] - 1} {
            puts [format "ECO: clock slew %.3f ns at %s, driver %s (%s) not upsized" $worst $worst_pin \
                [$driver getName] [[$driver getMaster] getName]]
            continue
        }
        set new [lindex $clock_upsize_cells [expr {$step + 1}]]
        puts [format "ECO: clock slew round %d: %.3f ns at %s; %s %s to %s" $round $worst $worst_pin \
            [$driver getName] [[$driver getMaster] getName] $new]
        $driver swapMaster [[ord::get_db] findMaster $new]
        incr changed
    }
    incr slew_upsized $changed
    if {!$changed} break
}
clock_skew_line "after $slew_upsized buffers upsized for slew"

set upsized 0
for {set round 0} {$round < $clock_upsize_rounds} {incr round} {
    set mean [clock_register_mean]
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    set late {}
    dict for {pin corners} [dict get $found clk_core] {
        set name [get_full_name $pin]
        if {[clock_is_scheduled $name]} continue
        set at [expr {[dict get $corners slow] * 1e9}]
        if {$at - $mean > $clock_late_upsize} { lappend late [list $name $at] }
    }
    set done [dict create]
    set changed {}
    foreach item [lsort -real -decreasing -index 1 $late] {
        lassign $item name at
        if {[dict exists $done [string map {\\ ""} $name]]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$inst eq "NULL"} { set inst [$block findInst [file dirname $name]] }
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        set buffer ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} continue
        # The leaf, else its parent once the leaf has the largest cell
        set step [lsearch $clock_upsize_cells [[$buffer getMaster] getName]]
        if {$step == [llength $clock_upsize_cells] - 1} {
            set buffer [clock_buffer_above $buffer]
            if {$buffer eq ""} continue
            set step [lsearch $clock_upsize_cells [[$buffer getMaster] getName]]
        }
        if {$step < 0 || $step == [llength $clock_upsize_cells] - 1} continue
        set below [clock_registers_below [[$buffer findITerm X] getNet]]
        if {"macro" in $below} continue
        set skip 0
        foreach pin $below {
            if {[clock_is_scheduled $pin] || [dict exists $done [string map {\\ ""} $pin]]} { set skip 1; break }
        }
        if {$skip} continue
        set bname [$buffer getName]
        set old [[$buffer getMaster] getName]
        set new [lindex $clock_upsize_cells [expr {$step + 1}]]
        # The timer follows the database's change of master.
        $buffer swapMaster [[ord::get_db] findMaster $new]
        lassign [clock_window $below] low high
        if {$low - $mean < -$clock_early_limit} {
            $buffer swapMaster [[ord::get_db] findMaster $old]
            continue
        }
        foreach pin $below { dict set done [string map {\\ ""} $pin] 1 }
        lappend changed [list $bname $old $new [llength $below] [expr {$at - $mean}] [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    foreach item $changed {
        lassign $item bname old new count was low high
        puts [format "ECO: clock upsize round %d: %s %s to %s above %d registers (latest %+.3f ns, now %+.3f to %+.3f)" \
            $round $bname $old $new $count $was $low $high]
    }
    incr upsized [llength $changed]
    if {![llength $changed]} break
}
clock_skew_line "after $upsized upsized buffers"
