# Metal-only ECO: a patch script wired on the base layout's spare gates, then the final database and parasitics
source flow/common.tcl
source flow/spef.tcl
set base_dir $::env(FLOW_BASE_BUILD)
set patch_file $::env(ECO_PATCH)
# Nets that the patch may create, by name
set ::new_nets [expr {[info exists ::env(ECO_NEW_NETS)] && $::env(ECO_NEW_NETS) ne "" ? $::env(ECO_NEW_NETS) : "eco_*"}]
read_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
file mkdir $::build_dir/reports
set_routing_layers -signal $::signal_layers -clock $::signal_layers

# Patch
# A spare gate must still be free: its inputs on its cluster's tie nets and its output open. Every pin that the patch
# moves must be on the net that the patch names, so that a wrong base stops here.
set touched {}

proc patch_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match $::new_nets $name]} { error "ECO: net $name is missing and not named $::new_nets" }
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc spare_gate {name master pins} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: spare $name is missing" }
    if {[[$inst getMaster] getName] ne $master} { error "ECO: $name is [[$inst getMaster] getName], not $master" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set tied [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
        if {[$iterm isInputSignal] ? !$tied : $net ne "NULL"} {
            error "ECO: $name/[[$iterm getMTerm] getName] is not free"
        }
    }

    # The spare and its tie nets are dont_touch, which odb also enforces on connections, so the flag is lifted for
    # the edit and set again.
    $inst setDoNotTouch 0
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend ::touched [$old getName]
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        }
        $iterm connect [patch_net $net_name]
        lappend ::touched $net_name
    }
    $inst setDoNotTouch 1
}

proc rewire {name pin from to} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: instance $name is missing" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
        error "ECO: $name/$pin is not on $from"
    }
    $iterm disconnect
    $iterm connect [patch_net $to]
    lappend ::touched $from $to
}

# Incremental global routing starts ahead of the patch, so that it sees every net that the patch creates or changes.
# Started after it, it left the new nets without guides, and the router without them (first trial).
global_route -start_incremental
source $patch_file
set touched [lsort -unique $touched]
if {![llength $touched]} { error "ECO: $patch_file touches no net" }
puts "ECO: [llength $touched] nets touched: $touched"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Routing of the touched nets
# Their old wires go, since they reach pins that have left the net. The router keeps every other wire unless it must
# move one to clear a conflict with the new ones.
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::build_dir/reports/14_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $::build_dir/reports/14_metal_eco_antenna.rpt]} {
    error "ECO: antenna violations after routing, see 14_metal_eco_antenna.rpt"
}
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "ECO: [llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]" }

# The final set, written ahead of extraction, which drops the router's patches from the block
save_stage 14_metal_eco
write_db $::build_dir/final.odb
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v
write_sdc -no_timestamp $::build_dir/final.sdc

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/final.spef
set unjoined [string trim [exec python3 scripts/spef_opens.py $::build_dir/final.spef]]
if {$unjoined ne ""} { error "final.spef leaves pins unjoined: [lrange [split $unjoined \n] 0 9]" }
# Every touched net must have its own parasitics, which spef_opens.py does not ask. SPEF and odb escape names
# differently, so they are compared without their backslashes.
set file [open $::build_dir/final.spef]
set spef_ids {}
set spef_nets {}
foreach line [split [read $file] \n] {
    lassign [split $line " "] first second
    if {$first eq "*D_NET"} {
        dict set spef_nets $second 1
    } elseif {[string match {\*[0-9]*} $first] && $second ne ""} {
        dict set spef_ids [string map {\\ ""} $second] $first
    }
}
close $file
set missing {}
foreach name $touched {
    if {[llength [[$block findNet $name] getITerms]] < 2} continue
    set bare [string map {\\ ""} $name]
    if {![dict exists $spef_ids $bare] || ![dict exists $spef_nets [dict get $spef_ids $bare]]} { lappend missing $name }
}
if {[llength $missing]} { error "final.spef has no parasitics for [llength $missing] touched nets: [lrange $missing 0 9]" }

# Patch paths at each corner, against the corner's parasitics
foreach corner {slow fast} {
    write_corner_spef $::build_dir/final.spef $::build_dir/final_$corner.spef $corner
    read_spef -corner $corner $::build_dir/final_$corner.spef
}
set report $::build_dir/reports/14_metal_eco_paths.rpt
set patch_nets [get_nets -quiet $::new_nets]
set file [open $report w]
close $file
if {[llength $patch_nets]} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -through $patch_nets -path_delay $delay -corner $corner -digits 3 >> $report
        }
    }
}
stage_report 14_metal_eco
