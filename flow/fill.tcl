# Filler cells only; the kit's decap cells break M1.b
source flow/common.tcl
load_stage 10_1_antenna 1

filler_placement $::fill_cells
global_connect
check_placement

save_stage 11_fill
