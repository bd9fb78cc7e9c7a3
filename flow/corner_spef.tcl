# ============================================================================
# corner_spef.tcl : extracted parasitics of each corner, as sign-off scales them
# ============================================================================
#
# The kit's extraction rules hold one nominal model. Sign-off extracts once
# with them and times the slow corner with 1.12 times that capacitance and
# the fast corner with 0.88 times, by the SPEF's capacitance unit; wire
# resistance stays nominal. (Read from the two SPEFs of R14's sign-off run:
# their bodies equal final.spef's, and only *C_UNIT differs: 1.12 PF and
# 0.88 PF against 1 PF.) Until 1.1 the flow read the nominal file at both
# corners, so that its slow corner was optimistic for setup and its fast
# corner for hold, and its margins stood in for the difference.
#
# read_corner_spefs writes a copy of the nominal SPEF for each corner with
# the scaled unit, reads it into that corner and deletes it.

set corner_cap_scale {slow 1.12 fast 0.88}

proc write_scaled_spef {nominal copy scale} {
    set in  [open $nominal r]
    set out [open $copy w]
    fconfigure $in  -translation binary
    fconfigure $out -translation binary
    # The unit is in the header, within the first lines; a file without it,
    # or with a unit other than 1 PF, is an error, not a silent nominal read.
    set found 0
    for {set line_no 1} {$line_no <= 40} {incr line_no} {
        if {[gets $in line] < 0} break
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            if {$value ne "1" || $unit ne "PF"} {
                close $in
                close $out
                file delete $copy
                error "$nominal: capacitance unit '$value $unit', expected '1 PF'"
            }
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        file delete $copy
        error "$nominal: no *C_UNIT line in its header"
    }
    fcopy $in $out
    close $in
    close $out
}

proc read_corner_spefs {nominal {corners {slow fast}}} {
    foreach corner $corners {
        if {![dict exists $::corner_cap_scale $corner]} {
            error "no capacitance scale for corner '$corner'"
        }
        set scale [dict get $::corner_cap_scale $corner]
        set copy  [file rootname $nominal].$corner.[pid].spef
        write_scaled_spef $nominal $copy $scale
        read_spef -corner $corner $copy
        file delete $copy
        puts "parasitics of corner $corner: $nominal with capacitance times $scale"
    }
}
