# ----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion delay per branch
# ----------------------------------------------------------------------------
# Run in OpenROAD with DESIGN, FLOW_DIR, CLOCK_DB and CORNER (slow or fast)
# set, and SPEF to time extracted parasitics. Exits non-zero on any failure.

# Limits of the Westbury-ZDR Specification, section 11.1
set skew_limit              0.15
set insertion_limit         {slow 2.50 fast 1.25}
set insertion_match         0.05

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
if {$corner ni {slow fast}} {
    puts "clock_report: unknown corner '$corner'"
    exit 1
}

set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS  $message"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_db $::env(CLOCK_DB)
read_liberty [set ${corner}_cell_lib]
foreach lib [set ${corner}_macro_libs] {
    read_liberty $lib
}
source $::env(FLOW_DIR)/lib/design_setup.tcl

set block [ord::get_db_block]

# The extracted capacitance is scaled to the corner, as sign-off's maximum and
# minimum RC and every flow stage scale it. Read unscaled, run R12's clk skew
# at the slow corner was 0.142 ns where sign-off's timing gave 0.123 ns.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    source $::env(FLOW_DIR)/lib/parasitics.tcl
    set scale  [dict get $capacitance_scale $corner]
    set scaled $::env(BUILD_DIR)/clock_report_$corner.spef
    scale_spef $::env(SPEF) $scaled $scale
    read_spef $scaled
    set parasitics "extracted ($::env(SPEF), capacitance scaled by $scale)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# A clock port that still drives more loads than a tree buffer may has no tree
set tree_built 1
foreach clock $tree_clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "clock port $clock is missing or unconnected"
        continue
    }
    if {[llength [[$port getNet] getITerms]] > $tree_max_fanout} {
        set tree_built 0
    }
}

if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc

# Latencies are measured without the OCV derates, as the tree's own delays
unset_timing_derate
if {$tree_built} {
    set_propagated_clock [all_clocks]
    set clock_mode propagated
} else {
    set clock_mode ideal
}

# ----------------------------------------------------------------------------
# Sinks and their branches
# ----------------------------------------------------------------------------
set register_clock_pin CLK

# The clock gate or port above a net, through buffers only
proc branch_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            return [$inst getName]
        }
        if {![regexp $::tree_buffer_pattern [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set netlist_registers 0
set netlist_macros    0
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr netlist_macros
        lappend sinks macros [$inst findITerm $tree_macro_clock_pin]
    } elseif {[regexp $register_pattern [$master getName]]} {
        incr netlist_registers
        lappend sinks registers [$inst findITerm $register_clock_pin]
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Every sink of both trees takes the rising edge
set arrivals [dict create]
set unclocked {}
set counted   {registers 0 macros 0}
foreach {kind iterm} $sinks {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin  [sta::find_pin $name]
    set net  [$iterm getNet]
    if {$pin eq "" || $pin eq "NULL" || $net eq "NULL" || [llength [get_property $pin clocks]] != 1} {
        lappend unclocked $name
        continue
    }
    set branch [branch_of $net]
    if {$branch eq ""} {
        lappend unclocked $name
        continue
    }
    set clock [get_name [get_property $pin clocks]]
    dict lappend arrivals $clock [list $branch $kind [get_property $pin arrival_max_rise]]
    dict incr counted $kind
}

set falling [llength [all_registers -clock_pins -fall_clock [all_clocks]]]
if {$falling > 0} {
    fail "$falling sinks take the falling edge, and the report measures rising edges only"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0.0 0.0 0.0 0.0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $low $mean $high [expr {$high - $low}]]
}

proc row {clock branch values} {
    lassign [summary $values] count low mean high skew
    if {$::clock_mode eq "ideal" || $count == 0} {
        puts [format "%-6s %-48s %6d %8s %8s %8s %8s" $clock $branch $count - - - -]
    } else {
        puts [format "%-6s %-48s %6d %8.3f %8.3f %8.3f %8.3f" $clock $branch $count $low $mean $high $skew]
    }
}

puts ""
puts "Clock trees at the $corner corner, $clock_mode clocks, $parasitics parasitics"
puts ""
puts [format "%-6s %-48s %6s %8s %8s %8s %8s" clock branch sinks min_ns mean_ns max_ns skew_ns]

set clock_stats [dict create]
foreach clock $tree_clocks {
    set branches [dict create]
    set all {}
    if {[dict exists $arrivals $clock]} {
        foreach entry [dict get $arrivals $clock] {
            lassign $entry branch kind latency
            set label [expr {$branch eq $clock ? "ungated $kind" : [string map {\\ {}} $branch]}]
            dict lappend branches $label $latency
            lappend all $latency
        }
    }
    foreach label [lsort [dict keys $branches]] {
        row $clock $label [dict get $branches $label]
    }
    row $clock "all sinks" $all
    dict set clock_stats $clock [summary $all]
}
puts ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register or macro clock pins without one clock through buffers and gates"
    foreach name [lrange $unclocked 0 9] {
        puts "      [string map {\\ {}} $name]"
    }
} else {
    pass "every register and macro clock pin has one clock through buffers and gates"
}

set sta_sinks [llength [all_registers -clock_pins]]
set expected  [expr {$netlist_registers + $netlist_macros}]
if {[dict get $counted registers] != $netlist_registers
        || [dict get $counted macros] != $netlist_macros || $sta_sinks != $expected} {
    fail [format "sinks counted %d registers and %d macros, netlist %d and %d, timer %d in all" \
        [dict get $counted registers] [dict get $counted macros] \
        $netlist_registers $netlist_macros $sta_sinks]
} else {
    pass "$netlist_registers registers and $netlist_macros macros counted, as in the netlist"
}

if {$clock_mode eq "ideal"} {
    puts "NOTE  no clock tree in this database, so skew and insertion delay are not judged"
    fail "skew and insertion delay need a database with clock trees"
} else {
    set limit [dict get $insertion_limit $corner]
    foreach clock $tree_clocks {
        lassign [dict get $clock_stats $clock] count low mean high skew
        if {$count == 0} {
            fail "$clock has no sinks"
            continue
        }
        if {$skew > $skew_limit} {
            fail [format "%s skew %.3f ns exceeds %.2f ns (Specification 11.1)" $clock $skew $skew_limit]
        } else {
            pass [format "%s skew %.3f ns (limit %.2f ns, Specification 11.1)" $clock $skew $skew_limit]
        }
        if {$mean > $limit} {
            fail [format "%s insertion delay %.3f ns exceeds %.2f ns (Specification 11.1)" $clock $mean $limit]
        } else {
            pass [format "%s insertion delay %.3f ns (limit %.2f ns, Specification 11.1)" $clock $mean $limit]
        }
    }

    set reference [lindex [dict get $clock_stats $tree_reference_clock] 2]
    foreach clock $tree_clocks {
        if {$clock eq $tree_reference_clock} {
            continue
        }
        set difference [expr {[lindex [dict get $clock_stats $clock] 2] - $reference}]
        if {abs($difference) > $insertion_match} {
            fail [format "insertion delay of %s is %+.3f ns from %s, beyond %.2f ns (Specification 11.1)" \
                $clock $difference $tree_reference_clock $insertion_match]
        } else {
            pass [format "insertion delay of %s is %+.3f ns from %s (limit %.2f ns, Specification 11.1)" \
                $clock $difference $tree_reference_clock $insertion_match]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "clock_report: $corner corner, $failures failures"
    exit 1
}
puts "clock_report: $corner corner, all checks passed"
