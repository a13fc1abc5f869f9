# Gate fault for the shift-hold part: delay cells in front of one gated register's clock pin, so that the scan path
# into it misses hold
source flow/common.tcl
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set register {u_cancel.product\[22\]$_DFF_PN0_}
set delay_cell sg13g2_dlygate4sd3_1

read_libraries
read_db $source
set inst [[ord::get_db_block] findInst $register]
if {$inst eq "NULL"} {
    puts "gate_hold_delay: no register $register"
    exit 1
}
lassign [$inst getLocation] x y
set location [list [um $x] [um $y]]

# Four cells in a row: the capture edge comes well over a nanosecond late at the fast corner too
for {set added 0} {$added < 4} {incr added} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $register/CLK] -location $location -buffer_name hold_fault_
}
puts "gate_hold_delay: four $delay_cell cells before $register/CLK"

file mkdir [file dirname $target]
write_db $target
