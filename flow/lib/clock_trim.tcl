# ----------------------------------------------------------------------------
# clock_trim.tcl  Last round of the routed clock balance: sizes only, on the spread
# ----------------------------------------------------------------------------
# The rounds of clock_eco.tcl bring each part of the trees onto one target
# arrival, and put pads in or take them out on a model. Each round's edits
# come out a few hundredths of a nanosecond off their model once routed and
# extracted, mostly where a pad or a larger cell changes the load of a long
# shared clock net, and the errors of the last round stay (runs R18 to R22).
# It runs after the first two rounds of the timing ECO, whose edits and
# routing moved the spread by up to 0.015 ns after it when it ran before
# them (runs R25 and R26, trial T13), and a third ECO round mends what it
# moves (Makefile). This round changes sizes only. A change of size keeps
# each net's pins, so the timer reads it on the extracted wires around it,
# and it is judged by what it does to every sink of the clock, siblings on
# shared nets included:
# the score is the spread of each clock's arrivals at the slow and the fast
# corner, which is what Specification 11.1 limits, with the sinks near the
# ends of the spread as a tie-break. The ends are found again after each
# change.
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

set eco_input  $build_dir/$::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
set eco_name   [file rootname $::env(ECO_OUTPUT)]

read_db $eco_input.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $flow_free_ports]

set block [ord::get_db_block]

# Parasitics from extract.tcl on the same database, scaled to each corner;
# arrivals without the OCV derates, as in Specification 11.1. With the slow
# and the fast corner loaded, a pin's latest rising arrival is the slow
# corner's and its earliest the fast corner's.
source $::env(FLOW_DIR)/lib/parasitics.tcl
read_corner_spefs ${eco_input}_eco.spef $build_dir/${eco_name}_start
unset_timing_derate
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/lib/clock_procs.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# For each buffer and gate of the trees: the sink pins below it, the cell
# that drives its clock input (none under the port), and whether it drives
# a sink itself
array set below  {}
array set parent {}
array set leaf   {}
array set clock_of {}
array set up_of  {}
set ::tree_cells {}
set ::clock_pins [dict create]

proc walk {net clock up} {
    set pins {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[is_sink $iterm]} {
            set pin [sta_pin $iterm]
            set ::clock_of($pin) $clock
            set ::up_of($pin) $up
            dict lappend ::clock_pins $clock $pin
            lappend pins $pin
            if {$up ne ""} {
                set ::leaf($up) 1
            }
        } elseif {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq $::clock_gate_clock_pin)} {
            set output [[output_of $inst] getNet]
            set ::parent($inst) $up
            lappend ::tree_cells $inst
            set ::below($inst) {}
            if {$output ne "NULL"} {
                set ::below($inst) [walk $output $clock $inst]
            }
            lappend pins {*}$::below($inst)
        }
    }
    return $pins
}

foreach clock $tree_clocks {
    walk [[$block findBTerm $clock] getNet] $clock ""
}
foreach clock $tree_clocks {
    puts [format "Clock %s: %d sinks" $clock [llength [dict get $::clock_pins $clock]]]
}

# ----------------------------------------------------------------------------
# Arrivals and score
# ----------------------------------------------------------------------------
array set slow_at {}
array set fast_at {}

proc read_arrivals {pins} {
    foreach pin $pins {
        set ::slow_at($pin) [get_property $pin arrival_max_rise]
        set ::fast_at($pin) [get_property $pin arrival_min_rise]
    }
}
read_arrivals [concat {*}[dict values $::clock_pins]]

# Spread of one clock at one corner: earliest, latest, mean
proc spread_of {clock corner} {
    upvar #0 ${corner}_at at
    set low 1e9
    set high -1e9
    set sum 0.0
    set pins [dict get $::clock_pins $clock]
    foreach pin $pins {
        set value $at($pin)
        if {$value < $low} { set low $value }
        if {$value > $high} { set high $value }
        set sum [expr {$sum + $value}]
    }
    list $low $high [expr {$sum / [llength $pins]}]
}

