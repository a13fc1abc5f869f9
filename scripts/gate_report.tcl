# Clock gates of the routed rcd block: registers, enable setup, subtree skew and scan-shift hold of each gate
# Run it once with the flow's SDC, and once a corner with FLOW_SDC=constraints/shift.sdc and GATE_CORNER=slow or fast,
# which gives the hold part.
source flow/common.tcl
source flow/spef.tcl
set shift [string match *shift.sdc $::flow_sdc]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
# Register skew: at most 5% of the 7.5 ns period (release 3.0)
set skew_max [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.375}]

if {$shift} {
    # Hold is judged as sign-off judges it: one corner in the session, with that corner's parasitics. With both corners
    # loaded and one nominal extraction, run 10's worst gated register read -0.049 ns where sign-off read it passing.
    if {![info exists ::env(GATE_CORNER)] || $::env(GATE_CORNER) ni {slow fast}} {
        puts "FAIL   gate_report            the shift part needs GATE_CORNER=slow or fast"
        exit 1
    }
    set corner $::env(GATE_CORNER)
    lassign [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner] cell_suffix sram_suffix
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::sram_dir/lef/$::bank_master.lef
    read_lef $::sram_dir/lef/$::metric_master.lef
    read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
    read_liberty $::sram_dir/lib/${::bank_master}_${corner}_${sram_suffix}.lib
    read_liberty $::sram_dir/lib/${::metric_master}_${corner}_${sram_suffix}.lib
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built 1
    read_sdc $::flow_sdc
    set_propagated_clock [all_clocks]
    set nominal $::build_dir/$stage.spef
    if {![file exists $nominal]} {
        puts "FAIL   gate_report            no parasitics $nominal"
        exit 1
    }
    set parasitics $::build_dir/gate_report_$corner.spef
    write_corner_spef $nominal $parasitics $corner
    read_spef $parasitics
    file delete $parasitics
    puts "parasitics of $stage scaled to the $corner corner"
} else {
    load_stage $stage 1

    # Parasitics from the routed wires, else from placement
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { set routed 1; break }
    }
    if {$routed} {
        source flow/spef.tcl
        read_routed_parasitics $::build_dir/gate_report_parasitics
        puts "parasitics extracted from the routed wires of $stage"
    } else {
        estimate_parasitics -placement
        puts "parasitics estimated from the placement of $stage (not routed)"
    }
}
set failures 0

proc gated_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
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
                lappend found $inst
            }
        }
    }
    return $found
}

proc arrival_of {inst corner} {
    set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner] * 1e9}]
}

set gates [masters_named $::clock_gate_master]
if {![llength $gates]} {
    puts "FAIL   gate_report            no clock gate of $::clock_gate_master"
    exit 1
}

# Hold of the gated registers in scan shift, where scan_en holds every gate open
if {$shift} {
    set worst_name ""
    set worst ""
    foreach gate $gates {
        foreach inst [gated_registers $gate] {
            foreach term {D SCD} {
                set pin [get_pins -quiet [$inst getName]/$term]
                if {$pin eq ""} continue
                set slack [get_property $pin slack_min]
                if {$slack eq "" || $slack eq "INF"} continue
                if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_name [$inst getName]/$term }
            }
        }
    }
    if {$worst eq ""} {
        puts "FAIL   gate_report            no hold check on a gated register in shift mode"
        exit 1
    }
    puts [format "%-6s shift hold of the gated registers at %s, worst %.3f ns at %s" [expr {$worst >= 0 ? "PASS" : "FAIL"}] \
        $corner $worst $worst_name]
    exit [expr {$worst < 0 ? 1 : 0}]
}

# Register mean of the whole block, each corner. The registers below the scheduled gates are clocked late on purpose
# (useful skew, the plan's *Speed grade*) and count neither in the mean nor in the skew; their gates' rows say so.
set found [::clock_arrival::latencies [::clock_arrival::macros]]
set scheduled [dict create]
dict for {name flag} [scheduled_clock_pins] { dict set scheduled [string map {\\ ""} $name] 1 }
set by_corner {}
dict for {pin corners} [dict get $found clk_core] {
    if {[dict exists $scheduled [string map {\\ ""} [get_full_name $pin]]]} continue
    dict for {corner seconds} $corners { dict lappend by_corner $corner $seconds }
}
foreach corner {slow fast} {
    set times [dict get $by_corner $corner]
    set low($corner) [expr {[tcl::mathfunc::min {*}$times] * 1e9}]
    set high($corner) [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
    set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
}

# Each gate in func mode
puts [format "%-44s %5s %9s %-23s %-23s" gate regs "setup ns" "slow min/max vs mean" "fast min/max vs mean"]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set name [$gate getName]
    set registers [gated_registers $gate]
    set setup [get_property [get_pins $name/GATE] slack_max]
    if {![llength $registers] || $setup eq "" || $setup eq "INF"} {
        puts "FAIL   gate_report            $name has no registers or no enable setup check"
        incr failures
        continue
    }
    set row [format "%-44s %5d %9.3f" $name [llength $registers] $setup]
    if {$setup < 0} { incr failures }
    foreach corner {slow fast} {
        set times {}
        foreach inst $registers { lappend times [arrival_of $inst $corner] }
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        append row [format " %+8.3f %+8.3f      " [expr {$first - $mean($corner)}] [expr {$last - $mean($corner)}]]
    }
    if {[scheduled_gate $name]} { append row " scheduled late" }
    puts $row
}
foreach corner {slow fast} {
    set skew [expr {$high($corner) - $low($corner)}]
    if {$skew > $skew_max} { incr failures }
    puts [format "%-6s %s register skew %.3f ns (limit %.3f)" [expr {$skew <= $skew_max ? "PASS" : "FAIL"}] $corner $skew $skew_max]
}

exit [expr {$failures ? 1 : 0}]
