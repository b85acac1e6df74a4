# ----------------------------------------------------------------------------
# clock_eco.tcl  Clock balance on the extracted arrivals of the routed database
# ----------------------------------------------------------------------------
# The tree step balances the branches on placement parasitics. Once routed,
# each branch moves by its own amount (Specification 11.1), so this stage
# brings every part of each tree onto one arrival per clock on the extracted
# wires: it resizes the buffers that serve a part alone, puts pads in front
# of them or takes placed pads out, and routes again only the nets that
# changed. A sink group is the set of register and SRAM clock pins on one
# net; a part is every clock pin below one node of a tree.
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

# The parasitics come from extract.tcl, run on the same database beforehand.
# Arrivals are the tree's own, without the OCV derates, as in Specification
# 11.1: the latest arrival of a clock pin is the slow corner's and the
# earliest the fast corner's.
source $::env(FLOW_DIR)/lib/parasitics.tcl
read_corner_spefs ${eco_input}_eco.spef $build_dir/${eco_name}_start
unset_timing_derate
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/lib/clock_procs.tcl


# Middle of the slow arrivals of a set of clock pins, their mean fast
# arrival, the slowest slew at them, and the earliest and latest slow arrival
proc group_times {pins} {
    set slow 0.0
    set fast 0.0
    set slew 0.0
    set low  1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early   [get_property $pin arrival_min_rise]
        if {[dict exists $::offsets $pin]} {
            lassign [dict get $::offsets $pin] slow_offset fast_offset
            set arrival [expr {$arrival + $slow_offset}]
            set early   [expr {$early + $fast_offset}]
        }
        set slow [expr {$slow + $arrival}]
        set low  [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        set fast [expr {$fast + $early}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set count [llength $pins]
    list [expr {($low + $high) / 2.0}] [expr {$fast / $count}] $slew $low $high
}

# Buffers put in or taken out are decided on a model and made at the end,
# because either would leave its nets without their extracted wires. Until
# then each pin below carries the delay that they add or take away.
set ::offsets  [dict create]
set ::inserts  {}
set ::removals [dict create]

proc shift_pins {pins slow fast} {
    foreach pin $pins {
        set old {0.0 0.0}
        if {[dict exists $::offsets $pin]} {
            set old [dict get $::offsets $pin]
        }
        dict set ::offsets $pin [list [expr {[lindex $old 0] + $slow}] [expr {[lindex $old 1] + $fast}]]
    }
}

# Delay of a pad of each master at each corner, measured on the clock
# buffers of that master that drive one buffer or gate nearby; the nominal
# slow delay of the clock settings, halved at fast, where there is none
proc measure_pads {} {
    set ::pad_delay [dict create]
    set samples [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_buffer $inst] || [[$inst getMaster] getName] ni $::clock_eco_pad_cells} {
            continue
        }
        set output [[output_of $inst] getNet]
        if {$output eq "NULL" || [llength [loads_of $output]] != 1} {
            continue
        }
        set load [[lindex [loads_of $output] 0] getInst]
        if {!([is_buffer $load] || [is_gate $load])} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$load getLocation] load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) > $::clock_eco_pad_reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
            continue
        }
        set input  [sta_pin [$inst findITerm A]]
        set output [sta_pin [output_of $inst]]
        dict lappend samples [[$inst getMaster] getName] [list \
            [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
            [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]]
    }
    foreach master $::clock_eco_pad_cells {
        if {[dict exists $samples $master]} {
            set slow {}
            set fast {}
            foreach sample [dict get $samples $master] {
                lappend slow [lindex $sample 0]
                lappend fast [lindex $sample 1]
            }
            dict set ::pad_delay $master [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
                [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [llength $slow]]
        } elseif {[dict exists $::tree_pad_cells $master]} {
            set nominal [dict get $::tree_pad_cells $master]
            dict set ::pad_delay $master [list $nominal [expr {$nominal / 2.0}] 0]
        }
    }
}

# A cell and the buffers and gates above it whose nets drive nothing else
proc chain_above {inst} {
    set chain [list $inst]
    set input [[clock_input $inst] getNet]
    while {[llength [loads_of $input]] == 1 && [llength [$input getBTerms]] == 0} {
        set driver [driver_of $input]
        if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_gate [$driver getInst]])} {
            break
        }
        lappend chain [$driver getInst]
        set input [[clock_input [$driver getInst]] getNet]
    }
    return $chain
}

