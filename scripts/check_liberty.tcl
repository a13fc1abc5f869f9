# OpenSTA part of scripts/check_liberty.py: one corner, one of the modes read, block or wrapper
source flow/settings.tcl
set mode $::env(LIBERTY_MODE)
set corner $::env(LIBERTY_CORNER)
set views $::env(LIBERTY_VIEWS)
set out $::env(LIBERTY_OUT)
set model $views/rcd_$corner.lib
set suffixes {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix

# Worst setup and hold slack of every port, in ns
proc port_slacks {file} {
    set target [open $file w]
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        foreach side {max min} {
            if {$input} {
                set paths [find_timing_paths -from $port -path_delay $side]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side]
            }
            set slack none
            if {[llength $paths]} { set slack [format %.4f [expr {[[lindex $paths 0] slack] * 1e9}]] }
            puts $target "$name $side $slack"
        }
    }
    close $target
}

if {$mode eq "read"} {
    read_liberty $model
    set target [open $out w]
    foreach pin [get_lib_pins rcd_$corner/rcd/*] {
        puts $target "[get_name $pin] [get_property $pin direction]"
    }
    close $target
    puts "check_liberty: read $model"
    exit 0
}

if {$mode eq "block"} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
    read_liberty $::sram_dir/lib/${::bank_master}_${corner}_${sram_suffix}.lib
    read_liberty $::sram_dir/lib/${::metric_master}_${corner}_${sram_suffix}.lib
    read_verilog $views/rcd.v
    link_design $::design
    read_spef $views/rcd_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    port_slacks $out

    # Arrival at the register that the port budgets count from, early and late
    set reference [lindex [array names ::clock_arrival::chosen clk_core,*] 0]
    set vertex [lindex [$::clock_arrival::chosen($reference) vertices] 0]
    set times {}
    foreach side {min max} {
        lappend times [format %.4f [expr {[dict get [::clock_arrival::edges $vertex rise $side] {clk_core default rise}] * 1e9}]]
    }
    set target [open $out.latency w]
    puts $target "[lindex [split $reference ,] 1] $times"
    close $target
    puts "check_liberty: block timed at $corner, budgets from [lindex [split $reference ,] 1] at $times ns"
    exit 0
}

# Wrapper: the model as one instance, timed with the block's written func constraints. The budgets count from the
# register that the block session measured them from, and as OpenSTA does with a reference pin, its arrival goes into
# each delay: the late one into the -max budgets and the early one into the -min budgets.
read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
read_liberty $model
read_verilog $::env(LIBERTY_WRAPPER)
link_design rcd_wrapper
lassign $::env(LIBERTY_LATENCY) early late

set source [open $views/rcd_func.sdc]
set text [read $source]
close $source
set constraints $out.sdc
set target [open $constraints w]
foreach line [split $text \n] {
    if {[string match "current_design *" $line]} continue
    if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*)$} $line -> command kind value rest]} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest "" rest
        set latency [expr {[string match "* -max *" $rest] ? $late : $early}]
        set value [expr {$kind eq "input" ? $value + $latency : $value - $latency}]
        set line [format "%s %.4f %s" $command $value $rest]
    }
    puts $target $line
}
close $target
set source [open constraints/ports.sdc]
set ports_text [read $source]
close $source
if {![regexp {\nset_driving_cell [^\n]*\[get_ports clk\]} $ports_text clock_driver]} { error "no driving cell on clk in constraints/ports.sdc" }
set target [open $constraints a]
puts $target [string trim $clock_driver]
close $target
read_sdc $constraints
port_slacks $out
puts "check_liberty: wrapper timed at $corner with the budgets from $early and $late ns"
