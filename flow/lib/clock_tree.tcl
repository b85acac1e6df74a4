# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, branch balance and timing repair
# ----------------------------------------------------------------------------
set ::stage_corners {slow fast}
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/$design/clock.tcl

read_db $build_dir/3_place.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
read_sdc $func_sdc
unset_case_analysis [get_ports $flow_free_ports]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $tree_macro_clock_pin]
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

# No dummy loads, since the balance after the build evens the branches. They
# took 284 cells and 3,400 um2 in run R15.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $tree_sink_cluster \
    -sink_clustering_max_diameter $tree_sink_diameter \
    -distance_between_buffers $tree_buffer_distance -dont_use_dummy_load \
    -sink_clustering_buffer $tree_sink_buffer

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    regexp $::tree_buffer_pattern [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::clock_gate_cell}
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Walks one clock from its port and fills ::tree with a record for each net:
# branch (the port or the clock gate above it), parent net, sinks (register
# and macro clock pins), gates (clock gate instances), buffers (tree buffers
# that it drives).
proc walk_tree {clock} {
    set block [ord::get_db_block]
    set ::tree [dict create]
    set ::tree_nets {}
    set net [[$block findBTerm $clock] getNet]
    set queue [list [list $net $clock NULL]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net branch parent
        set sinks   {}
        set gates   {}
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] || ([regexp $::register_pattern [$master getName]] && $pin eq "CLK")} {
                lappend sinks $iterm
            } elseif {[is_clock_gate $inst] && $pin eq $::clock_gate_clock_pin} {
                lappend gates $inst
                set output [[buffer_output $inst] getNet]
                lappend queue [list $output [$inst getName] $net]
            } elseif {[is_tree_buffer $inst]} {
                set output [buffer_output $inst]
                if {[$output getNet] ne "NULL"} {
                    lappend buffers $inst
                    lappend queue [list [$output getNet] $branch $net]
                }
            } elseif {[regexp $::tree_load_pattern [$master getName]] && [[buffer_output $inst] getNet] eq "NULL"} {
                continue
            } else {
                error "clock $clock reaches [$inst getName]/$pin ([$master getName]), which the balance does not handle"
            }
        }
        dict set ::tree $net [dict create branch $branch parent $parent sinks $sinks gates $gates buffers $buffers]
        lappend ::tree_nets $net
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder gives the clock gates a tree of their own and does not see
# the depth of the tree below each gate, so gated registers came out up to
# 0.43 ns after the ungated ones (run R6). Late gates are first moved up the
# tree. Each gate's branch and each group of sinks on one net are then brought
# onto the clock's latest group by a nearby net, pad buffers or a smaller
# leaf buffer. Delays are the slow corner's, without derates.
set balance_index 0
proc balance_name {clock kind} {
    set block [ord::get_db_block]
    while {[$block findInst [format "%s_balance_%s_%d" $clock $kind $::balance_index]] ne "NULL"} {
        incr ::balance_index
    }
    return [format "%s_balance_%s_%d" $clock $kind $::balance_index]
}

proc is_pad {inst} {
    regexp {_balance_pad_[0-9]+$} [$inst getName]
}

proc is_leaf {inst} {
    regexp {_balance_leaf_[0-9]+$} [$inst getName]
}

# A buffer of the given master between net and the loads, placed at x y
proc insert_cell {clock kind master net loads x y} {
    set block  [ord::get_db_block]
    set name   [balance_name $clock $kind]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [buffer_output $inst] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc forget_net {net} {
    set index [lsearch -exact $::tree_nets $net]
    if {$index >= 0} {
        set ::tree_nets [lreplace $::tree_nets $index $index]
        dict unset ::tree $net
    }
    if {[info exists ::taps] && [dict exists $::taps $net]} {
        dict unset ::taps $net
    }
}

# Takes a pad cell out and joins its loads to its input net
proc remove_cell {inst} {
    set input  [input_net $inst A]
    set output [[buffer_output $inst] getNet]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    forget_net $output
    odb::dbNet_destroy $output
}

# Removes tree buffers left without loads, up to the first that has one
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return
        }
        set inst  [$driver getInst]
        set input [input_net $inst A]
        odb::dbInst_destroy $inst
        forget_net $net
        odb::dbNet_destroy $net
        set net $input
    }
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_arrival {net} {
    set times {}
    foreach iterm [net_loads $net] {
        lappend times [arrival $iterm]
    }
    tcl::mathfunc::max {*}$times
}

# Pad cells between a pin and its tree net, nearest the pin first
proc pads_above {iterm} {
    set cells {}
    set net [$iterm getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_pad [$driver getInst]]} {
            return $cells
        }
        lappend cells [$driver getInst]
        set net [input_net [$driver getInst] A]
    }
}

