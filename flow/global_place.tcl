# Global placement
source flow/common.tcl
load_stage 4_pdn

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
global_placement -density $::place_density -timing_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
stage_report 5_global_place
save_stage 5_global_place
