# Corner copies of an extracted SPEF

# The extraction rules give nominal capacitance. The slow corner takes 12%
# more and the fast one 12% less, as sign-off's max and min RC corners do:
# with nominal wires the worst slow path read 0.6 ns better than sign-off.
# slow_margin (25% more) serves the limits session.
set capacitance_spread {slow 1.12 fast 0.88 slow_margin 1.25}

# NAME.spef to NAME_CORNER.spef for each corner of the spread
proc write_corner_spefs {name} {
    global capacitance_spread
    set in [open $name.spef]
    set text [read $in]
    close $in
    foreach {corner scale} $capacitance_spread {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 94 "$name.spef has no capacitance unit of 1 PF"
        }
        set out [open ${name}_$corner.spef w]
        puts -nonewline $out $scaled
        close $out
    }
}
