# Clock fault: delay cells in front of one register's clock pin
source flow/common.tcl
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set register {u_ingest.tone_ready$_DFF_PN0_}
set delay_cell sg13g2_dlygate4sd3_1

read_libraries
read_db $source
set inst [[ord::get_db_block] findInst $register]
if {$inst eq "NULL"} {
    puts "clock_delay_cell: no register $register"
    exit 1
}
lassign [$inst getLocation] x y
set location [list [um $x] [um $y]]

# Two cells in a row, for a clear miss at the fast corner too
insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register/CLK] -location $location -buffer_name clock_fault_
insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register/CLK] -location $location -buffer_name clock_fault_
puts "clock_delay_cell: two $delay_cell cells before $register/CLK"

file mkdir [file dirname $target]
write_db $target
