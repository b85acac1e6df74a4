# ----------------------------------------------------------------------------
# clock_procs.tcl  Clock tree netlist helpers of the routed clock balance
# ----------------------------------------------------------------------------
# Shared by clock_eco.tcl and clock_trim.tcl. They need clock.tcl's cell
# patterns and a timer with the design loaded.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    expr {([$master isBlock] && $pin eq $::tree_macro_clock_pin)
          || ([regexp $::register_pattern [$master getName]] && $pin eq "CLK")}
}

proc is_buffer {inst} {
    regexp $::tree_buffer_pattern [[$inst getMaster] getName]
}

proc is_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

# The clock input of a buffer or a clock gate
proc clock_input {inst} {
    $inst findITerm [expr {[is_gate $inst] ? $::clock_gate_clock_pin : "A"}]
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets that drive clock sinks, with their clock and sink pins
proc sink_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![is_sink $iterm] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin    [sta_pin $iterm]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                error "clock_eco: [[$inst getName]] has [llength $clocks] clocks"
            }
            set net [$iterm getNet]
            if {![dict exists $groups $net]} {
                dict set groups $net [dict create clock [get_name $clocks] pins {}]
            }
            dict with groups $net {
                lappend pins $pin
            }
        }
    }
    return $groups
}

# A change of size keeps each net's pins
proc swap {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Input capacitance of a pin of a master, in pF
proc pin_cap {master pin} {
    get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance
}
