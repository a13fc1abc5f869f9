# Register mean and each gate's registers against it at the slow corner, with placement parasitics or with the
# extraction of the routed wires (CLOCK_PARASITICS=placement or extracted), on CHECK_STAGE (default final).
# A probe, not a check: it shows how far the tree stage's placement parasitics stand from the routed layout's.
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extracted"}]
load_stage $stage 1
# One kind of parasitics a session: an extraction read after an estimate does not replace it.
switch $parasitics {
    placement { estimate_parasitics -placement }
    extracted {
        source flow/spef.tcl
        read_routed_parasitics $::build_dir/clock_estimates_parasitics
    }
    default { puts "clock_estimates: CLOCK_PARASITICS is placement or extracted"; exit 1 }
}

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
                lappend found "[$inst getName]/CLK"
            }
        }
    }
    return $found
}

proc slow_arrival {pin} {
    return [dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] clk_core slow]
}

set found [::clock_arrival::latencies [::clock_arrival::macros]]
set times {}
dict for {pin corners} [dict get $found clk_core] { lappend times [dict get $corners slow] }
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
puts [format "%s parasitics of %s: register mean %.3f ns, registers %.3f to %.3f ns at slow" $parasitics $stage $mean \
    [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [masters_named $::clock_gate_master]] {
    set pins [gated_registers $gate]
    if {![llength $pins]} continue
    set total 0.0
    foreach pin $pins { set total [expr {$total + [slow_arrival $pin]}] }
    puts [format "  %-44s %4d registers, mean %+.3f ns against the register mean" [$gate getName] [llength $pins] \
        [expr {$total / [llength $pins] * 1e9 - $mean}]]
}
