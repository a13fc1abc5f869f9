# Shared steps of the OpenROAD stages
source flow/settings.tcl
set_thread_count $::threads

proc read_libraries {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::sram_dir/lef/$::bank_master.lef
    read_lef $::sram_dir/lef/$::metric_master.lef

    define_corners slow fast
    read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::bank_master}_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::metric_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::sram_dir/lib/${::bank_master}_fast_1p32V_m55C.lib
    read_liberty -corner fast $::sram_dir/lib/${::metric_master}_fast_1p32V_m55C.lib
}

# Wire parasitics for the estimates of placement, the tree and global routing: the project's own values, fitted to the
# kit's extraction of a routed layout of this block (flow/wire_rc.tcl). The platform's values put the registers' mean
# clock arrival 0.7 ns later than the extraction on release 2.0's layout.
proc read_constraints {} {
    read_sdc $::flow_sdc
    source flow/wire_rc.tcl
}

# Setup repair can string dozens of rebuffer cells along a side path and then fail on it (at 7.5 ns, 35 in a row on
# a CORDIC path and 19 on a peak-search path after placement, 26 on a cancel path after global routing). A chain is a
# run of at least three rebuffer cells in series, each driving the next one alone; those cells come out and setup is
# repaired once more by sizing and pin swaps alone. Rebuffer cells outside chains stay: in trial T15 taking every one
# out of the global-route stage cost 0.6 ns there. remove_buffers with no names strips every buffer, the clock tree
# too, so it runs only on a list. PARASITICS is placement or global_routing, as the stage estimates them. Returns the
# number of buffers removed.
proc rebuffer_chain_cells {} {
    set next [dict create]
    set has_previous [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match rebuffer* $name]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] } }
        if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} continue
        dict set next $name [[lindex $loads 0] getName]
        dict set has_previous [[lindex $loads 0] getName] 1
    }
    set found {}
    dict for {head following} $next {
        if {[dict exists $has_previous $head]} continue
        set run [list $head]
        set cell $head
        while {[dict exists $next $cell]} {
            set cell [dict get $next $cell]
            lappend run $cell
        }
        if {[llength $run] >= 3} { lappend found {*}$run }
    }
    return $found
}

# Legalization that keeps the spare cells where the placement stage put them, so that a tree or repair buffer that lands
# in a cluster pushes other cells aside instead. Run 20's tree stage moved spare_7_2_cell_3 by 19 um and left that
# cluster 26.0 um wide against the spare plan's 25 (floorplan check, spare_spread). The spares are LOCKED only for the
# call; the database keeps them PLACED.
proc legalize {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend spares $inst
        }
    }
    detailed_placement
    foreach inst $spares { $inst setPlacementStatus PLACED }
}

proc remove_rebuffer_chains {{parasitics placement}} {
    set chains [rebuffer_chain_cells]
    if {[llength $chains]} {
        remove_buffers {*}$chains
        estimate_parasitics -$parasitics
        repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp -sequence "sizeup,swap"
    }
    puts "rebuffer chains: [llength $chains] buffers removed"
    return [llength $chains]
}

# Stages after the clock tree read the port budgets against the built tree.
proc load_stage {name {clock_tree_built 0}} {
    read_libraries
    read_db $::build_dir/$name.odb
    if {$clock_tree_built} { set ::clock_tree_built 1 }
    read_constraints
    if {$clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {name} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} { global_connect }
    write_db $::build_dir/$name.odb
}

proc stage_report {name} {
    set file $::build_dir/reports/$name.rpt
    file mkdir [file dirname $file]
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow >> $file
    report_checks -path_delay min -digits 3 -corner fast >> $file
    report_design_area >> $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set out [open $file a]
        puts $out [register_clock_line]
        close $out
    }
}

# The registers' clock arrival at each corner (mean, earliest, latest, spread; SRAM clock pins and the bank queues'
# scheduled registers left out), for the correlation of the stages' parasitics with the final extraction.
proc register_clock_line {} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::latencies [::clock_arrival::macros]]
    set scheduled [dict create]
    dict for {name flag} [scheduled_clock_pins] { dict set scheduled [string map {\\ ""} $name] 1 }
    set line "register clock arrival (ns):"
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} [dict get $found clk_core] {
            if {[dict exists $scheduled [string map {\\ ""} [get_full_name $pin]]]} continue
            lappend times [expr {[dict get $corners $corner] * 1e9}]
        }
        set times [lsort -real $times]
        append line [format " %s mean %.3f min %.3f max %.3f spread %.3f;" $corner \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    return $line
}

proc masters_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Whether a clock gate instance is one of the scheduled gates (settings.tcl)
proc scheduled_gate {name} {
    foreach pattern $::scheduled_gates { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Clock pins of the registers that are clocked late on purpose: those below the scheduled gates (settings.tcl,
# useful skew for the bank queues and the peak search). Returns a dict keyed by "instance/CLK".
proc scheduled_clock_pins {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_master || ![scheduled_gate [$inst getName]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set below [$iterm getInst]
                set output [$below findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    dict set found "[$below getName]/CLK" 1
                }
            }
        }
    }
    return $found
}

# SRAM input slew
# repair_design sees no slew limit at an SRAM input, but sign-off holds each one to its Liberty tables' range (0.595 ns
# at the slow corner). In run 14, 52 of the 1,402 SRAM inputs came out above 0.40 ns, two above the range (0.672 ns at
# the metric store's A_ADDR[4], driven by an sg13g2_sdfrbpq_1 over 300 um). Each such pin gets a buffer just outside
# the macro's halo, by the pin, so that the long wire ends at the buffer's input and the pin sees the buffer's own
# short stub. The inputs' paths have about 5 ns of setup slack. Returns the number of buffers.
proc repair_sram_input_slew {} {
    sta::worst_slack_cmd max
    set slow [sta::find_scenes slow]
    set added 0
    foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
        set halo [expr {[[$inst getMaster] getName] eq $::metric_master ? $::metric_halo : $::bank_halo}]
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set vertex [lindex [$pin vertices] 0]
            set slew 0.0
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge $slow max 0 4]
                if {$value ne "" && $value > $slew} { set slew $value }
            }
            if {$slew <= $::macro_input_slew} continue
            lassign [$iterm getAvgXY] ok x y
            set step [dbu [expr {$halo + 2.0}]]
            set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $step : [$box yMax] + $step}]
            insert_buffer -buffer_cell $::macro_input_buffer -load_pins $pin -location [list [um $x] [um $y]] \
                -buffer_name sram_in_buffer -net_name sram_in_net
            incr added
        }
    }
    puts "SRAM input slew: $added inputs above $::macro_input_slew ns at slow got a buffer by their pin"
    return $added
}

