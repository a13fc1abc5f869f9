# Scan replacement: every flop becomes its mux-D twin, with SCE on scan_en
source flow/common.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set enable_term [$block findBTerm $::scan_enable_port]
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $::scan_enable_port]
    $enable_term connect $enable
}

set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $enable
    incr replaced
}
puts "Scan replacement: $replaced flops"

save_stage 3_scan
