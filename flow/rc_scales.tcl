# CORNER SCALES OF THE PARASITICS
# Sign-off takes max RC at the slow corner and min RC at the fast corner as the kit's nominal extraction
# with every capacitance times 1.12 and 0.88, resistance as extracted. Read by flow/layer_rc.tcl and
# flow/views.tcl.
set ::flow_rc_scales {slow 1.12 fast 0.88}

proc flow_rc_scale {corner} {
    foreach {prefix scale} $::flow_rc_scales {
        if {[string match ${prefix}* $corner]} {
            return $scale
        }
    }
    return 1.0
}

# The nominal SPEF with its capacitance unit scaled for a corner, written to path.
proc flow_write_corner_spef {spef corner path} {
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
        error "flow_write_corner_spef: $spef has no *C_UNIT 1 PF"
    }
    set out [open $path w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [flow_rc_scale $corner] PF"]
    close $out
}

# ROUTED PARASITICS
# The nominal extraction SPEF is copied for each corner with its capacitance unit scaled, and each copy
# is read for its corner: sign-off's own corner SPEFs for the same layout.
proc flow_read_corner_spefs {spef} {
    set written {}
    foreach name [sta::scenes] {
        set path "[file rootname $spef]_$name.spef"
        flow_write_corner_spef $spef $name $path
        read_spef -corner $name $path
        lappend written $name $path
    }
    return $written
}
