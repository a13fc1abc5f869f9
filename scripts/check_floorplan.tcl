# Holds a placed rcd database and the flow settings to the floorplan, scan and constraint targets
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_scan_stitch"}]
load_stage $stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The target holds at the floorplan, with the synthesized cells at their scan size; placement buffers come on top.
set property [odb::dbDoubleProperty_find $block start_utilization]
set start [expr {$property eq "NULL" ? -1 : [$property getValue]}]
verdict utilization [expr {abs($start - 100 * $::core_utilization) <= 1.0}] \
    [format "%.1f%% at the floorplan, %.1f%% now (cells %.0f, macros %.0f, core %.0f um2)" $start $utilization $cell_area $macro_area $core_area]

# Macros: count, grid, orientation, corner and overlaps
set banks [masters_named $::bank_master]
set metrics [masters_named $::metric_master]
verdict macro_count [expr {[llength $banks] == 4 && [llength $metrics] == 1}] "[llength $banks] banks, [llength $metrics] metric store"
set macros [concat $banks $metrics]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict macro_legal [expr {$on_grid && $inside && $fixed && [$inst getOrient] in {R0 MX MY R180}}] \
        "$name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient], grid $on_grid, inside $inside, fixed $fixed"
}
foreach inst $banks {
    regexp {u_bank_(\d+)} [$inst getName] -> number
    lassign [dict get $::bank_corners $number] vertical horizontal orient
    set box [$inst getBBox]
    set x_ok [expr {$horizontal eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set y_ok [expr {$vertical eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    verdict bank_corner [expr {$x_ok && $y_ok && [$inst getOrient] eq $orient}] \
        "bank $number $vertical $horizontal [$inst getOrient], flush x $x_ok y $y_ok"
}
foreach inst $metrics {
    set box [$inst getBBox]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
    verdict metric_place [expr {[$box xMin] == [$core xMin] && $offset <= [dbu $::row_height] && [$inst getOrient] eq "R0"}] \
        "west edge, [format %.2f [um $offset]] um from mid-height, [$inst getOrient]"
}
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} { incr overlaps }
    }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Halos: no row and no cell inside a macro's keep-out
set intrusions 0
set cells_inside 0
foreach inst $macros {
    set halo [dbu [expr {$inst in $metrics ? $::metric_halo : $::bank_halo}]]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x2 && $x1 < [$r xMax] && [$r yMin] < $y2 && $y1 < [$r yMax]} { incr intrusions }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x2 && $x1 < [$c xMax] && [$c yMin] < $y2 && $y1 < [$c yMax]} { incr cells_inside }
    }
}
verdict halos [expr {$intrusions == 0 && $cells_inside == 0}] \
    "$intrusions rows and $cells_inside cells in keep-outs (banks $::bank_halo um, metric store $::metric_halo um)"

# Pins: side, order, pitch, layer and grid
set pin_tech_layer [$tech findLayer $::pin_layer]
set pin_problems {}
set previous ""
set index 0
set centres {}
foreach name $::pin_order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { lappend pin_problems "$name missing"; continue }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend pin_problems "$name has [llength $pins] pins"; continue }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [$box getTechLayer] ne $pin_tech_layer} { lappend pin_problems "$name not one $::pin_layer box" }
    if {[$box yMin] != [$die yMin]} { lappend pin_problems "$name off the south edge" }
    foreach edge [list [$box xMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} { lappend pin_problems "$name off the manufacturing grid" }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$previous ne "" && $centre - $previous != [dbu $::pin_pitch]} {
        lappend pin_problems "$name [um [expr {$centre - $previous}]] um after the pin before"
    }
    set previous $centre
    lappend centres $centre
}
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
verdict pin_count [expr {$signal_ports == 153 && [llength $::pin_order] == 153}] \
    "$signal_ports signal ports, [llength $::pin_order] in the pin order"
verdict pin_placement [expr {[llength $pin_problems] == 0}] \
    [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 4] "; "] : "south edge, west to east, [format %.3f $::pin_pitch] um pitch, $::pin_layer"}]
set gap_left 0
set gap_right [$core xMax]
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMin] != [$core yMin]} continue
    if {[$box xMin] == [$core xMin]} { set gap_left [$box xMax] } else { set gap_right [$box xMin] }
}
set group_middle [expr {([lindex $centres 0] + [lindex $centres end]) / 2}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
verdict pin_centring [expr {abs($group_middle - $gap_middle) <= [dbu $::track_pitch_x] && [lindex $centres 0] > $gap_left && [lindex $centres end] < $gap_right}] \
    [format "group %.2f to %.2f um, gap %.2f to %.2f um" [um [lindex $centres 0]] [um [lindex $centres end]] [um $gap_left] [um $gap_right]]

# Scan chains, traced from each scan_in through SCD and Q. Port buffers, hold buffers and delay cells may stand on the
# chain's nets; the trace goes through any cell with one input A and one output X.
set scan_flops {}
foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 } }

