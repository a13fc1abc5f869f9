# Functional mode: clk_core at 133 MHz (release 3.0's speed grade; the specification's limit is 8.333 ns at most)
set mode func
set clock_name clk_core
set period 7.5

create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $clock_name]
set_clock_uncertainty -hold 0.05 [get_clocks $clock_name]

# Test mode is off in service, so the reset bypass and the clock gates' test enable stay idle.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in service, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc

# rst_n is asynchronous and enters the two-flop reset synchronizer. We keep a bound of one period on its wire to the synchronizer, ignoring the clock latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
# No hold check on rst_n, because the synchronizer absorbs its arrival at any time.
set_false_path -hold -from [get_ports rst_n]
