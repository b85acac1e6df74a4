# ----------------------------------------------------------------------------
# readback_compare.tcl  Port slacks of the views against flat timing
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/readback_compare.tcl CORNER LIBERTY_TSV FLAT_TSV LOG...
# Fails on a warning or error in a log, on a register timed in one view
# only, and on a slack that differs by more than the tolerance.

lassign $argv corner liberty_table flat_table
set logs [lrange $argv 3 end]

# Read-back tolerance of the specification, in ns
set tolerance 0.10

set failures 0

# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------
foreach log $logs {
    set in [open $log]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        if {[regexp -nocase {^\s*(\[)?(warning|error)} $line]} {
            puts "FAIL  $log:$number: $line"
            incr failures
        }
    }
    close $in
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
proc read_slacks {path} {
    set in [open $path]
    if {[gets $in] ne "register\tsetup_ns\thold_ns\tsetup_endpoint"} {
        error "readback_compare: $path has no slack table header"
    }
    set slacks [dict create]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "readback_compare: unreadable line in $path: $line"
        }
        lassign $fields register setup hold
        dict set slacks $register [list $setup $hold]
    }
    close $in
    if {[dict size $slacks] == 0} {
        error "readback_compare: $path lists no register"
    }
    return $slacks
}

set liberty [read_slacks $liberty_table]
set flat    [read_slacks $flat_table]

set registers [lsort -unique [concat [dict keys $liberty] [dict keys $flat]]]
set compared 0
set untimed {}
set worst [dict create setup {0.0 -} hold {0.0 -}]
foreach register $registers {
    if {![dict exists $liberty $register] || ![dict exists $flat $register]} {
        puts "FAIL  $register is missing from one table"
        incr failures
        continue
    }
    foreach check {setup hold} value_liberty [dict get $liberty $register] value_flat [dict get $flat $register] {
        if {$value_liberty eq "-" && $value_flat eq "-"} {
            if {$check eq "setup"} {
                lappend untimed $register
            }
            continue
        }
        if {$value_liberty eq "-" || $value_flat eq "-"} {
            puts "FAIL  $register $check is timed in one view only (liberty $value_liberty, flat $value_flat)"
            incr failures
            continue
        }
        set difference [expr {$value_liberty - $value_flat}]
        if {abs($difference) > abs([lindex [dict get $worst $check] 0])} {
            dict set worst $check [list $difference $register]
        }
        if {abs($difference) > $tolerance} {
            puts [format "FAIL  %-28s %-5s liberty %8.3f flat %8.3f difference %+.3f ns" \
                $register $check $value_liberty $value_flat $difference]
            incr failures
        }
        incr compared
    }
}

foreach check {setup hold} {
    lassign [dict get $worst $check] difference register
    puts [format "%-5s %-5s largest difference %+.3f ns (%s), tolerance %.3f ns" $corner $check $difference $register $tolerance]
}
puts "$corner: $compared slacks compared, untimed in both views: [join $untimed { }]"
if {$failures > 0} {
    puts "readback_compare: $corner failed, $failures faults"
    exit 1
}
puts "readback_compare: $corner passed"
