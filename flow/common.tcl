# Shared steps of the OpenROAD stages
source flow/settings.tcl
set_thread_count $::threads

proc read_libraries {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::sram_dir/lef/$::bank_master.lef
    read_lef $::sram_dir/lef/$::metric_master.lef

    define_corners slow fast
    read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::bank_master}_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::metric_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::sram_dir/lib/${::bank_master}_fast_1p32V_m55C.lib
    read_liberty -corner fast $::sram_dir/lib/${::metric_master}_fast_1p32V_m55C.lib
}

proc read_constraints {} {
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
}

# Stages after the clock tree read the port budgets against the built tree.
proc load_stage {name {clock_tree_built 0}} {
    read_libraries
    read_db $::build_dir/$name.odb
    if {$clock_tree_built} { set ::clock_tree_built 1 }
    read_constraints
    if {$clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {name} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} { global_connect }
    write_db $::build_dir/$name.odb
}

proc stage_report {name} {
    set file $::build_dir/reports/$name.rpt
    file mkdir [file dirname $file]
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow >> $file
    report_checks -path_delay min -digits 3 -corner fast >> $file
    report_design_area >> $file
}

proc masters_named {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
