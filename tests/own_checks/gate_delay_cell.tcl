# Gate fault: delay cells in front of one clock gate's clock pin
source flow/common.tcl
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set gate {u_report.u_clock_gate_head.u_cell}
set delay_cell sg13g2_dlygate4sd3_1

read_libraries
read_db $source
set inst [[ord::get_db_block] findInst $gate]
if {$inst eq "NULL"} {
    puts "gate_delay_cell: no clock gate $gate"
    exit 1
}
lassign [$inst getLocation] x y
set location [list [um $x] [um $y]]

# Two cells in a row, for a clear miss at the fast corner too
insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] -location $location -buffer_name gate_fault_
insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] -location $location -buffer_name gate_fault_
puts "gate_delay_cell: two $delay_cell cells before $gate/CLK"

file mkdir [file dirname $target]
write_db $target
