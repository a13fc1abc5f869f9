# Liberty view of the routed block at the corner VIEW_CORNER
source flow/settings.tcl
set_thread_count $::threads
set corner $::env(VIEW_CORNER)
set views $::build_dir/views

set suffixes {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix

read_lef $::platform_dir/lef/sg13g2_tech.lef
read_lef $::platform_dir/lef/sg13g2_stdcell.lef
read_lef $::sram_dir/lef/$::bank_master.lef
read_lef $::sram_dir/lef/$::metric_master.lef

# Only this corner is loaded. With both, the fast view gets the slow clock-to-output, which would hide hold misses at the top.
read_liberty $::platform_dir/lib/sg13g2_stdcell_${corner}_${cell_suffix}.lib
read_liberty $::sram_dir/lib/${::bank_master}_${corner}_${sram_suffix}.lib
read_liberty $::sram_dir/lib/${::metric_master}_${corner}_${sram_suffix}.lib

read_db $::build_dir/final.odb
read_sdc $views/rcd_func.sdc
set_propagated_clock [all_clocks]
read_spef $views/rcd_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name rcd_$corner -cell_name $::design $views/rcd_$corner.lib
