# Liberty view of the routed block at the corner VIEW_CORNER
source flow/settings.tcl
set_thread_count $::threads
set corner $::env(VIEW_CORNER)
set views $::build_dir/views
set generator "Written by flow/timing_model.tcl"

set suffixes {slow {1p08V_125C 1p08V_125C 1.08} fast {1p32V_m40C 1p32V_m55C 1.32}}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix supply

read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
read_lef $::sram_dir/lef/$::bank_master.lef
read_lef $::sram_dir/lef/$::metric_master.lef

# Only this corner is loaded. With both, the fast view gets the slow clock-to-output, which would hide hold misses at the top.
read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
read_liberty $::sram_dir/lib/${::bank_master}_${corner}_${sram_suffix}.lib
read_liberty $::sram_dir/lib/${::metric_master}_${corner}_${sram_suffix}.lib

read_db $::build_dir/final.odb

# The model's arcs do not depend on the port budgets, so the budgets are read without their reference register. This
# lets the margins below replace the input delays, which OpenSTA can't do safely for a delay with a reference pin.
set file [open $views/rcd_func.sdc]
set text [read $file]
close $file
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text "" text
set constraints $views/rcd_${corner}_model.sdc
set file [open $constraints w]
puts -nonewline $file $text
close $file
read_sdc $constraints
file delete $constraints
set_propagated_clock [all_clocks]
read_spef $views/rcd_$corner.spef

# The clock port's driver from the func mode, so that the tree sees its real slew and the routed clk net. Its delay
# into the pin capacitance, which the top computes again with its own driver, is taken out of the arcs further down.
set file [open constraints/ports.sdc]
set ports_text [read $file]
close $file
if {![regexp {\nset_driving_cell -lib_cell (\S+) -pin (\S+) \[get_ports clk\]} $ports_text -> clock_driver clock_driver_pin]} {
    error "no driving cell on clk in constraints/ports.sdc"
}
set_driving_cell -lib_cell $clock_driver -pin $clock_driver_pin [get_ports clk]
if {![regexp {set_load -pin_load ([0-9.]+) \[get_ports \{clk\}\]} $text -> clock_load]} { error "no load on clk in rcd_func.sdc" }

set raw $views/rcd_${corner}_raw.lib
write_timing_model -library_name rcd_$corner -cell_name $::design $raw

# write_timing_model times the block with its own copy of the constraints, which keeps the driving cell on clk but not
# the port loads, and the session keeps those delays until the parasitics are read again. Its clk driver sees the pin
# capacitance alone, so the tree and every clock arc come out early (10 ps at slow). We read the SPEF again before the
# margins and move the clock arcs onto the insertion delays measured then. Nothing is timed before write_timing_model,
# because it would then take the port loads into every pin capacitance.
read_spef $views/rcd_$corner.spef

# Setup and hold margins with the block's derates
# write_timing_model leaves the derates out of every arc. The clock-to-output arcs take the top's own cell derates,
# which scale the whole internal path alike, but a setup or hold arc mixes a data path and a clock path that are derated
# the other way. We measure each input's margin again with the derates on: from an input delay of 0, the setup margin
# is period - uncertainty - slack and the hold margin is -slack - uncertainty. The driving cell's delay to the first
# load is taken out, because the top adds its own driver.
proc driver_delay {path} {
    set points [get_property $path points]
    expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}
}
set period [get_property [get_clocks clk_core] period]
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk_core $inputs
set margins {}
foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from $port -path_delay max]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            dict set margins $name setup_rising $edge \
                [expr {$period - $setup_uncertainty - [$path slack] * 1e9 - [driver_delay $path]}]
        }
        set paths [find_timing_paths -${edge}_from $port -path_delay min]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            dict set margins $name hold_rising $edge \
                [expr {-[$path slack] * 1e9 - $hold_uncertainty + [driver_delay $path]}]
        }
    }
}

# Insertion delays over the register clock pins, without the derates of rcd_func.sdc
if {![regexp {set_timing_derate -early ([0-9.]+)} $text -> early] || ![regexp {set_timing_derate -late ([0-9.]+)} $text -> late]} {
    error "no derates in rcd_func.sdc"
}
set clock_pins [all_registers -clock_pins]
set waveform [[get_clocks clk_core] waveform]
set insertion {}
foreach side {min max} {
    set derate [expr {$side eq "min" ? $early : $late}]
    foreach edge {rise fall} time $waveform {
        set latencies [lmap pin $clock_pins { expr {[get_property $pin arrival_${side}_$edge] - $time * 1e9} }]
        dict set insertion $side $edge [expr {[tcl::mathfunc::$side {*}$latencies] / $derate}]
    }
}

