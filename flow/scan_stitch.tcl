# Scan stitching by location: eight chains of equal length, each a loop that starts and ends near the south pins
source flow/common.tcl
load_stage 5_global_place

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Serpentine through horizontal bands, upwards or downwards
proc serpentine {flops upwards} {
    set band [dbu 30]
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        if {!$upwards} { set row [expr {-$row}] }
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
    return $ordered
}

# Scan flops from west to east
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops [list [lindex [center $inst] 0] $inst] }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "Scan stitching: $total flops in $::scan_chains chains"

set start 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains ? 1 : 0)}]
    set stripe {}
    foreach item [lrange $flops $start [expr {$start + $length - 1}]] { lappend stripe [lindex $item 1] }
    incr start $length

    # west half up, east half down
    set half [expr {$length / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
        [serpentine [lrange $stripe $half end] 0]]

    # The synchronizer's first stage must not drive a scan output: swap it inwards.
    if {[string match $::sync_first_stage [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low; that driver goes.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                set others 0
                foreach pin [$driver getITerms] {
                    if {$pin ne $iterm && [$pin getNet] ne "NULL" && [$pin getSigType] ni {POWER GROUND} && [$pin isOutputSignal]} { incr others }
                }
                if {!$others} { odb::dbInst_destroy $driver }
            }
            odb::dbNet_destroy $old
        }
    }
    $out connect $previous
    puts [format "chain %d: %d flops, %s .. %s" $chain $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Legalized here, so that the CI checks see cells on their rails
detailed_placement
check_placement

estimate_parasitics -placement
stage_report 6_scan_stitch
save_stage 6_scan_stitch
