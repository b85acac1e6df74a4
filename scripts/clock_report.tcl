# ----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion delay per clock
# ----------------------------------------------------------------------------
# Run in OpenROAD with DESIGN, FLOW_DIR, CLOCK_DB and CORNER (slow or fast)
# set, and SPEF to time extracted parasitics. Exits non-zero on any failure.

# Spread of sink arrivals within one tree, about 4% of the clk period
set skew_limit      0.30
# Paths between clk and aclk are timed as synchronous, so both trees match
set insertion_match 0.15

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

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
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
# Sinks in the netlist
# ----------------------------------------------------------------------------
set register_pattern   {^sg13g2_(s?df|dl[hl])}
set clock_gate_pattern {^sg13g2_s?lgcp}
set register_clock_pin CLK

set netlist_registers 0
set netlist_macros    0
set sink_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr netlist_macros
        lappend sink_pins macros "[$inst getName]/$tree_macro_clock_pin"
    } elseif {[regexp $register_pattern [$master getName]]} {
        incr netlist_registers
        lappend sink_pins registers "[$inst getName]/$register_clock_pin"
    } elseif {[regexp $clock_gate_pattern [$master getName]]} {
        lappend sink_pins gates "[$inst getName]/$clock_gate_clock_pin"
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Every sink of both trees takes the rising edge
set latencies [dict create]
set unclocked {}
foreach {kind name} $sink_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        lappend unclocked $name
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        if {$kind ne "gates"} {
            lappend unclocked $name
        }
        continue
    }
    set latency [get_property $pin arrival_max_rise]
    foreach clock $clocks {
        dict lappend latencies [get_name $clock] $kind $latency
    }
}

set falling [llength [all_registers -clock_pins -fall_clock [all_clocks]]]
if {$falling > 0} {
    fail "$falling sinks take the falling edge, and the report measures rising edges only"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts ""
puts "Clock trees at the $corner corner, $clock_mode clocks, $parasitics parasitics"
puts ""
puts [format "%-6s %-10s %7s %9s %9s %9s %9s" clock sinks count min_ns max_ns mean_ns skew_ns]

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return [list 0 0.0 0.0 0.0 0.0]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [list $count $low $high $mean [expr {$high - $low}]]
}

proc row {clock kind values} {
    lassign [summary $values] count low high mean skew
    if {$::clock_mode eq "ideal" || $count == 0} {
        puts [format "%-6s %-10s %7d %9s %9s %9s %9s" $clock $kind $count - - - -]
    } else {
        puts [format "%-6s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock $kind $count $low $high $mean $skew]
    }
}

set tree_counts {registers 0 macros 0}
set tree_stats  [dict create]
foreach clock $tree_clocks {
    set kinds [dict create registers {} macros {} gates {}]
    if {[dict exists $latencies $clock]} {
        foreach {kind latency} [dict get $latencies $clock] {
            dict lappend kinds $kind $latency
        }
    }
    set tree [concat [dict get $kinds registers] [dict get $kinds macros]]
    row $clock registers [dict get $kinds registers]
    row $clock macros    [dict get $kinds macros]
    row $clock tree      $tree
    row $clock gates     [dict get $kinds gates]
    dict incr tree_counts registers [llength [dict get $kinds registers]]
    dict incr tree_counts macros    [llength [dict get $kinds macros]]
    dict set tree_stats $clock [summary $tree]
}
puts ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register or macro clock pins without a clock arrival"
    foreach name [lrange $unclocked 0 9] {
        puts "      [string map {\\ {}} $name]"
    }
} else {
    pass "every register and macro clock pin has a clock arrival"
}

set sta_sinks [llength [all_registers -clock_pins]]
set expected  [expr {$netlist_registers + $netlist_macros}]
if {[dict get $tree_counts registers] != $netlist_registers
        || [dict get $tree_counts macros] != $netlist_macros || $sta_sinks != $expected} {
    fail [format "sinks counted %d registers and %d macros, netlist %d and %d, timer %d in all" \
        [dict get $tree_counts registers] [dict get $tree_counts macros] \
        $netlist_registers $netlist_macros $sta_sinks]
} else {
    pass "$netlist_registers registers and $netlist_macros macros counted, as in the netlist"
}

if {$clock_mode eq "ideal"} {
    puts "NOTE  no clock tree in this database, so skew and insertion delay are not judged"
    fail "skew and insertion delay need a database with clock trees"
} else {
    foreach clock $tree_clocks {
        lassign [dict get $tree_stats $clock] count low high mean skew
        if {$count == 0} {
            fail "$clock has no sinks"
        } elseif {$skew > $skew_limit} {
            fail [format "%s skew %.3f ns exceeds %.2f ns" $clock $skew $skew_limit]
        } else {
            pass [format "%s skew %.3f ns (limit %.2f ns)" $clock $skew $skew_limit]
        }
    }

    set reference [lindex [dict get $tree_stats $tree_reference_clock] 3]
    foreach clock $tree_clocks {
        if {$clock eq $tree_reference_clock} {
            continue
        }
        set difference [expr {[lindex [dict get $tree_stats $clock] 3] - $reference}]
        if {abs($difference) > $insertion_match} {
            fail [format "mean insertion delay of %s is %+.3f ns from %s, beyond %.2f ns" \
                $clock $difference $tree_reference_clock $insertion_match]
        } else {
            pass [format "mean insertion delay of %s is %+.3f ns from %s (limit %.2f ns)" \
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
