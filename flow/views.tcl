# Hand-off views of the routed block: abstract, netlist, parasitics, constraints and pin centres
source flow/common.tcl
source flow/spef.tcl
read_libraries
read_db $::build_dir/final.odb
set block [ord::get_db_block]
set views $::build_dir/views
file mkdir $views

write_abstract_lef $views/rcd.lef
write_verilog $views/rcd.v

# Parasitics at sign-off's RC corners
foreach corner {slow fast} { write_corner_spef $::build_dir/final.spef $views/rcd_$corner.spef $corner }

# Functional constraints against the built tree. The clock port's driving cell is left out, because write_timing_model
# would count it into every arc and the top adds its own.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/rcd_func_full.sdc
set source [open $views/rcd_func_full.sdc]
set text [string map [list "\\\n" ""] [read $source]]
close $source
set target [open $views/rcd_func.sdc w]
set dropped 0
foreach line [split $text \n] {
    if {[string match "set_driving_cell*" $line] && [regexp {get_ports \{?clk\}?\]} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $target
file delete $views/rcd_func_full.sdc
if {$dropped != 1} { error "expected one set_driving_cell on clk in the written SDC, found $dropped" }

# Pin centres in um, one line for each shape of a supply pin
set target [open $views/pins.txt w]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $target [format "%s %.3f %.3f" [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
        }
    }
}
close $target
