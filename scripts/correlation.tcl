# One row of the parasitics correlation table: the registers' clock arrival (mean, earliest, latest, spread) at the
# slow and fast corners, and the worst setup and hold slack of the functional mode over both corners, on one stage's
# database with the parasitics that the flow used at that stage.
#
#   CHECK_STAGE=8_cts PARASITICS=placement FLOW_BUILD=build/rcd openroad -no_init -exit scripts/correlation.tcl
#
# PARASITICS: placement (estimate_parasitics -placement, as the tree stage), global_route (the stage's placement
# routed globally as the global-route stage does it, before its repair, and estimate_parasitics -global_routing),
# extracted (the kit's extraction rules
# on the routed wires, as the final stage). WIRE_RC: project (flow/wire_rc.tcl, the flow's own) or platform (the
# platform's setRC.tcl, release 2.0's flow); default project. The row goes to stdout and is appended to
# FLOW_BUILD/reports/correlation.txt. The SRAM clock pins and the bank queues' registers are left out of the register
# figures, as in the clock report's register skew.
# A measurement, not a check; it fails when no register is clocked or a stage has no parasitics of the kind asked.
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_cts"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set wire_rc [expr {[info exists ::env(WIRE_RC)] ? $::env(WIRE_RC) : "project"}]
set ::wire_rc_source $wire_rc
load_stage $stage 1
switch $wire_rc {
    project { source flow/wire_rc.tcl }
    platform { source $::platform_dir/setRC.tcl }
    default { error "correlation: WIRE_RC is project or platform" }
}

switch $parasitics {
    placement { estimate_parasitics -placement }
    global_route {
        # Global routing of the stage's placement with the flow's layers and adjustments (flow/global_route.tcl),
        # before any repair; routing guides read back from a file gave no routes to part of the clock nets.
        set_routing_layers -signal $::signal_layers -clock $::signal_layers
        dict for {layer adjustment} $::layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
        foreach inst [concat [masters_named $::bank_master] [masters_named $::metric_master]] {
            set box [$inst getBBox]
            foreach layer {Metal4 Metal5} {
                set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
                    [um [$box yMax]]] -layer $layer -adjustment 1.0
            }
        }
        global_route
        if {$wire_rc eq "platform"} { set_wire_rc -signal -layer Metal3 }
        estimate_parasitics -global_routing
    }
    extracted {
        source flow/spef.tcl
        read_routed_parasitics $::build_dir/correlation_parasitics
    }
    default { error "correlation: PARASITICS is placement, global_route or extracted" }
}

set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $found clk_core]} { error "correlation: no register clocked by clk_core" }
# The bank queues' registers are clocked late on purpose and are left out, as in the clock report.
set scheduled [dict create]
dict for {name flag} [scheduled_clock_pins] { dict set scheduled [string map {\\ ""} $name] 1 }
set row [format "%-18s %-12s %-8s" $stage $parasitics $wire_rc]
foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $found clk_core] {
        if {[dict exists $scheduled [string map {\\ ""} [get_full_name $pin]]]} continue
        lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append row [format "  %s mean %.3f min %.3f max %.3f spread %.3f" $corner $mean [lindex $times 0] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
}
append row [format "  setup %.3f hold %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "correlation: $row"
file mkdir $::build_dir/reports
set out [open $::build_dir/reports/correlation.txt a]
puts $out $row
close $out