# Pad delays: the nominal ones until a pad of that master has been measured
proc pad_model {} {
    set model {}
    foreach {master nominal} $::tree_pad_cells {
        if {[info exists ::pad_delays($master)]} {
            set nominal [mean $::pad_delays($master)]
        }
        dict set model $master $nominal
    }
    return $model
}

proc measure_pads {} {
    array unset ::pad_delays
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_pad $inst]} {
            set delay [expr {[arrival [buffer_output $inst]] - [arrival [$inst findITerm A]]}]
            lappend ::pad_delays([[$inst getMaster] getName]) $delay
        }
    }
}

# Pad masters for a delay, longest first
proc pad_chain {delay} {
    set model [pad_model]
    set chain {}
    set left  $delay
    while {$left > $::tree_pad_window} {
        set choice ""
        dict for {master nominal} $model {
            if {$nominal <= $left + $::tree_pad_window
                    && ($choice eq "" || $nominal > [dict get $model $choice])} {
                set choice $master
            }
        }
        if {$choice eq ""} {
            break
        }
        lappend chain $choice
        set left [expr {$left - [dict get $model $choice]}]
    }
    return $chain
}

proc pad_pin {clock iterm delay x y} {
    set count 0
    foreach master [pad_chain $delay] {
        insert_cell $clock pad $master [$iterm getNet] [list $iterm] $x $y
        incr count
    }
    return $count
}

# Arrival, load count and driver place of each net of the clock that can
# take another load, read once a round
proc tap_table {clock} {
    set ::taps [dict create]
    foreach net $::tree_nets {
        set driver [net_driver $net]
        if {$driver ne "NULL" && ([is_pad [$driver getInst]] || [is_leaf [$driver getInst]])} {
            continue
        }
        set x 0
        set y 0
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
        }
        set inner [expr {[llength [dict get $::tree $net sinks]] == 0}]
        dict set ::taps $net [list [net_arrival $net] [llength [net_loads $net]] $x $y $inner \
            [dict get $::tree $net branch]]
    }
}

# Macro outlines with their halos, in database units
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} {
            set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        lappend ::macro_boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
}

# A point inside a macro's halo, such as the macro's own clock pin, is moved
# out across the nearest edge, which is the side that its wire leaves by.
# Left inside, it hid the macro from the test below, and bank 4's leaf hung
# on a net on the far side of bank 4 itself (run R12).
proc leave_macros {x y} {
    set extra 0
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1} {
            continue
        }
        set exits [list [list [expr {$x - $bx0 + 1}] [expr {$bx0 - 1}] $y] \
                        [list [expr {$bx1 - $x + 1}] [expr {$bx1 + 1}] $y] \
                        [list [expr {$y - $by0 + 1}] $x [expr {$by0 - 1}]] \
                        [list [expr {$by1 - $y + 1}] $x [expr {$by1 + 1}]]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] step x y
        incr extra $step
    }
    list $x $y $extra
}

# Length of a wire between two points, in um: the Manhattan distance, and
# the way round a macro that lies across every L-shaped route between them.
# On run R11's routed tree, bank 5's clock leaf hung on a net 457 um away
# that the router took 1,000 um round bank 6, and its wire delay (0.08 ns at
# both corners) made it the latest sink at the fast corner.
proc wire_distance {x1 y1 x2 y2} {
    lassign [leave_macros $x1 $y1] x1 y1 extra1
    lassign [leave_macros $x2 $y2] x2 y2 extra2
    set extra [expr {$extra1 + $extra2}]
    set low_x  [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y  [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    set around 0
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$low_y < $by0 && $high_y > $by1 && $low_x >= $bx0 && $high_x <= $bx1} {
            set around [expr {max($around, 2 * min($low_x - $bx0, $bx1 - $high_x))}]
        }
        if {$low_x < $bx0 && $high_x > $bx1 && $low_y >= $by0 && $high_y <= $by1} {
            set around [expr {max($around, 2 * min($low_y - $by0, $by1 - $high_y))}]
        }
    }
    set extra [expr {$extra + $around}]
    expr {($high_x - $low_x + $high_y - $low_y + $extra) / double($::dbu)}
}

