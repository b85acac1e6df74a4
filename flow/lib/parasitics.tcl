# ----------------------------------------------------------------------------
# parasitics.tcl  Corner scaling of extracted parasitics
# ----------------------------------------------------------------------------

# The extraction rules are nominal, so the slow corner takes their
# capacitance scaled up and the fast corner scaled down, as sign-off's
# maximum and minimum RC do.
proc scale_spef {source target factor} {
    set in  [open $source]
    set out [open $target w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            regexp {^\S+} $line section
        }
        if {$section in {*D_NET *CAP} && [regexp {^(.*\s)(\S+)$} $line -> head value]
                && [string is double -strict $value]} {
            set line "$head[expr {$value * $factor}]"
        }
        puts $out $line
    }
    close $in
    close $out
}

proc read_corner_spefs {source prefix} {
    foreach corner $::stage_corners {
        scale_spef $source ${prefix}_$corner.spef [dict get $::capacitance_scale $corner]
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Capacitance and slew checks
# ----------------------------------------------------------------------------
# Rows of the worst pins of one check at one corner: pin, limit, value, slack
proc limit_checks {check corner count {net ""}} {
    set args [list -$check -max_count $count -scenes $corner]
    if {$net ne ""} {
        lappend args -net $net
    }
    sta::redirect_string_begin
    report_check_types {*}$args -digits 4 -no_line_splits
    set text [sta::redirect_string_end]

    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} {
            lappend rows [list $pin $limit $value $slack]
        }
    }
    return $rows
}
