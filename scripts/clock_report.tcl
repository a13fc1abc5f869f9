# Clock insertion delay and register skew of the routed rcd block, against the plan's targets
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
set latency_max [expr {[info exists ::env(CLOCK_LATENCY_MAX)] ? $::env(CLOCK_LATENCY_MAX) : 3.0}]
# Register skew: at most 5% of the 7.5 ns period (release 3.0)
set skew_max [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.375}]
load_stage $stage 1

# Parasitics from the routed wires, else from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    source flow/spef.tcl
    read_routed_parasitics $::build_dir/clock_report_parasitics
    puts "parasitics extracted from the routed wires of $stage"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from the placement of $stage (not routed)"
}
set failures 0

# Register clock pins, each corner apart
# The SRAM clock pins are tapped early on purpose and are reported on their own.
set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $found clk_core]} {
    puts "FAIL   clock_report           no register clocked by clk_core"
    exit 1
}
# Insertion delay: every register clocked by clk_core, the scheduled ones included (the plan, *Clocking and reset*).
# Register skew: the registers below the scheduled gates (the bank queues' and the peak search's) are clocked late on
# purpose (useful skew placed by the tree stage), so they are left out of the skew, and out of the register mean that
# the SRAM and scheduled rows below count from; there must be some, else the flow's scheduling is gone.
set scheduled [dict create]
dict for {name flag} [scheduled_clock_pins] { dict set scheduled [string map {\\ ""} $name] 1 }
if {![dict size $scheduled]} {
    puts "FAIL   clock_report           no register below the scheduled gates $::scheduled_gates"
    exit 1
}
set all_by_corner {}
set by_corner {}
set scheduled_by_corner {}
dict for {pin corners} [dict get $found clk_core] {
    dict for {corner seconds} $corners { dict lappend all_by_corner $corner $seconds }
    if {[dict exists $scheduled [string map {\\ ""} [get_full_name $pin]]]} {
        dict for {corner seconds} $corners { dict lappend scheduled_by_corner $corner $seconds }
        continue
    }
    dict for {corner seconds} $corners { dict lappend by_corner $corner $seconds }
}
foreach corner {slow fast} {
    if {![dict exists $by_corner $corner] || ![dict exists $scheduled_by_corner $corner]} {
        puts "FAIL   clock_report           no arrival at the $corner corner"
        incr failures
        continue
    }
    set times [lsort -real [dict get $all_by_corner $corner]]
    set low [expr {[lindex $times 0] * 1e9}]
    set high [expr {[lindex $times end] * 1e9}]
    set ok [expr {$high <= $latency_max}]
    if {!$ok} { incr failures }
    puts [format "%-6s clock_%-16s %d registers (%d scheduled), insertion %.3f to %.3f ns (limit %.2f)" \
        [expr {$ok ? "PASS" : "FAIL"}] ${corner}_insertion [llength $times] \
        [llength [dict get $scheduled_by_corner $corner]] $low $high $latency_max]
    set times [lsort -real [dict get $by_corner $corner]]
    set low [expr {[lindex $times 0] * 1e9}]
    set high [expr {[lindex $times end] * 1e9}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
    set skew [expr {$high - $low}]
    set ok [expr {$skew <= $skew_max}]
    if {!$ok} { incr failures }
    puts [format "%-6s clock_%-16s %d registers without the scheduled ones, %.3f to %.3f ns (mean %.3f), skew %.3f ns (limit %.3f)" \
        [expr {$ok ? "PASS" : "FAIL"}] ${corner}_skew [llength $times] $low $high $mean $skew $skew_max]
}

# SRAM clock pins against the register mean
foreach corner {slow fast} {
    if {![dict exists $by_corner $corner]} continue
    set times [dict get $by_corner $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
        foreach term {A_CLK B_CLK} {
            set pin [get_pins -quiet [$inst getName]/$term]
            if {$pin eq ""} continue
            set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $at clk_core $corner]} {
                puts "FAIL   clock_report           no clock arrival at [$inst getName]/$term"
                incr failures
                continue
            }
            set arrival [dict get $at clk_core $corner]
            puts [format "       %-5s %-34s %.3f ns, %.3f ns before the register mean" $corner [$inst getName]/$term \
                [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}]]
        }
    }
}

# Scheduled registers against the register mean
foreach corner {slow fast} {
    if {![dict exists $by_corner $corner]} continue
    if {![dict exists $scheduled_by_corner $corner]} {
        puts "FAIL   clock_report           no arrival at the scheduled registers at the $corner corner"
        incr failures
        continue
    }
    set times [dict get $by_corner $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set late [lsort -real [dict get $scheduled_by_corner $corner]]
    puts [format "       %-5s %d scheduled registers (bank queues, peak search), %.3f to %.3f ns after the register mean" $corner \
        [llength $late] [expr {([lindex $late 0] - $mean) * 1e9}] [expr {([lindex $late end] - $mean) * 1e9}]]
}

exit [expr {$failures ? 1 : 0}]