# The nearest net of a branch with a free load that arrives no later than
# needed and within range of it, nearness counted along the wire's way. Without strict, the latest net before the
# range serves when none is in it, and distance does not count.
proc find_tap {branch needed x y range strict {inner_only 0}} {
    set best      NULL
    set best_cost 0
    dict for {net entry} $::taps {
        lassign $entry time loads net_x net_y inner net_branch
        if {$net_branch ne $branch || $loads >= $::tree_max_fanout || $time > $needed
                || ($inner_only && !$inner)} {
            continue
        }
        set distance [wire_distance $net_x $net_y $x $y]
        if {$needed - $time <= $range} {
            set cost $distance
        } elseif {$strict} {
            continue
        } else {
            set cost [expr {1e9 * ($needed - $time)}]
        }
        if {$strict && $distance > $::tree_tap_distance} {
            continue
        }
        if {$best eq "NULL" || $cost < $best_cost} {
            set best      $net
            set best_cost $cost
        }
    }
    return $best
}

# Moves a pin to a tap net and keeps the tap table's load count
proc move_to_tap {pin tap} {
    set from [$pin getNet]
    $pin disconnect
    $pin connect $tap
    dict set ::taps $tap [lreplace [dict get $::taps $tap] 1 1 [expr {[lindex [dict get $::taps $tap] 1] + 1}]]
    if {[dict exists $::taps $from]} {
        dict set ::taps $from [lreplace [dict get $::taps $from] 1 1 [expr {[lindex [dict get $::taps $from] 1] - 1}]]
    }
    prune $from
}

# Mean arrival of each sink group, and whether the balance has delayed it
proc sink_groups {} {
    set groups [dict create]
    foreach net $::tree_nets {
        set sinks [dict get $::tree $net sinks]
        if {[llength $sinks] == 0} {
            continue
        }
        set times {}
        foreach iterm $sinks {
            lappend times [arrival $iterm]
        }
        set padded 0
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[is_leaf $inst] || [dict exists $::adjusted [$inst getName]]
                    || ([is_tree_buffer $inst] && [llength [pads_above [$inst findITerm A]]] > 0)} {
                set padded 1
            }
        }
        dict set groups $net [dict create mean [mean $times] padded $padded \
            branch [dict get $::tree $net branch]]
    }
    return $groups
}

proc latest_groups {groups} {
    set latest [dict create]
    foreach pass {0 1} {
        dict for {net group} $groups {
            set branch [dict get $group branch]
            if {$pass == 0 && [dict get $group padded]} {
                continue
            }
            if {$pass == 1 && [dict exists $latest $branch]} {
                continue
            }
            if {![dict exists $latest $branch] || [dict get $group mean] > [dict get $latest $branch]} {
                dict set latest $branch [dict get $group mean]
            }
        }
    }
    return $latest
}

# The top of the pad chain above a pin, or the pin itself
proc chain_top {pin} {
    set pads [pads_above $pin]
    if {[llength $pads] > 0} {
        return [[lindex $pads end] findITerm A]
    }
    return $pin
}

# Moves each late gate up the tree toward the ungated target
proc raise_gates {clock} {
    set changes 0
    walk_tree $clock
    tap_table $clock
    set latest [latest_groups [sink_groups]]
    set target [dict get $latest $clock]
    foreach net $::tree_nets {
        if {![dict exists $::tree $net]} {
            continue
        }
        foreach gate [dict get $::tree $net gates] {
            if {[dict get $::tree $net branch] ne $clock} {
                error "clock gate [$gate getName] is behind another gate, which the balance does not handle"
            }
            if {![dict exists $latest [$gate getName]]} {
                continue
            }
            set shift [expr {$target - [dict get $latest [$gate getName]]}]
            if {$shift >= -$::tree_pad_window} {
                continue
            }
            set top     [chain_top [$gate findITerm $::clock_gate_clock_pin]]
            set current [arrival $top]
            lassign [$gate getLocation] x y
            set tap [find_tap $clock [expr {$current + $shift}] $x $y $::tree_tap_range 0]
            if {$tap eq "NULL"} {
                set tap [find_tap $clock [expr {$current - $::tree_pad_window}] $x $y $::tree_tap_range 0]
            }
            if {$tap eq "NULL" || $tap eq [$top getNet]} {
                continue
            }
            set gain [expr {$current - [lindex [dict get $::taps $tap] 0]}]
            move_to_tap $top $tap
            incr changes
            puts [format "Clock gate %s moved to %s, %.3f ns earlier" [$gate getName] [$tap getName] $gain]
        }
    }
    return $changes
}

