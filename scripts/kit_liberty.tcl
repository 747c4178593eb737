# The kit's clock gates time the fall of GCLK under a condition on ENA and SE, and its rise only on an arc
# without one. With scan_en held at 1 OpenSTA takes that condition as met and drops the unconditioned arc, so
# no rising edge passes a gate in shift. The kit's sequential Liberty is read from copies without the
# condition, as the signoff runs read it.
proc read_kit_liberty {corner dir} {
    file mkdir $dir
    foreach lib [kit_libs $corner $::place_flavors] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
            set count [regsub -all $pattern $text {\1} text]
            set gates [regexp -all {cell \(ICG} $text]
            if {!$count || $count != $gates} {
                error "[file tail $lib]: $count conditioned clock gate arcs for $gates clock gates"
            }
            set copy $dir/[file tail $lib]
            set handle [open $copy.[pid] w]
            puts -nonewline $handle $text
            close $handle
            file rename -force $copy.[pid] $copy
            set lib $copy
        }
        read_liberty $lib
    }
}
