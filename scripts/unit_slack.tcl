# Setup slack of the functional mode by unit, at the slow corner, on one stage's database (CHECK_STAGE, default
# 7_detail_place): failing endpoints and total negative slack per unit, the worst path of each unit with its stages,
# and a histogram of endpoint slack. The SDC is the flow's, so scan flops, clock gates, the 5% derates and the clock
# uncertainty are all in, as for every placed-timing figure. A measurement, not a check; it fails when it finds no
# endpoints or cannot name an endpoint's unit.
#
#   CHECK_STAGE=7_detail_place FLOW_BUILD=build/rcd openroad -no_init -exit scripts/unit_slack.tcl
#
# Writes FLOW_BUILD/reports/CHECK_STAGE_unit_slack.rpt. Stages from the tree on (8_cts and later) are timed with
# propagated clocks and the port budgets that follow the tree; stages before it with ideal clocks, as the flow does.
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "7_detail_place"}]
set built [expr {[scan [lindex [split $stage _] 0] %d] >= 8}]
load_stage $stage $built
switch -glob $stage {
    9_* { estimate_parasitics -global_routing }
    1[0-3]_* - final {
        source flow/spef.tcl
        read_routed_parasitics $::build_dir/unit_slack_parasitics
    }
    default { estimate_parasitics -placement }
}

# Unit of an instance, from its first level of hierarchy in the flat netlist; a name that maps to no unit fails.
proc unit_of {name} {
    # The five macros: four tone banks and the metric store, each inside its wrapper
    if {[string match *.u_sram.u_macro $name]} { return macros }
    set first [lindex [split $name .] 0]
    switch -regexp -matchvar match -- $first {
        {^gen_(lane|group)\[\d+\]$} {
            set second [lindex [split $name .] 1]
            if {[string match u_clock_gate* $second]} { return clock_gates }
            if {[string match u_broadcast* $second]} { return broadcast }
            if {[string match u_lane* $second]} { return lane }
        }
        {^u_bank_\d$} { return bank_port }
        {^u_clock_gate} { return clock_gates }
        {^u_(ingest|slots|sweep|metric|peak|cancel|cordic|control|report|reset_sync)$} { return [lindex $match 1] }
        {^(rpt_|tone_|scan_out)} { return ports }
        {^spare_} { return spares }
        {^ANTENNA_} { return diodes }
        {^_\d+_$} { return top_level }
    }
    error "unit_slack: no unit for $name"
}

set report_file $::build_dir/reports/${stage}_unit_slack.rpt
file mkdir [file dirname $report_file]
set out [open $report_file w]
set period [get_property [get_clocks clk_core] period]
puts $out "Setup slack by unit, func mode, slow corner, stage $stage, clk_core period $period ns"

sta::worst_slack_cmd max
set slow [sta::find_scenes slow]
set count 0
set units {}
set bins {}
set edges {-2.0 -1.5 -1.0 -0.75 -0.5 -0.25 -0.1 0.0 0.25 0.5 1.0 2.0 4.0}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    incr count
    set inst [expr {[$pin is_top_level_port] ? $name : [get_full_name [$pin instance]]}]
    set unit [unit_of $inst]
    dict update units $unit entry {
        if {![info exists entry]} { set entry [dict create endpoints 0 failing 0 tns 0.0 worst 1e9 pin ""] }
        dict incr entry endpoints
        if {$slack < 0} {
            dict incr entry failing
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
        }
        if {$slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry pin $name
        }
    }
    set bin ">=[lindex $edges end]"
    for {set i 0} {$i < [llength $edges]} {incr i} {
        if {$slack < [lindex $edges $i]} {
            set bin [expr {$i == 0 ? "<[lindex $edges 0]" : "[lindex $edges [expr {$i - 1}]]..[lindex $edges $i]"}]
            break
        }
    }
    dict incr bins $bin
}
if {$count == 0} { error "unit_slack: no timed endpoints" }

puts $out ""
puts $out [format "%-12s %9s %8s %11s %9s  %s" unit endpoints failing "TNS (ns)" "WNS (ns)" "worst endpoint"]
set total_failing 0
set total_tns 0.0
foreach unit [lsort [dict keys $units]] {
    set entry [dict get $units $unit]
    puts $out [format "%-12s %9d %8d %11.2f %9.3f  %s" $unit [dict get $entry endpoints] [dict get $entry failing] \
        [dict get $entry tns] [dict get $entry worst] [dict get $entry pin]]
    incr total_failing [dict get $entry failing]
    set total_tns [expr {$total_tns + [dict get $entry tns]}]
}
puts $out [format "%-12s %9d %8d %11.2f" total $count $total_failing $total_tns]

puts $out ""
puts $out "Endpoint slack histogram (ns)"
set order [list "<[lindex $edges 0]"]
for {set i 1} {$i < [llength $edges]} {incr i} { lappend order "[lindex $edges [expr {$i - 1}]]..[lindex $edges $i]" }
lappend order ">=[lindex $edges end]"
foreach bin $order {
    set n [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    puts $out [format "  %-12s %6d" $bin $n]
}
close $out

# The worst path of each unit, with its stages
foreach unit [lsort [dict keys $units]] {
    set pin [dict get $units $unit pin]
    set file [open $report_file a]
    puts $file "\n=== $unit: worst path to $pin"
    close $file
    set target [get_pins -quiet $pin]
    if {[llength $target] == 0} { set target [get_ports $pin] }
    report_checks -path_delay max -to $target -corner slow -fields {fanout cap slew} -digits 3 >> $report_file
}
# Paths into and out of the five macros: the worst setup and hold slack of the paths through each pin group, over both
# corners (a pin's slack is that of the worst path through it).
proc worst_pin_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "untimed" : [format %.3f $worst]}]
}
set file [open $report_file a]
puts $file "\n=== Macro paths (ns): worst setup and hold slack through each pin group"
puts $file [format "%-28s %-8s %10s %10s" macro pins setup hold]
set macros {}
foreach cell [get_cells *.u_sram.u_macro] { lappend macros [get_full_name $cell] }
if {[llength $macros] != 5} { error "unit_slack: [llength $macros] macros, not five" }
foreach macro [lsort $macros] {
    foreach group {ADDR DIN BM WEN REN MEN DOUT} {
        set pins [get_pins -quiet "$macro/?_${group}*"]
        if {[llength $pins] == 0} continue
        puts $file [format "%-28s %-8s %10s %10s" $macro $group [worst_pin_slack $pins slack_max] \
            [worst_pin_slack $pins slack_min]]
    }
}
foreach macro {u_bank_0.u_sram.u_macro u_metric.u_sram.u_macro} {
    puts $file "\n=== Worst read path out of $macro"
    close $file
    report_checks -path_delay max -through [get_pins $macro/?_DOUT*] -corner slow -fields {fanout cap slew} -digits 3 \
        >> $report_file
    set file [open $report_file a]
}
close $file

puts "unit_slack: $count endpoints, $total_failing failing, TNS [format %.2f $total_tns] ns; report in $report_file"
