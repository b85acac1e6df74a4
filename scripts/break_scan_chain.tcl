# ----------------------------------------------------------------------------
# break_scan_chain.tcl  Netlist copy with one scan defect for self-test
# ----------------------------------------------------------------------------
# Usage: tclsh break_scan_chain.tcl swap|cut NETLIST CHAINS BROKEN
#
#   swap  chain 0 flops at positions 100 and 300 trade their SCD nets
#   cut   the SCD of chain 3 position 200 is left on an undriven net

lassign $argv mode netlist_file chains_file broken_file

set handle [open $netlist_file]
set statements [split [read $handle] ";"]
close $handle

# ----------------------------------------------------------------------------
# Instances and their pins
# ----------------------------------------------------------------------------
set instance_index [dict create]
set index 0
foreach statement $statements {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(} $statement -> master name]} {
        dict set instance_index $name $index
    }
    incr index
}

proc listed_instance {chain position} {
    set handle [open $::chains_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] listed_chain clock listed_position instance
        if {$listed_chain == $chain && $listed_position == $position} {
            close $handle
            return [string map {\\ {}} $instance]
        }
    }
    close $handle
    error "chain $chain has no position $position"
}

proc pin_net {index pin} {
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" [lindex $::statements $index] -> net]} {
        error "statement $index has no pin $pin"
    }
    return $net
}

proc set_pin {index pin net} {
    set statement [lindex $::statements $index]
    regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> span
    lset ::statements $index [string replace $statement {*}$span $net]
}

# ----------------------------------------------------------------------------
# Defect
# ----------------------------------------------------------------------------
switch $mode {
    swap {
        set first  [dict get $instance_index [listed_instance 0 100]]
        set second [dict get $instance_index [listed_instance 0 300]]
        set first_net  [pin_net $first SCD]
        set second_net [pin_net $second SCD]
        set_pin $first  SCD $second_net
        set_pin $second SCD $first_net
        puts "swapped SCD of [listed_instance 0 100] and [listed_instance 0 300]"
    }
    cut {
        set target [dict get $instance_index [listed_instance 3 200]]
        set_pin $target SCD scan_cut_open
        lset statements 0 "[lindex $statements 0];\n wire scan_cut_open"
        puts "cut SCD of [listed_instance 3 200]"
    }
    default {
        error "unknown defect $mode"
    }
}

set handle [open $broken_file w]
puts -nonewline $handle [join $statements ";"]
close $handle
