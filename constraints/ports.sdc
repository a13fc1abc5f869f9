# Drivers, loads, derates and port budgets, shared by every mode

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rpt_*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set quarter [expr {0.25 * $period}]

set tone_inputs [get_ports {tone_valid tone_last tone_data[*]}]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set test_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]

if {$mode eq "func"} {
    # tone stream from the demapper
    set_input_delay {*}$outside -max 3.3 $tone_inputs
    set_input_delay {*}$outside -min 0.0 $tone_inputs
    set_output_delay {*}$outside -max 3.3 [get_ports tone_ready]
    set_output_delay {*}$outside -min 0.0 [get_ports tone_ready]

    # report stream to the MAC
    set_output_delay {*}$outside -max 4.2 $report_outputs
    set_output_delay {*}$outside -min 0.0 $report_outputs
    set_input_delay {*}$outside -max 4.2 [get_ports rpt_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports rpt_ready]
} else {
    set stream_inputs [get_ports {tone_valid tone_last tone_data[*] rpt_ready}]
    set stream_outputs [get_ports {tone_ready rpt_valid rpt_data[*]}]
    set_input_delay {*}$outside -max $quarter $stream_inputs
    set_input_delay {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max $quarter $stream_outputs
    set_output_delay {*}$outside -min 0.0 $stream_outputs
}

# test and reset ports
set_input_delay {*}$outside -max $quarter $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $quarter [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