# Brings one pin (a gate clock pin or a leaf buffer input) a delay later or
# earlier: to a nearby net that arrives then, else by pads or a leaf size
proc shift_pin {clock branch pin inst delay leaf} {
    set top     [chain_top $pin]
    set current [arrival $top]
    lassign [$inst getLocation] x y
    # A leaf buffer hangs on inner nets only, so that leaves never chain
    set tap [find_tap $branch [expr {$current + $delay}] $x $y $::tree_pad_window 1 $leaf]
    if {$tap ne "NULL" && $tap ne [$top getNet]} {
        move_to_tap $top $tap
        dict set ::adjusted [$inst getName] 1
        return 1
    }
    set model    [pad_model]
    set smallest [tcl::mathfunc::min {*}[dict values $model]]
    set size     -1
    if {$leaf} {
        set size [lsearch -exact $::tree_leaf_sizes [[$inst getMaster] getName]]
    }
    if {$delay >= $smallest - $::tree_pad_window} {
        return [pad_pin $clock $pin $delay $x $y]
    }
    if {$delay > 0 && $size >= 0 && $size < [llength $::tree_leaf_sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_leaf_sizes [expr {$size + 1}]]]
        dict set ::adjusted [$inst getName] 1
        return 1
    }
    if {$delay > $smallest / 2} {
        return [pad_pin $clock $pin $smallest $x $y]
    }
    if {$delay < 0 && $size > 0 && [dict exists $::adjusted [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $::tree_leaf_sizes [expr {$size - 1}]]]
        return 1
    }
    set pads [pads_above $pin]
    if {$delay < 0 && [llength $pads] > 0} {
        set last [lindex $pads end]
        if {[dict get $model [[$last getMaster] getName]] < -2 * $delay} {
            remove_cell $last
            return 1
        }
    }
    return 0
}

