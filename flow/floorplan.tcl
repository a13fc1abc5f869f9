# Floorplan: outline, rows, tracks, macros and pins
source flow/common.tcl

read_libraries
read_verilog $::build_dir/1_synth.v
link_design $::design
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

set synth_cells [llength [$block getInsts]]
if {$::remove_abc_buffers} { remove_buffers }
repair_tie_fanout -separation 5 [lindex [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi]] 0]
puts "Cells: $synth_cells from synthesis, [llength [$block getInsts]] without ABC buffers"

# Cell area with the scan flops counted at their final size
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $::scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
        set scan_extra [expr {$scan_extra + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}
set cell_area [expr {$cell_area + $scan_extra}]
puts [format "Cell area %.0f um2 (scan flops add %.0f), macro area %.0f um2" $cell_area $scan_extra $macro_area]

# Outline, on the placement grid
if {$::core_width eq "" || $::core_height eq ""} {
    set core_area [expr {($cell_area + $macro_area) / $::core_utilization}]
    set core_width [expr {round(sqrt($core_area * $::core_aspect) / $::site_width) * $::site_width}]
    set core_height [expr {round($core_area / $core_width / $::row_height) * $::row_height}]
} else {
    set core_width $::core_width
    set core_height $::core_height
}
set die_width [expr {$core_width + 2 * $::core_margin_x}]
set die_height [expr {$core_height + 2 * $::core_margin_y}]
set start_utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height $start_utilization]

initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::core_margin_x $::core_margin_y \
        [expr {$::core_margin_x + $core_width}] [expr {$::core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]

proc place_fixed {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set banks [masters_named $::bank_master]
if {[llength $banks] != 4} { error "expected 4 tone banks, found [llength $banks]" }
foreach inst $banks {
    if {![regexp {u_bank_(\d+)} [$inst getName] -> number]} { error "no bank number in [$inst getName]" }
    lassign [dict get $::bank_corners $number] vertical horizontal orient
    set master [$inst getMaster]
    set x [expr {$horizontal eq "west" ? $core_llx : $core_urx - [$master getWidth]}]
    set y [expr {$vertical eq "south" ? $core_lly : $core_ury - [$master getHeight]}]
    place_fixed $inst $orient $x $y
}

set metrics [masters_named $::metric_master]
if {[llength $metrics] != 1} { error "expected one metric store, found [llength $metrics]" }
set metric [lindex $metrics 0]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set band_middle [expr {($core_lly + $core_ury) / 2}]
set metric_y [expr {$band_middle - [[$metric getMaster] getHeight] / 2}]
set metric_y [expr {$core_lly + round(double($metric_y - $core_lly) / [dbu $::row_height]) * [dbu $::row_height]}]
place_fixed $metric R0 $core_llx $metric_y

# Rows: removed under each macro and its halo
set keepouts {}
foreach inst [concat $banks $metrics] {
    set halo [dbu [expr {[$inst getMaster] eq [$metric getMaster] ? $::metric_halo : $::bank_halo}]]
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set site_dbu [dbu $::site_width]
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
        set next {}
        foreach span $free {
            lassign $span a b
            if {$x2 <= $a || $x1 >= $b} { lappend next $span; continue }
            if {$x1 > $a} { lappend next [list $a [expr {$a + (($x1 - $a) / $site_dbu) * $site_dbu}]] }
            if {$x2 < $b} { lappend next [list [expr {$b - (($b - $x2) / $site_dbu) * $site_dbu}] $b] }
        }
        set free $next
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set part 0
    foreach span $free {
        lassign $span a b
        set sites [expr {($b - $a) / $site_dbu}]
        if {$sites * $::site_width < $::min_row_width} continue
        odb::dbRow_create $block ${name}_$part $site $a [$box yMin] $orient HORIZONTAL $sites $site_dbu
        incr part
    }
}

# Pins: one group on the south edge, centred in the die, first pin on a track
set pitch [dbu $::pin_pitch]
set track [dbu $::track_pitch_x]
set half_width [expr {[dbu $::pin_width] / 2}]
set span [expr {([llength $::pin_order] - 1) * $pitch}]
set first [expr {round(double([[$block getDieArea] xMax] - $span) / 2 / $track) * $track}]
set layer [[$db getTech] findLayer $::pin_layer]
set x $first
foreach name $::pin_order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {$x - $half_width}] 0 [expr {$x + $half_width}] [dbu $::pin_depth]
    $pin setPlacementStatus FIRM
    incr x $pitch
}
if {[llength $::pin_order] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports in the design, [llength $::pin_order] in the pin order"
}

save_stage 2_floorplan