# The score adds each clock's spread at both corners, the clock whose
# spread is widest counting in full and the others by a tenth. A spread
# counts no lower than the corner's clock_trim_goal, so that once one corner
# is under it, the other is not traded for it: in a trial on run R18's third
# round without that floor, the fast spread fell from 0.132 to 0.107 ns and
# the slow one only from 0.136 to 0.124 ns. With 0.10 ns at both corners,
# the round stopped at 0.122 ns slow and 0.097 ns fast on the third round
# of trial T13, since every change left that lowered the slow spread lifted
# the fast one over 0.10 ns; with the fast goal at 0.12 ns it foretold 0.107
# and 0.116 ns (trial T14). The tie-break, for a spread over the
# goal, counts how far the sinks within clock_trim_band of either end lie
# into that band, since an end moves only once every sink at it has moved.
# A change is refused if it widens a spread of clk that is over the goal, or
# lifts it over the goal (in the same trial the tie-break alone took the
# slow spread from 0.112 to 0.118 ns, since an end that moves out leaves
# sinks behind the band), if it takes aclk's spread over its start and the
# cap, or aclk's mean arrival further from clk's than clock_trim_match.
proc score {} {
    set total 0.0
    set spreads [dict create]
    set means [dict create]
    foreach clock $::tree_clocks {
        foreach corner {slow fast} {
            upvar #0 ${corner}_at at
            lassign [spread_of $clock $corner] low high mean
            dict set spreads $clock $corner [expr {$high - $low}]
            dict set means $clock $corner $mean
            set weight [expr {$clock eq $::tree_reference_clock ? 1.0 : 0.1}]
            set tail 0.0
            if {$high - $low > [dict get $::clock_trim_goal $corner]} {
                set top    [expr {$high - $::clock_trim_band}]
                set bottom [expr {$low + $::clock_trim_band}]
                foreach pin [dict get $::clock_pins $clock] {
                    set value $at($pin)
                    if {$value > $top} {
                        set tail [expr {$tail + $value - $top}]
                    } elseif {$value < $bottom} {
                        set tail [expr {$tail + $bottom - $value}]
                    }
                }
            }
            set total [expr {$total + $weight * (max($high - $low, [dict get $::clock_trim_goal $corner])
                                                 + $::clock_trim_tail_weight * $tail)}]
        }
    }
    list $total $spreads $means
}

proc acceptable {spreads means} {
    foreach clock $::tree_clocks {
        foreach corner {slow fast} {
            set spread [dict get $spreads $clock $corner]
            if {$spread > max([dict get $::clock_trim_goal $corner], [dict get $::now_spreads $clock $corner]) + 0.0005
                    && $spread > max($::clock_trim_spread_cap, [dict get $::start_spreads $clock $corner])} {
                return 0
            }
            if {$clock eq $::tree_reference_clock
                    && $spread > max([dict get $::clock_trim_goal $corner], [dict get $::now_spreads $clock $corner]) + 0.0005} {
                return 0
            }
        }
    }
    foreach corner {slow fast} {
        set match [expr {[dict get $means aclk $corner] - [dict get $means $::tree_reference_clock $corner]}]
        if {abs($match) > $::clock_trim_match && abs($match) > abs([dict get $::start_match $corner])} {
            return 0
        }
    }
    return 1
}

proc spread_lines {spreads means} {
    set lines {}
    foreach clock $::tree_clocks {
        set text [format "%-5s" $clock]
        foreach corner {slow fast} {
            lassign [spread_of $clock $corner] low high mean
            append text [format "  %s %.3f to %.3f ns (%.3f), mean %.3f" $corner $low $high [expr {$high - $low}] $mean]
        }
        lappend lines $text
    }
    return $lines
}

lassign [score] start_score start_spreads start_means
set now_spreads $start_spreads
set start_match [dict create]
foreach corner {slow fast} {
    dict set start_match $corner [expr {[dict get $start_means aclk $corner] - [dict get $start_means $tree_reference_clock $corner]}]
}
puts "Sink arrivals before the trim, on this round's extracted wires:"
foreach line [spread_lines $start_spreads $start_means] {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Changes of size
# ----------------------------------------------------------------------------
# Buffers only, below any node that serves more sinks than a gate's branch
# (clock_eco_unit_sinks); a buffer that drives sinks takes the leaf sizes,
# any other the chain sizes. Gates keep their cell.
proc sizes_of {inst} {
    expr {[info exists ::leaf($inst)] ? $::clock_eco_leaf_sizes : $::clock_eco_chain_sizes}
}

proc steps_of {inst} {
    set sizes [sizes_of $inst]
    set index [lsearch -exact $sizes [[$inst getMaster] getName]]
    set steps {}
    if {$index < 0} {
        return $steps
    }
    foreach next [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$next >= 0 && $next < [llength $sizes]} {
            lappend steps [lindex $sizes $next]
        }
    }
    return $steps
}

proc movable {inst} {
    expr {[is_buffer $inst] && [llength $::below($inst)] <= $::clock_eco_unit_sinks
          && $::parent($inst) ne ""}
}

