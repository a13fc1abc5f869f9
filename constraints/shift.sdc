# Scan shift mode: clk_scan at 25 MHz
set mode shift
set clock_name clk_scan
set period 40.0

create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# Test mode hands the flop resets to rst_n.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input, and scan_en, the clock gates' test enable, holds every gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds reset released while it shifts.
set_case_analysis 1 [get_ports rst_n]

source constraints/ports.sdc
