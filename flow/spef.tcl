# Sign-off's RC corners scale the nominal extraction's capacitance: 1.12 for slow, 0.88 for fast.
proc write_corner_spef {source target corner} {
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    set file [open $source]
    set spef [read $file]
    close $file
    if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF" scaled]} { error "no *C_UNIT line in $source" }
    set file [open $target w]
    puts -nonewline $file $scaled
    close $file
}

# The routed wires' parasitics at each timing corner, as the flow's final stage and sign-off read them: the kit's
# extraction at nominal, written out, then each corner's scaled copy read with read_spef -corner. extract_parasitics
# alone annotates an extraction corner that is neither of the timer's, which leaves the slow and fast corners' wires
# without capacitance; scripts that did so (the clock report among them, up to release 2.0) timed ideal wires.
proc read_routed_parasitics {scratch} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $scratch.spef
    foreach corner {slow fast} {
        write_corner_spef $scratch.spef ${scratch}_$corner.spef $corner
        read_spef -corner $corner ${scratch}_$corner.spef
        file delete ${scratch}_$corner.spef
    }
    file delete $scratch.spef
}

# The same, for a stage that goes on editing its block: extract_parasitics drops the router's patches from the block it
# reads (run 18 lost them all in the ECO's rounds, and sign-off's routing check found 9,663 Min_Area and 11 spacing
# misses), so a copy of the database is extracted in a process of its own and its parasitics are read here per corner.
proc read_child_parasitics {scratch} {
    write_db $scratch.odb
    set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    exec env EXTRACT_DB=$scratch.odb EXTRACT_SPEF=$scratch.spef FLOW_BUILD=$::build_dir \
        $exe -no_init -exit -threads $threads flow/extract.tcl >& $scratch.log
    if {![file exists $scratch.spef]} { error "no extraction of $scratch.odb (log $scratch.log)" }
    foreach corner {slow fast} {
        write_corner_spef $scratch.spef ${scratch}_$corner.spef $corner
        read_spef -corner $corner ${scratch}_$corner.spef
        file delete ${scratch}_$corner.spef
    }
    file delete $scratch.spef $scratch.odb
}
