# Constraints for placement and repair: the functional mode with the test controls free
source constraints/func.sdc

# We lift the case analysis on scan_en and test_mode, so that repair also fixes hold on the shift paths and on the test reset path. Sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode and scan_en are static in every mode that sign-off times (case analysis in func, shift and capture), so no
# setup path starts at them at the functional period. We cut their setup paths here so that repair does not buffer
# the reset and scan-enable trees for paths that do not exist; their hold paths stay in, as the line above intends.
set_false_path -setup -from [get_ports {test_mode scan_en}]
