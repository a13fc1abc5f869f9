# Scan capture mode: clk_scan at 25 MHz, rst_n timed as a tester input
set mode capture
set clock_name clk_scan
set period 40.0

create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# Test mode hands the flop resets to rst_n.
set_case_analysis 1 [get_ports test_mode]
# Capture: every scan flop takes its functional input. The clock gates' test enable is scan_en, so with it low each
# gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
