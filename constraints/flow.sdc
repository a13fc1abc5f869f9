# Constraints for placement and repair: the functional mode with the test controls free
source constraints/func.sdc

# We lift the case analysis on scan_en and test_mode, so that repair also fixes hold on the shift paths and on the test reset path. Sign-off holds them per mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