# Nodes of one clock's tree, the root first: each buffer or gate whose
# output net does not just feed one more buffer, with its depth and the
# clock pins below it.
proc tree_nodes {clock} {
    set nodes {}
    set below [dict create]
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    # Depth-first from the port; a node's pins are those of the nets under it
    set stack [list [list $port_net 0 {}]]
    set order {}
    while {[llength $stack] > 0} {
        set stack [lassign $stack entry]
        lassign $entry net depth owners
        set driver [driver_of $net]
        set loads  [loads_of $net]
        set owner  $owners
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set link [expr {[llength $loads] == 1 && ![is_sink [lindex $loads 0]]}]
            if {!$link} {
                lappend nodes [list $depth $inst]
                dict set below $inst {}
                set owner [concat $owners [list $inst]]
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[is_sink $iterm]} {
                set pin [sta_pin $iterm]
                foreach node $owner {
                    dict lappend below $node $pin
                }
            } elseif {[is_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq $::clock_gate_clock_pin)} {
                set output [[output_of $inst] getNet]
                if {$output ne "NULL"} {
                    lappend stack [list $output [expr {$depth + 1}] $owner]
                }
            }
        }
    }
    set result {}
    foreach entry [lsort -integer -index 0 $nodes] {
        lassign $entry depth inst
        if {[llength [dict get $below $inst]] > 0} {
            lappend result [list $inst [dict get $below $inst]]
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Every edit is a change of size of a buffer that serves the part being
# trimmed. A change of size keeps each net's pins, and so the extracted
# wires that the timer reads; a buffer put in or taken out would leave its
# nets without them (on run R10's routed tree such trials read 0.06 to
# 0.08 ns of wire delay as none, and did not get it back when undone).
# swap (clock_procs.tcl) makes such a change.

# Sizes to try on a chain, one step slower or one step faster per cell
proc candidate_edits {chain later} {
    set edits {}
    set leaf [lindex $chain 0]
    foreach inst $chain {
        set master [[$inst getMaster] getName]
        set sizes [expr {$inst eq $leaf ? $::clock_eco_leaf_sizes : $::clock_eco_chain_sizes}]
        set index [lsearch -exact $sizes $master]
        if {$index < 0} {
            continue
        }
        if {[dict exists $::removals $inst]} {
            continue
        }
        # Sizes run from the fastest to the slowest
        set next [expr {$later ? $index + 1 : $index - 1}]
        if {$next >= 0 && $next < [llength $sizes]} {
            lappend edits [list swap $inst [lindex $sizes $next]]
        }
        # A pad that drives one cell may be taken out
        if {!$later && $inst ne $leaf && [regexp {_balance_pad_[0-9]+$} [$inst getName]]
                && ![dict exists $::repeaters $inst]} {
            lappend edits [list remove $inst ""]
        }
    }
    if {$later} {
        dict for {master delay} $::pad_delay {
            lappend edits [list insert [lindex $chain end] $master]
        }
    }
    return $edits
}

# Delay that taking out a pad saves: from its input to its load's input
proc removal_delay {pad} {
    set load [lindex [loads_of [[output_of $pad] getNet]] 0]
    set input [sta_pin [$pad findITerm A]]
    set below [sta_pin $load]
    list [expr {[get_property $below arrival_max_rise] - [get_property $input arrival_max_rise]}] \
        [expr {[get_property $below arrival_min_rise] - [get_property $input arrival_min_rise]}]
}

# Slowest slew at the outputs of a chain's cells
proc chain_slew {chain} {
    set slew 0.0
    foreach inst $chain {
        set slew [expr {max($slew, [get_property [sta_pin [output_of $inst]] slew_max_rise])}]
    }
    return $slew
}

# A load of the net above a chain other than the chain's own top, whose
# arrival every sibling part on that net shares
proc shared_probe {chain} {
    set input [clock_input [lindex $chain end]]
    set net   [$input getNet]
    foreach iterm [loads_of $net] {
        if {$iterm ne $input} {
            return [list $net [sta_pin $iterm]]
        }
    }
    return [list $net ""]
}

# Move of the shared net's arrival that an edit causes through the load that
# it puts on that net. A pad put in or taken out is tried as a change of size
# of the chain's top, which gives the net the same load; a clock gate on top
# takes only pads no heavier than its own clock pin.
proc shared_shift {chain probe edit} {
    if {$probe eq ""} {
        return 0.0
    }
    lassign $edit kind inst master
    set top [lindex $chain end]
    set stand_in ""
    switch $kind {
        swap {
            if {$inst eq $top} {
                set stand_in $master
            }
        }
        insert {
            if {[is_buffer $top]} {
                set stand_in $master
            } elseif {[pin_cap $master A] > [pin_cap [[$top getMaster] getName] $::clock_gate_clock_pin]} {
                return 1e9
            }
            set inst $top
        }
        remove {
            set load [[lindex [loads_of [[output_of $inst] getNet]] 0] getInst]
            if {$inst eq $top && [is_buffer $load]} {
                set stand_in [[$load getMaster] getName]
            }
        }
    }
    if {$stand_in eq ""} {
        return 0.0
    }
    set before [get_property $probe arrival_max_rise]
    set old    [[$inst getMaster] getName]
    swap $inst $stand_in
    set after [get_property $probe arrival_max_rise]
    swap $inst $old
    expr {$after - $before}
}

# Distance of a group from the target, the fast corner weighted up to the
# slow corner's scale, and any distance outside the window weighted again
proc cost {times} {
    lassign $times slow fast
    set slow_off [expr {abs($slow - [dict get $::target slow])}]
    expr {$slow_off + $::fast_weight * abs($fast - [dict get $::target fast])
          + $::clock_eco_outside_weight * max(0.0, $slow_off - $::clock_eco_window)}
}

proc shifted {times slow fast} {
    lassign $times middle early slew low high
    list [expr {$middle + $slow}] [expr {$early + $fast}] $slew [expr {$low + $slow}] [expr {$high + $slow}]
}

proc lateness {times} {
    expr {[lindex $times 0] - [dict get $::target slow]}
}

proc spread {} {
    set rows {}
    set groups [sink_groups]
    foreach clock $::tree_clocks {
        set slow {}
        set fast {}
        dict for {net group} $groups {
            if {[dict get $group clock] eq $clock} {
                foreach pin [dict get $group pins] {
                    lassign [group_times [list $pin]] middle early
                    lappend slow $middle
                    lappend fast $early
                }
            }
        }
        lappend rows [format "%-5s slow %.3f to %.3f ns (%.3f), fast %.3f to %.3f ns (%.3f)" $clock \
            [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
            [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
            [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
            [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
    }
    return $rows
}

# The arrival that the most groups lie within the window of
proc best_center {values window} {
    set values [lsort -real $values]
    set best_count -1
    set best 0.0
    foreach low $values {
        set count 0
        foreach value $values {
            if {$value >= $low && $value <= $low + 2 * $window} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best [expr {$low + $window}]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
# A group takes, one at a time, the edit of its private chain that brings it
# nearest the target, while that gains and keeps its slew within the limit.
# New and resized cells are timed on the extracted wires around them until
# the next round extracts them.
set ::changed      [dict create]
set ::shared_moves [dict create]
set ::edits_made   0

# Trims one unit, a sink group or a gate's branch, in one direction. The
# unit's pins are timed together, and its chain comes from chain_proc.
proc trim_unit {label clock pins chain_proc direction} {
    set times [group_times $pins]
    for {set step 0} {$step < $::clock_eco_steps} {incr step} {
        set late [lateness $times]
        if {($direction eq "earlier" && $late <= $::clock_eco_window)
                || ($direction eq "later" && $late >= -$::clock_eco_window)} {
            break
        }
        set chain [{*}$chain_proc]
        lassign [shared_probe $chain] shared probe
        set moved 0.0
        if {[dict exists $::shared_moves $shared]} {
            set moved [dict get $::shared_moves $shared]
        }
        set best      ""
        set best_cost [cost $times]
        set chain_limit [expr {max($::clock_eco_chain_slew, [chain_slew $chain])}]
        # No pin of the unit may leave the window on the far side
        set high_limit [expr {max([lindex $times 4], [dict get $::target slow] + $::clock_eco_window)}]
        set low_limit  [expr {min([lindex $times 3], [dict get $::target slow] - $::clock_eco_window)}]
        foreach edit [candidate_edits $chain [expr {$direction eq "later"}]] {
            lassign $edit kind inst master
            switch $kind {
                swap {
                    set old [[$inst getMaster] getName]
                    swap $inst $master
                    set tried [group_times $pins]
                    set slews_ok [expr {[lindex $tried 2] <= max($::clock_eco_max_slew, [lindex $times 2])
                                        && [chain_slew $chain] <= $chain_limit}]
                    swap $inst $old
                }
                insert {
                    lassign [dict get $::pad_delay $master] slow fast
                    set tried [shifted $times $slow $fast]
                    set slews_ok 1
                }
                remove {
                    lassign [removal_delay $inst] slow fast
                    set tried [shifted $times [expr {-$slow}] [expr {-$fast}]]
                    set slews_ok 1
                }
            }
            if {!$slews_ok || [lindex $tried 4] > $high_limit || [lindex $tried 3] < $low_limit
                    || [cost $tried] >= $best_cost - $::clock_eco_min_gain} {
                continue
            }
            # The parts that share the net above the chain must stay where this round found them
            set shift [shared_shift $chain $probe $edit]
            set total [expr {abs($moved + $shift)}]
            if {$total > $::clock_eco_shared_shift && $total > abs($moved)} {
                continue
            }
            set best       $edit
            set best_cost  [cost $tried]
            set best_shift $shift
        }
        if {$best eq ""} {
            break
        }
        dict set ::shared_moves $shared [expr {$moved + $best_shift}]
        lassign $best kind inst master
        switch $kind {
            swap {
                swap $inst $master
                dict set ::changed [$inst getName] 1
            }
            insert {
                lassign [dict get $::pad_delay $master] slow fast
                shift_pins $pins $slow $fast
                lappend ::inserts [list $clock $inst $master]
            }
            remove {
                lassign [removal_delay $inst] slow fast
                shift_pins $pins [expr {-$slow}] [expr {-$fast}]
                dict set ::removals $inst 1
            }
        }
        set times [group_times $pins]
        incr ::edits_made
        puts [format "  %-52s %-6s %-26s %-22s -> %.3f / %.3f ns" $label $kind \
            [string map {\\ {}} [$inst getName]] $master [lindex $times 0] [lindex $times 1]]
    }
    return $times
}

# Every node of every tree in turn, the root first, so that a node's
# subtree moves as a whole before the nodes below it trim what is left.
# Nodes above more sinks than a gate's branch stay as built: on run R10's
# routed tree, resizing buffers near the root delayed the whole clock by
# 0.1 ns more than the extracted wires around them foretold.
proc trim_trees {direction} {
    foreach clock $::tree_clocks {
        foreach node [tree_nodes $clock] {
            lassign $node inst pins
            if {[llength $pins] > $::clock_eco_unit_sinks} {
                continue
            }
            trim_unit [string map {\\ {}} [$inst getName]] $clock $pins [list chain_above $inst] $direction
        }
    }
}

# Sink groups: the clock pins on one net
proc group_rows {} {
    set rows {}
    dict for {net group} [sink_groups] {
        lappend rows [list $net [dict get $group clock] [group_times [dict get $group pins]]]
    }
    return $rows
}

set rows [group_rows]
set slow_all {}
set fast_all {}
foreach row $rows {
    lassign $row net clock times
    if {$clock eq $tree_reference_clock} {
        lappend slow_all [lindex $times 0]
        lappend fast_all [lindex $times 1]
    }
}
set fast_weight [expr {[tcl::mathop::+ {*}$slow_all] / [tcl::mathop::+ {*}$fast_all]}]
puts "Sink arrivals before the clock ECO, on this round's extracted wires:"
foreach line [spread] {
    puts "  $line"
}

remove_fillers
source $::env(FLOW_DIR)/lib/eco_route.tcl
set before [net_pins]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Late parts are first brought earlier, toward the arrival that most of
# clk's sink groups share. Both clocks then take as their target that
# arrival or the latest group less the window, whichever is later, so that
# aclk and clk keep one insertion delay, and every part is brought onto it.
# Pads that repeat a long wire stay: their input slew is well over their
# output slew, and taken out, their load would inherit the wire's slow edge,
# which the removal's model (the delay from the pad's input to its load's)
# does not see. In run R18 the first round took out four such pads (input
# slew 0.13 to 0.14 ns, output 0.03 to 0.04 ns), and bank 4's request branch
# came out at 2.304 ns where 2.219 ns was foretold, which set the second
# round's target 0.031 ns higher. They are found once, before any edit of the
# round: judged at each trial, after earlier edits had sharpened their input
# edge, such a rule let three through in run R20.
set ::repeaters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_balance_pad_[0-9]+$} [$inst getName]] && [is_buffer $inst]} {
        set input_slew  [get_property [sta_pin [$inst findITerm A]] slew_max_rise]
        set output_slew [get_property [sta_pin [output_of $inst]] slew_max_rise]
        if {$input_slew - $output_slew > $clock_eco_repeater_slew} {
            dict set ::repeaters $inst 1
        }
    }
}
puts "Pads that repeat a wire, kept: [dict size $::repeaters]"
measure_pads
dict for {master delay} $::pad_delay {
    puts [format "Pad %s: %.3f ns slow, %.3f ns fast (%d placed)" $master {*}$delay]
}
set center [best_center $slow_all $clock_eco_window]
set ::target [dict create slow $center fast [expr {$center / $fast_weight}]]
puts [format "Clock ECO: most groups of %s lie within %.3f ns of %.3f ns at slow, fast weight %.2f" \
    $tree_reference_clock $clock_eco_window $center $fast_weight]
trim_trees earlier

set latest 0.0
foreach row [group_rows] {
    lassign $row net clock times
    if {[lindex $times 0] > $latest} {
        set latest [lindex $times 0]
        set latest_net $net
    }
}
set slow_target [expr {max($center, $latest - $clock_eco_window)}]
set ::target [dict create slow $slow_target fast [expr {$slow_target / $fast_weight}]]
puts [format "Clock ECO target: %.3f ns slow, %.3f ns fast (latest group %s at %.3f ns)" \
    $slow_target [dict get $::target fast] [string map {\\ {}} [$latest_net getName]] $latest]
foreach pass {later earlier later earlier} {
    trim_trees $pass
}
puts "Clock ECO edits: $::edits_made"

set outside 0
foreach row [group_rows] {
    lassign $row net clock times
    if {abs([lateness $times]) > $clock_eco_window} {
        incr outside
        puts [format "Left outside the window: %s at %.3f to %.3f ns slow, %.3f ns fast" \
            [string map {\\ {}} [$net getName]] [lindex $times 3] [lindex $times 4] [lindex $times 1]]
    }
}
puts "Sink groups left outside the window: $outside"
puts "Sink arrivals after the clock ECO, with the pads to be put in or taken out by their model:"
foreach line [spread] {
    puts "  $line"
}

# The pads decided on are put in and taken out now, each new pad at the place
# of the cell that it drives
set ::eco_index 0
proc new_pad {clock master} {
    set block [ord::get_db_block]
    while {[$block findInst [format "%s_eco_pad_%d" $clock $::eco_index]] ne "NULL"} {
        incr ::eco_index
    }
    set name [format "%s_eco_pad_%d" $clock $::eco_index]
    odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
}

foreach entry $::inserts {
    lassign $entry clock inst master
    set pad    [new_pad $clock $master]
    set output [odb::dbNet_create $block "[$pad getName]_net"]
    $output setSigType CLOCK
    set input_pin [clock_input $inst]
    set input     [$input_pin getNet]
    $input_pin disconnect
    $input_pin connect $output
    [$pad findITerm A] connect $input
    [output_of $pad] connect $output
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}
foreach inst [dict keys $::removals] {
    set input  [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    foreach iterm [loads_of $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "Clock ECO: [llength $::inserts] pads put in, [dict size $::removals] taken out"

# ----------------------------------------------------------------------------
# Legalize and route
# ----------------------------------------------------------------------------
# The new and resized cells are legalized with their neighbours free to make
# room: with every other cell held, legalizing moved some by 180 um, and
# their clock wires with them.
detailed_placement
check_placement -verbose

global_route -end_incremental
route_changed_nets $before $build_dir/${eco_name}_drc.rpt $build_dir/${eco_name}_antenna.rpt

write_db $eco_output.odb