proc through_buffers {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $found} continue
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            set inputs 0
            foreach other [$inst getITerms] { if {[$other isInputSignal]} { incr inputs } }
            if {$output eq "NULL" || $inputs != 1} continue
            lappend nets [$output getNet]
        }
    }
    return $found
}

set lengths {}
set chain_problems {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next {}
        foreach reached [through_buffers $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { lappend chain_problems "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
        set next [lindex $next 0]
        if {[dict get $scan_flops [$next getName]]} { lappend chain_problems "loop at [$next getName]"; break }
        dict set scan_flops [$next getName] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$last eq "" || [$out getNet] ni [through_buffers [[$last findITerm Q] getNet]]} { lappend chain_problems "chain $chain does not reach scan_out\[$chain\]" }
    if {$last ne "" && [string match $::sync_first_stage [$last getName]]} { lappend chain_problems "chain $chain ends on [$last getName]" }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict scan_chains [expr {[llength $chain_problems] == 0 && $unchained == 0 && $longest - $shortest <= 1 && $shortest > 0}] \
    "lengths $lengths, $unchained scan flops outside the chains [join $chain_problems {; }]"
set first_stage 0
foreach name [dict keys $scan_flops] { if {[string match $::sync_first_stage $name]} { incr first_stage } }
verdict sync_first_stage [expr {$first_stage == 1}] "$first_stage flop named $::sync_first_stage"

# Routing layers and supply layers
set topmetal2 [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] { foreach wire [$swire getWires] { if {[$wire getTechLayer] eq $topmetal2} { incr shapes } } }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { if {[$box getTechLayer] eq $topmetal2} { incr shapes } } }
}
# Signal wiring: every segment and patch of a routed net lies on Metal2 to Metal5. A path's first point may sit on a
# pin's layer with no length, so only segments of some length and patches count. A via keeps the path's point and
# changes its layer.
set outside {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $point ne $last} {
                set level [[$decoder getLayer] getRoutingLevel]
                if {$level < 2 || $level > 5} { incr shapes; dict incr outside [[$decoder getLayer] getName] }
            }
            set last $point
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            set level [[$decoder getLayer] getRoutingLevel]
            if {$level < 2 || $level > 5} { incr shapes; dict incr outside [[$decoder getLayer] getName] }
        } elseif {$op ni [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set last ""
        }
    }
}
verdict routing_layers [expr {$::signal_layers eq "Metal2-Metal5" && $shapes == 0 && [$pin_tech_layer getRoutingLevel] >= 2 && [$pin_tech_layer getRoutingLevel] <= 5}] \
    "signals $::signal_layers, pins on $::pin_layer, $shapes shapes on TopMetal2 or signal wires outside Metal2 to Metal5 $outside"