# Delays every sink group and gate branch onto the clock's target, which is
# its latest group once the gates have moved
proc balance_clock {clock} {
    set changes 0
    walk_tree $clock
    tap_table $clock
    set groups [sink_groups]
    set latest [latest_groups $groups]
    if {![dict exists $::targets $clock]} {
        dict set ::targets $clock [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set target [dict get $::targets $clock]

    # Gate branches onto the target
    set shifts [dict create $clock 0.0]
    foreach net $::tree_nets {
        if {![dict exists $::tree $net]} {
            continue
        }
        foreach gate [dict get $::tree $net gates] {
            set branch [$gate getName]
            dict set shifts $branch 0.0
            if {![dict exists $latest $branch]} {
                continue
            }
            set shift [expr {$target - [dict get $latest $branch]}]
            if {abs($shift) <= $::tree_pad_window} {
                continue
            }
            # A gate that stays where it is leaves its groups to be trimmed alone
            if {[shift_pin $clock $clock [$gate findITerm $::clock_gate_clock_pin] $gate $shift 0]} {
                dict set shifts $branch $shift
                incr changes
            }
        }
    }

    # Sink groups onto the latest of their branch, as the branch will land
    dict for {net group} $groups {
        if {![dict exists $::tree $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst   [$driver getInst]
        set record [dict get $::tree $net]
        set branch [dict get $group branch]
        set delay  [expr {$target - [dict get $shifts $branch] - [dict get $group mean]}]
        if {abs($delay) <= $::tree_pad_window} {
            continue
        }
        set leaf [expr {[is_tree_buffer $inst] && [llength [dict get $record buffers]] == 0
            && [llength [dict get $record gates]] == 0}]
        if {$leaf} {
            incr changes [shift_pin $clock $branch [$inst findITerm A] $inst $delay 1]
        } elseif {$delay > 0} {
            # Sinks that share a net with the tree get a leaf buffer of their own
            set sinks [dict get $record sinks]
            set x 0.0
            set y 0.0
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                set x [expr {$x + $sink_x / double([llength $sinks])}]
                set y [expr {$y + $sink_y / double([llength $sinks])}]
            }
            insert_cell $clock leaf $::tree_leaf_buffer $net $sinks $x $y
            incr changes
        }
    }
    return [list $changes $target]
}

set ::clock_tree_built 1
set ::targets      [dict create]
set ::adjusted     [dict create]
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a leaf buffer of its own, so that the macro pin's
# 64 fF slows no register leaf. The buffer hangs on the nearest ungated net
# that arrives a leaf buffer's delay before the latest register group, and
# the balance pads it from there.
walk_tree $tree_reference_clock
set groups [sink_groups]
set target [dict get [latest_groups $groups] $tree_reference_clock]
set leaf_delays {}
dict for {net group} $groups {
    set driver [net_driver $net]
    if {[dict get $group branch] eq $tree_reference_clock && $driver ne "NULL"
            && [is_tree_buffer [$driver getInst]]} {
        lappend leaf_delays [expr {[dict get $group mean] - [arrival [[$driver getInst] findITerm A]]}]
    }
}
set needed [expr {$target - [mean $leaf_delays]}]

foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    tap_table $tree_reference_clock
    set tap [find_tap $tree_reference_clock $needed $pin_x $pin_y $tree_tap_range 0]
    if {$tap eq "NULL"} {
        error "no free ungated $tree_reference_clock net for [[$iterm getInst] getName]"
    }
    set buffer [insert_cell $tree_reference_clock leaf $tree_macro_buffer $tap {} $pin_x $pin_y]
    $iterm connect [[buffer_output $buffer] getNet]
    walk_tree $tree_reference_clock
    puts [format "%s/%s behind %s on %s at %.3f ns" [[$iterm getInst] getName] $tree_macro_clock_pin \
        [$buffer getName] [$tap getName] [net_arrival $tap]]
}
estimate_parasitics -placement

# Branch of every sink, which the balance must keep
proc sink_branches {clock} {
    walk_tree $clock
    set branches [dict create]
    foreach net $::tree_nets {
        foreach iterm [dict get $::tree $net sinks] {
            dict set branches [pin_name $iterm] [dict get $::tree $net branch]
        }
    }
    return $branches
}

proc balance_rounds {clock rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        measure_pads
        lassign [balance_clock $clock] changes target
        estimate_parasitics -placement
        puts [format "Balance of %s, round %d: %d changes, target %.3f ns" $clock $round $changes $target]
        if {$changes == 0} {
            break
        }
    }
}

set branches [dict create]
foreach clock $tree_clocks {
    set before [sink_branches $clock]
    dict set branches $clock $before
    set moved [raise_gates $clock]
    estimate_parasitics -placement
    puts "Balance of $clock: $moved clock gates moved up the tree"
    balance_rounds $clock $tree_balance_rounds
    set after [sink_branches $clock]
    dict for {pin branch} $before {
        if {![dict exists $after $pin] || [dict get $after $pin] ne $branch} {
            error "the balance of $clock moved $pin off its branch $branch"
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay balance
# ----------------------------------------------------------------------------
# The smaller tree is delayed at its root until its mean register arrival
# is within half a buffer of the reference clock's.
proc root_buffer {clock master} {
    set net   [[[ord::get_db_block] findBTerm $clock] getNet]
    set loads [$net getITerms]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    insert_cell $clock root $master $net $loads $x $y
}

set reference [mean_clock_arrival $tree_reference_clock slow]
foreach clock $tree_clocks {
    if {$clock eq $tree_reference_clock} {
        continue
    }
    set arrival [mean_clock_arrival $clock slow]
    set step    0.0
    while {$reference - $arrival > max($tree_balance_window, $step / 2)} {
        root_buffer $clock $tree_balance_buffer
        estimate_parasitics -placement
        set before  $arrival
        set arrival [mean_clock_arrival $clock slow]
        set step    [expr {$arrival - $before}]
        if {$step <= 0} {
            error "a root buffer on $clock did not delay it"
        }
    }
    puts [format "Mean register clock arrival at slow: %s %.3f ns, %s %.3f ns" \
        $tree_reference_clock $reference $clock $arrival]
}

# Legalizing moves the new cells by up to 50 um, so the balance runs again
# on the legal placement, with every clock aimed at the reference target,
# and the placement is legalized after each round.
foreach clock $tree_clocks {
    set offset 0.0
    if {[dict exists $tree_routed_offsets $clock]} {
        set offset [dict get $tree_routed_offsets $clock]
    }
    dict set ::targets $clock [expr {[dict get $::targets $tree_reference_clock] + $offset}]
}
for {set round 1} {$round <= $tree_touch_rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set changes 0
    foreach clock $tree_clocks {
        measure_pads
        incr changes [lindex [balance_clock $clock] 0]
    }
    puts "Balance on the legal placement, round $round: $changes changes"
    if {$changes == 0} {
        break
    }
}
detailed_placement
global_connect

foreach clock $tree_clocks {
    set after [sink_branches $clock]
    dict for {pin branch} [dict get $branches $clock] {
        if {![dict exists $after $pin] || [dict get $after $pin] ne $branch} {
            error "the balance of $clock moved $pin off its branch $branch"
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
read_sdc $func_sdc
unset_case_analysis [get_ports $flow_free_ports]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# The tree cells are held in place while the hold buffers are legalized and
# the rows are mirrored, because mirroring the leaf buffers after the balance
# moved sink groups by up to 0.02 ns.
set tree_cells {}
foreach clock $tree_clocks {
    walk_tree $clock
    foreach net $::tree_nets {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            lappend tree_cells [$driver getInst]
        }
    }
}
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}

repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}
global_connect

write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/4_cts_timing.rpt
report_clock_skew