# Clock driver's delay into the pin capacitance, as the top will compute it, from an OpenSTA run on that one cell
set source [open $raw]
set model_text [read $source]
close $source
if {![regexp {pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $model_text -> clock_capacitance]} {
    error "no capacitance on clk in the written model"
}
set netlist $views/rcd_${corner}_driver.v
set file [open $netlist w]
puts $file "module clock_driver (input a, output z);\n  assign z = a;\nendmodule"
close $file
set script $views/rcd_${corner}_driver.tcl
set file [open $script w]
puts $file [join [list \
    "read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib" \
    "read_verilog $netlist" \
    "link_design clock_driver" \
    "create_clock -name virtual -period $period" \
    "set_input_delay 0 -clock virtual \[get_ports a\]" \
    "set_output_delay 0 -clock virtual \[get_ports z\]" \
    "set_driving_cell -lib_cell $clock_driver -pin $clock_driver_pin \[get_ports a\]" \
    "set_load [expr {$clock_capacitance + $clock_load}] \[get_ports z\]" \
    "set points \[get_property \[lindex \[find_timing_paths -rise_to \[get_ports z\] -path_delay max\] 0\] points\]" \
    "puts \"driver delay \[get_property \[lindex \$points end\] arrival\]\""] \n]
close $file
set report [exec sta -no_init -no_splash -exit $script]
file delete $netlist $script
if {![regexp {driver delay ([0-9.]+)} $report -> pin_delay]} { error "no driver delay from OpenSTA: $report" }
puts [format "timing model %s: %s into %.4f pF takes %.4f ns" $corner $clock_driver [expr {$clock_capacitance + $clock_load}] $pin_delay]
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);} $model_text -> model_insertion]} {
    error "no max_clock_tree_path in the written model"
}
set clock_shift [expr {[dict get $insertion max rise] - $model_insertion}]
puts [format "timing model %s: insertion %.5f ns, %.5f ns in write_timing_model" $corner [dict get $insertion max rise] $model_insertion]

# Written model: margins, clock arcs from the pin, supply pins and the area line
set target [open $views/rcd_$corner.lib w]
puts $target "/* $generator */"
set pin ""
set type ""
set replaced 0
set tables 0
set shifted 0
set lines [split [string trimright $model_text \n] \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("(VDD|VSS)"\)} $line -> supply_name]} {
        while {![regexp {^\s*\}} [lindex $lines [incr index]]]} {}
        set role [expr {$supply_name eq "VDD" ? "primary_power" : "primary_ground"}]
        puts $target "    pg_pin($supply_name) \{\n      voltage_name : $supply_name;\n      pg_type : $role;\n    \}"
        continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    set table [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]
    incr tables $table
    if {$table && [dict exists $margins $pin $type $edge]} {
        set margin [dict get $margins $pin $type $edge]
        set margin [expr {$type eq "setup_rising" ? $margin + $early * $pin_delay : $margin - $late * $pin_delay}]
        puts $target $line
        incr index
        puts $target [format {%s  values("%.5f");} $indent $margin]
        incr replaced
        continue
    }
    # Clock-to-output and insertion delays count from the pin, without the driver, on the tree as the top sees it.
    if {$type in {rising_edge min_clock_tree_path max_clock_tree_path} && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        puts $target $line
        while {![regexp {^(\s*values\(")([^"]*)("\);)$} [set line [lindex $lines [incr index]]] -> head values tail]} {
            puts $target $line
        }
        if {$type eq "rising_edge"} {
            set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $clock_shift - $pin_delay}] }]
        } else {
            set values [format %.5f [expr {[dict get $insertion [string range $type 0 2] $edge] - $pin_delay}]]
        }
        puts $target "$head[join $values ,]$tail"
        incr shifted
        continue
    }
    if {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> area]} { set line "$area;" }
    if {[regexp {^\s*nom_voltage} $line]} {
        puts $target $line
        puts $target "  voltage_map(VDD, $supply);\n  voltage_map(VSS, 0.0);"
        continue
    }
    puts $target $line
}
close $target
file delete $raw

set measured 0
dict for {name types} $margins { dict for {type edges} $types { incr measured [dict size $edges] } }
puts "timing model $corner: $replaced of $tables setup and hold values replaced, $measured margins measured, $shifted clock tables from the pin"
if {$replaced != $tables || $replaced != $measured} { error "$replaced of $tables setup and hold values replaced, $measured margins measured" }
