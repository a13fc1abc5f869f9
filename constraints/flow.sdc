# Constraints for placement and repair: the functional mode with the test controls free
source constraints/func.sdc

# We lift the case analysis on scan_en and test_mode, so that repair also fixes hold on the shift paths and on the test reset path. Sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# test_mode and scan_en are static in every mode that sign-off times (case analysis in func, shift and capture), so no
# setup path starts at them at the functional period. We cut their setup paths here so that repair does not buffer
# the reset and scan-enable trees for paths that do not exist at this period; their hold paths stay in, as the lines
# above intend.
set_false_path -setup -from [get_ports {test_mode scan_en}]
# rst_n reaches the registers' asynchronous resets only through the synchronizer's test-mode bypass, which sign-off
# times in capture mode at 40 ns. Its recovery paths are cut here for the same reason. Its path to the synchronizer's
# first stage and to the port enables keeps the functional bound of one period (the floorplan check in CI at
# 5766916 found that stage unconstrained when every setup path from rst_n was cut).
set_false_path -setup -from [get_ports rst_n] -to [all_registers -async_pins]
