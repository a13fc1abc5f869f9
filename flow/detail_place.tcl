# Electrical repair, setup repair and detailed placement
source flow/common.tcl
load_stage 6_scan_stitch

set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::setup_margin -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 7_detail_place
save_stage 7_detail_place
