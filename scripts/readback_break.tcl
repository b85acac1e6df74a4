# ----------------------------------------------------------------------------
# readback_break.tcl  Known-bad timing view with one arc removed
# ----------------------------------------------------------------------------
# Usage: tclsh scripts/readback_break.tcl VIEW_LIB BROKEN_LIB
# Removes the clock-to-output arc of m_focus_valid from VIEW_LIB and its
# _min companion, so that the read-back comparison can be seen to fail.

lassign $argv source target
set pin m_focus_valid

foreach suffix {"" _min} {
    set in [open [file rootname $source]$suffix.lib]
    set lines [split [read $in] \n]
    close $in

    set kept {}
    set in_pin 0
    set depth 0
    set removed 0
    foreach line $lines {
        if {[regexp "^\\s*pin\\(\"$pin\"\\)" $line]} {
            set in_pin 1
        }
        if {$in_pin && !$removed && $depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set depth 1
            continue
        }
        if {$depth > 0} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth == 0} {
                set removed 1
            }
            continue
        }
        lappend kept $line
    }
    if {!$removed} {
        error "readback_break: no timing arc of $pin found"
    }

    set out [open [file rootname $target]$suffix.lib w]
    puts -nonewline $out [join $kept \n]
    close $out
}
puts "readback_break: removed the arc of $pin from $target"