# Broadcast copies in the synthesized netlist and in this database
set netlist [open $::build_dir/1_synth.v]
set synthesized {}
set groups {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*sg13g2_\w*df\w*\s+\\(\S*u_broadcast\S*\.tile_q\S*)} $line -> name]} {
        dict set synthesized $name 1
        regexp {^(.*u_broadcast)} $name -> group
        dict set groups $group 1
    }
}
close $netlist
set placed 0
foreach inst [$block getInsts] {
    if {[string match *u_broadcast*.tile_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { incr placed }
}
set expected [expr {[dict size $groups] * 96}]
verdict broadcast_copies [expr {$expected > 0 && [dict size $synthesized] == $expected && $placed == $expected}] \
    "[dict size $synthesized] flops synthesized, $placed in the database, [dict size $groups] groups x 96 = $expected"

# Spare cells: count, mix, ties, dont_touch and spread
# They are placed at detailed placement, so earlier stages have none to check.
set spares_placed [expr {![regexp {^[2-6]_} $stage]}]
if {!$spares_placed} { puts "note   spare cells are placed at detailed placement and are not checked at $stage" }
# A metal ECO names the spare gates that its patch wired: their listed pins must be on the listed nets, and their
# other inputs stay tied. Without a patch (SPARES_USED empty) no spare output may drive a net.
set patch_pins {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    foreach line [split [read $file] \n] {
        if {[regexp {^spare_gate\s+(\S+)\s+\S+\s+(\{.*\})\s*$} $line -> name pins]} {
            dict set patch_pins $name [lindex $pins 0]
        }
    }
    close $file
    if {[dict size $patch_pins] == 0} { error "no spare_gate line in $::env(SPARES_USED)" }
}
set wired {}
set clusters {}
set spare_count 0
set mix {}
set other_cells 0
set loose {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {^(spare_\d+_\d+)_(cell|tie)_} [$inst getName] -> cluster kind]} {
        incr other_cells
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list [um $x] [um $y]]
    set is_flop [expr {[$master getName] eq $::spare_flop}]
    if {[$inst isDoNotTouch] == $is_flop} { lappend loose "[$inst getName] dont_touch [$inst isDoNotTouch]" }
    if {$kind eq "tie"} continue
    incr spare_count
    dict incr mix [$master getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
            }
        }
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $patch_pins [$inst getName] $pin]} {
            set wanted [dict get $patch_pins [$inst getName] $pin]
            if {$net eq "NULL" || [$net getName] ne $wanted} { lappend wired "[$inst getName]/$pin not on $wanted" }
            continue
        }
        if {$pin eq "CLK"} {
            set from_port [expr {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0}]
            set tied [expr {$from_port || ($driver ne "" && ![string match spare_* $driver])}]
        } else {
            set tied [string match ${cluster}_tie_* $driver]
        }
        if {!$tied} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName] driven by '$driver'" }
    }
    if {[dict exists $patch_pins [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend wired "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
set planned 0
set mix_ok 1
foreach {master count} $::spare_mix {
    set wanted [expr {$count * $::spare_rows * $::spare_columns}]
    incr planned $wanted
    if {![dict exists $mix $master] || [dict get $mix $master] != $wanted} { set mix_ok 0 }
}
set share [expr {$other_cells > 0 ? 100.0 * $spare_count / $other_cells : 0}]
if {$spares_placed} {
    verdict spare_count [expr {$spare_count == $planned && $mix_ok && [dict size $clusters] == $::spare_rows * $::spare_columns && $share >= 0.75 && $share <= 1.5}] \
        [format "%d spare cells (planned %d) in %d clusters, %.2f%% of the %d other cells" $spare_count $planned [dict size $clusters] $share $other_cells]
    verdict spare_ties [expr {[llength $loose] == 0}] \
        "[llength $loose] spare pins or cells off their ties or dont_touch rule [lrange $loose 0 4]"
    foreach name [dict keys $patch_pins] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend wired "$name missing"; continue }
        foreach {pin net_name} [dict get $patch_pins $name] {
            if {[$inst findITerm $pin] eq "NULL"} { lappend wired "$name has no $pin"; continue }
            set net [[$inst findITerm $pin] getNet]
            if {[[$inst findITerm $pin] isOutputSignal] && ($net eq "NULL" || [$net getName] ne $net_name)} {
                lappend wired "$name/$pin not on $net_name"
            }
        }
    }
    verdict spares_used [expr {[llength $wired] == 0}] \
        "[expr {[dict size $patch_pins] ? "[dict size $patch_pins] spare gates in the patch" : "no patch"}],\
        [llength $wired] spare pins off the patch's nets or wired without it [lrange $wired 0 4]"

    # Each cluster's cells lie close together, and every core point outside the macros lies within reach of a cluster.
    set centres {}
    set widest 0.0
    dict for {cluster points} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        lappend centres $centre
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
            if {$distance > $widest} { set widest $distance }
        }
    }
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    set farthest 0.0
    set farthest_point {}
    for {set x [expr {[um [$core xMin]] + 10}]} {$x < [um [$core xMax]]} {set x [expr {$x + 20}]} {
        for {set y [expr {[um [$core yMin]] + 10}]} {$y < [um [$core yMax]]} {set y [expr {$y + 20}]} {
            set covered 0
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set covered 1 }
            }
            if {$covered} continue
            set nearest 1e9
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_point [list $x $y]
            }
        }
    }
    verdict spare_spread [expr {[llength $centres] > 0 && $widest <= $::spare_cluster_radius && $farthest <= $::spare_reach}] \
        [format "cluster radius %.1f um (at most %.0f), farthest core point %.0f um from a cluster at (%s) (at most %.0f)" \
            $widest $::spare_cluster_radius $farthest $farthest_point $::spare_reach]
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} { incr floating }
    }
}
verdict supply_pins [expr {$floating == 0}] "$floating supply pins off VDD/VSS"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict power_grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# Constraints: unconstrained endpoints, missing clocks and delays, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
verdict check_setup [expr {[string trim $setup_report] eq ""}] [string range [string trim $setup_report] 0 300]

puts "$failures checks failed"
if {$failures} { exit 1 }