# Sinks whose arrival a change of inst can move: all below the cell that
# drives its input, whose load it changes
proc affected {inst} {
    set ::below($::parent($inst))
}

# Slowest slew at a set of pins
proc worst_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

# Buffers to try: those above the sinks near either end of a clock's
# spread at either corner, and the other buffers on their input nets
proc candidates {} {
    set cells [dict create]
    foreach clock $::tree_clocks {
        foreach corner {slow fast} {
            upvar #0 ${corner}_at at
            lassign [spread_of $clock $corner] low high
            foreach pin [dict get $::clock_pins $clock] {
                if {$at($pin) < $high - $::clock_trim_band && $at($pin) > $low + $::clock_trim_band} {
                    continue
                }
                set inst $::up_of($pin)
                while {$inst ne ""} {
                    if {[movable $inst]} {
                        dict set cells $inst 1
                        foreach iterm [loads_of [[clock_input $inst] getNet]] {
                            set sibling [$iterm getInst]
                            if {[info exists ::parent($sibling)] && [movable $sibling]} {
                                dict set cells $sibling 1
                            }
                        }
                    }
                    set inst $::parent($inst)
                }
            }
        }
    }
    dict keys $cells
}

# One change tried: the score it gives, or "" if it breaks a slew limit or
# another bound; the timer is left as it was
proc try_change {inst master} {
    set pins  [affected $inst]
    set input [sta_pin [clock_input $inst]]
    set output [sta_pin [output_of $inst]]
    set slew_before  [worst_slew $pins]
    set input_before [get_property $input slew_max_rise]
    set output_before [get_property $output slew_max_rise]
    set old [[$inst getMaster] getName]
    set saved {}
    foreach pin $pins {
        lappend saved $::slow_at($pin) $::fast_at($pin)
    }
    swap $inst $master
    read_arrivals $pins
    set result ""
    if {[worst_slew $pins] <= max($::clock_trim_max_slew, $slew_before)
            && [get_property $input slew_max_rise] <= max($::clock_eco_chain_slew, $input_before)
            && [get_property $output slew_max_rise] <= max($::clock_eco_chain_slew, $output_before)} {
        lassign [score] total spreads means
        if {[acceptable $spreads $means]} {
            set result $total
        }
    }
    swap $inst $old
    foreach pin $pins {
        set saved [lassign $saved ::slow_at($pin) ::fast_at($pin)]
    }
    return $result
}

remove_fillers
source $::env(FLOW_DIR)/lib/eco_route.tcl
set before [net_pins]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set current $start_score
set changes 0
set changed [dict create]
while {$changes < $clock_trim_changes} {
    set best ""
    set best_score [expr {$current - $clock_trim_min_gain}]
    set cells [candidates]
    foreach inst $cells {
        foreach master [steps_of $inst] {
            set tried [try_change $inst $master]
            if {$tried ne "" && $tried < $best_score} {
                set best       [list $inst $master]
                set best_score $tried
            }
        }
    }
    if {$best eq ""} {
        puts "Clock trim: no change of size among [llength $cells] cells lowers the score further"
        break
    }
    lassign $best inst master
    set old [[$inst getMaster] getName]
    swap $inst $master
    read_arrivals [affected $inst]
    dict set changed [$inst getName] 1
    set current $best_score
    incr changes
    lassign [score] total spreads means
    set ::now_spreads $spreads
    puts [format "  %-52s %-22s -> %-22s score %.4f, clk %.3f slow %.3f fast" \
        [string map {\\ {}} [$inst getName]] $old $master $total \
        [dict get $spreads $tree_reference_clock slow] [dict get $spreads $tree_reference_clock fast]]
}

# Every arrival read afresh, to check the incremental reading
read_arrivals [concat {*}[dict values $::clock_pins]]
lassign [score] total spreads means
puts "Clock trim: $changes changes of size on [dict size $changed] cells, score $start_score -> $total"
puts "Sink arrivals after the trim, as the timer reads them on the extracted wires:"
foreach line [spread_lines $spreads $means] {
    puts "  $line"
}

# ----------------------------------------------------------------------------
# Legalize and route
# ----------------------------------------------------------------------------
# A larger cell may overlap its neighbours; they are free to make room, as in
# clock_eco.tcl.
detailed_placement
check_placement -verbose

global_route -end_incremental
route_changed_nets $before $build_dir/${eco_name}_drc.rpt $build_dir/${eco_name}_antenna.rpt

write_db $eco_output.odb
