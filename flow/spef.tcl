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
