# Hand-off views of the routed block: abstract, netlist, parasitics, constraints and pin list
source flow/common.tcl
source flow/spef.tcl
read_libraries
read_db $::build_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set views $::build_dir/views
set generator "Written by flow/views.tcl"
file mkdir $views

write_verilog $views/rcd.v

# Parasitics at sign-off's RC corners
foreach corner {slow fast} { write_corner_spef $::build_dir/final.spef $views/rcd_$corner.spef $corner }

# Routing layers that the block uses
set used {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict set used [[$wire getTechLayer] getName] 1
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { dict set used [[$box getTechLayer] getName] 1 } }
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getMaster] 1 }
foreach master [dict keys $masters] {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} { dict set used [[$box getTechLayer] getName] 1 }
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
            dict set used [[$decoder getLayer] getName] 1
        }
    }
}
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $used [$layer getName]]} { lappend obstructed [$layer getName] }
}
if {"TopMetal2" in $obstructed} { error "the block draws on TopMetal2, which belongs to the chip" }

# Abstract
# The obstructions cover the whole outline on every routing layer that the block uses, so that the top routes no signal
# over it below TopMetal2. The pins lie under them, as with write_abstract_lef -bloat_occupied_layers, whose own
# obstructions stop at the drawn shapes and leave strips along the edges.
write_abstract_lef -bloat_occupied_layers $views/rcd_abstract.lef
set source [open $views/rcd_abstract.lef]
set text [read $source]
close $source
file delete $views/rcd_abstract.lef
set cover ""
foreach layer $obstructed {
    append cover "    LAYER $layer ;\n"
    append cover [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n${cover}  END\n" text]} { error "no OBS section in the abstract" }
set target [open $views/rcd.lef w]
puts $target "# $generator"
puts -nonewline $target $text
close $target

# Functional constraints against the built tree. The clock port's driving cell is left out, because write_timing_model
# would count it into every arc and the top adds its own.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/rcd_func_full.sdc
set source [open $views/rcd_func_full.sdc]
set text [string map [list "\\\n" ""] [read $source]]
close $source
file delete $views/rcd_func_full.sdc
set target [open $views/rcd_func.sdc w]
puts $target "# $generator"
set dropped 0
foreach line [split [string trimright $text \n] \n] {
    if {[string match "set_driving_cell*" $line] && [regexp {get_ports \{?clk\}?\]} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $target
if {$dropped != 1} { error "expected one set_driving_cell on clk in the written SDC, found $dropped" }

# Pin list: signal ports in the order of the port table, then the supply straps from west to east
proc pin_line {bterm box} {
    set direction [string tolower [$bterm getIoType]]
    format "%-14s %-7s %-10s %9.3f %9.3f %7.3f %8.3f" [$bterm getName] $direction [[$box getTechLayer] getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [um [$box getDX]] [um [$box getDY]]
}
set target [open $views/pins.txt w]
puts $target "# $generator"
puts $target [format "# %-12s %-7s %-10s %9s %9s %7s %8s" port dir layer x_um y_um width_um height_um]
foreach name $::pin_order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name of the pin order is not in the block" }
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { puts $target [pin_line $bterm $box] } }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend boxes [list [$box xMin] $box] } }
    foreach pair [lsort -integer -index 0 $boxes] { puts $target [pin_line $bterm [lindex $pair 1]] }
}
close $target

# Read-back of the abstract and the pin list
set failures 0
proc verdict {name ok detail} {
    puts [format "%-6s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc box_text {box} {
    format "%s %d %d %d %d" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

read_lef $views/rcd.lef
set master [[ord::get_db] findMaster $::design]
if {$master eq "NULL"} { error "no macro $::design in $views/rcd.lef" }
verdict lef_outline [expr {[$master getType] eq "BLOCK" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "CLASS %s, %.3f x %.3f um, die %.3f x %.3f um" [$master getType] [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]

set pin_problems {}
set supply_problems {}
set signal_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { lappend pin_problems "$name missing"; continue }
    set placed {}
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend placed [box_text $box] } }
    set drawn {}
    foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend drawn [box_text $box] } }
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set same [expr {[lsort $placed] eq [lsort $drawn] && [$mterm getSigType] eq [$bterm getSigType]}]
    if {$supply} {
        set layers [lsort -unique [lmap box $drawn {lindex $box 0}]]
        if {!$same || $layers ne "TopMetal1" || [llength $drawn] != 27} {
            lappend supply_problems "$name [llength $drawn] shapes on $layers, same as the straps $same"
        }
        continue
    }
    incr signal_count
    if {!$same} { lappend pin_problems "$name shape [join $drawn {, }] against [join $placed {, }]" }
    if {[$mterm getIoType] ne [$bterm getIoType]} { lappend pin_problems "$name [$mterm getIoType] against [$bterm getIoType]" }
    foreach box $drawn {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne $::pin_layer || $y1 != [$die yMin]} { lappend pin_problems "$name not on $::pin_layer at the south edge" }
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
verdict lef_pins [expr {[llength $pin_problems] == 0 && $signal_count == [llength $::pin_order] && $extra == 0}] \
    [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 4] "; "] : "$signal_count signal pins on $::pin_layer at the south edge, each at its placed shape, $extra extra"}]
verdict lef_supply [expr {[llength $supply_problems] == 0 && [$master findMTerm VDD] ne "NULL" && [$master findMTerm VSS] ne "NULL"}] \
    [expr {[llength $supply_problems] ? [join $supply_problems "; "] : "VDD and VSS on their 27 TopMetal1 straps each"}]

set covered {}
set cover_problems {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        dict set covered $layer 1
    } else {
        lappend cover_problems "$layer [box_text $box] short of the outline"
    }
}
foreach layer [dict keys $used] {
    if {[[$tech findLayer $layer] getType] eq "ROUTING" && ![dict exists $covered $layer]} { lappend cover_problems "$layer used but not covered" }
}
if {[dict exists $covered TopMetal2]} { lappend cover_problems "TopMetal2 covered" }
verdict lef_obstructions [expr {[llength $cover_problems] == 0 && [dict size $covered] > 0}] \
    [expr {[llength $cover_problems] ? [join [lrange $cover_problems 0 4] "; "] : "whole outline on [join [dict keys $covered] {, }]"}]

set source [open $views/pins.txt]
set listed {}
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend listed $line
}
close $source
set expected $::pin_order
foreach name {VDD VSS} { lappend expected {*}[lrepeat 27 $name] }
set list_problems {}
if {[lmap line $listed {lindex $line 0}] ne $expected} { lappend list_problems "names not in the port table's order with 27 straps a supply" }
foreach line $listed {
    lassign $line name direction layer x y width height
    set bterm [$block findBTerm $name]
    set found 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            if {[[$box getTechLayer] getName] eq $layer && abs($centre_x - $x) < 0.0005 && abs($centre_y - $y) < 0.0005 && abs([um [$box getDX]] - $width) < 0.0005 && abs([um [$box getDY]] - $height) < 0.0005} { set found 1 }
        }
    }
    if {!$found || $direction ne [string tolower [$bterm getIoType]]} { lappend list_problems "$name at $x $y on $layer matches no placed pin" }
}
verdict pin_list [expr {[llength $list_problems] == 0 && [llength $listed] == [llength $expected]}] \
    [expr {[llength $list_problems] ? [join [lrange $list_problems 0 4] "; "] : "[llength $listed] lines, port table order, every line a placed pin"}]

puts "views: $failures checks failed"
if {$failures} { exit 1 }
