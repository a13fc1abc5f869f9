# Constraints for placement and repair: the functional mode with the test controls free
source constraints/func.sdc

# We lift the case analysis on scan_en and test_mode, so that repair also fixes hold on the shift paths and on the test reset path. Sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode and scan_en are static in every mode that sign-off times (case analysis in func, shift and capture), so no
# setup path starts at them at the functional period. rst_n reaches the reset tree and the port enables only through
# the synchronizer's test-mode bypass, which sign-off times in capture mode at 40 ns; in the functional mode it ends
# at the synchronizer's first stage, a short path that sign-off's func mode bounds. We cut the setup paths of all
# three here so that repair does not buffer the reset and scan-enable trees for paths that do not exist at this
# period; their hold paths stay in, as the lines above intend.
set_false_path -setup -from [get_ports {test_mode scan_en rst_n}]
