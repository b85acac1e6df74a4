# ----------------------------------------------------------------------------
# timing_eco.tcl  Setup and hold repair on the routed database
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set ::stage_corners $eco_corners
source $::env(FLOW_DIR)/lib/common.tcl

# Each round reads the database and parasitics of the round before
set eco_input  $build_dir/$::env(ECO_INPUT)
set eco_output $build_dir/$::env(ECO_OUTPUT)
set eco_name   [file rootname $::env(ECO_OUTPUT)]

read_db $eco_input.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $flow_free_ports]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The parasitics come from extract.tcl, run on the same database beforehand
source $::env(FLOW_DIR)/lib/parasitics.tcl
read_corner_spefs ${eco_input}_eco.spef $build_dir/${eco_name}_start
puts "Before the ECO"
source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/${eco_name}_start_timing.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/lib/eco_route.tcl
remove_fillers
set before [net_pins]

# Each placed cell's master before the edits: a cell that keeps its master
# is held where it is while the round's new and resized cells are legalized.
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Loads and slews over their limit on the extracted wires
# ----------------------------------------------------------------------------
# repair_design would judge routed nets by estimate only (EST-0027), so the
# ECO sizes up the driver of each net whose extracted load or slew is within
# the margin of its limit, one drive strength at a time, at every corner.
proc stronger_cell {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base strength]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {[regexp {_([0-9]+)$} $name -> other] && $other > $strength
                && ![get_property $cell dont_use] && ($best eq "" || $other < $best_strength)} {
            set best          $name
            set best_strength $other
        }
    }
    return $best
}

proc net_driver {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        return $driver
    }
    return ""
}

set resized {}
foreach corner $::stage_corners {
    for {set round 0} {$round < 3} {incr round} {
        set drivers [dict create]
        foreach {check margin} [list max_capacitance $eco_cap_margin max_slew $eco_slew_margin] {
            foreach row [limit_checks $check $corner 200] {
                lassign $row pin limit value slack
                if {$value <= $limit * (1.0 - $margin / 100.0)} {
                    continue
                }
                set driver [net_driver $pin]
                if {$driver eq ""} {
                    puts "Over the $check margin, driven by a port: $pin at $corner"
                } elseif {![dict exists $drivers [get_full_name $driver]]} {
                    dict set drivers [get_full_name $driver] [list $check $value $limit]
                }
            }
        }
        set changed 0
        dict for {pin entry} $drivers {
            lassign $entry check value limit
            set inst   [get_cells -of_objects [get_pins $pin]]
            set master [get_property $inst ref_name]
            set target [stronger_cell $master]
            if {$target eq ""} {
                puts "Over the $check margin, no stronger cell: $pin $value against $limit at $corner"
                continue
            }
            replace_cell $inst $target
            lappend resized [list $pin $master $target $check $corner $value $limit]
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
}
foreach entry $resized {
    lassign $entry pin master target check corner value limit
    puts "Sized up on its extracted wire: $pin $master to $target, $check $value against $limit at $corner"
}
puts "Drivers sized up on extracted wires: [llength $resized]"

# ----------------------------------------------------------------------------
# Downsizing where setup has slack
# ----------------------------------------------------------------------------
# Data-path cells only. The tree's sizes are the routed balance's steps, and a
# smaller delay cell would give hold back. The timer keeps each net's
# extracted wire through a change of size. A smaller cell stays only where its
# extracted load is under eco_downsize_load of its own limit and every slew on
# its net is within its limit, at each corner, because a smaller cell has a
# lower capacitance limit.
proc limit_table {check} {
    set table [dict create]
    foreach corner $::stage_corners {
        foreach row [limit_checks $check $corner 1000000] {
            lassign $row pin limit value
            if {![dict exists $table $pin] || $value / max($limit, 1e-12) > [lindex [dict get $table $pin] 2]} {
                dict set table $pin [list $limit $value [expr {$value / max($limit, 1e-12)}]]
            }
        }
    }
    return $table
}

proc downsize_allowed {inst caps slews} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $caps $pin] && [lindex [dict get $caps $pin] 2] > $::eco_downsize_load} {
            return 0
        }
        foreach load [[$iterm getNet] getITerms] {
            set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
            if {[dict exists $slews $name] && [lindex [dict get $slews $name] 2] > 1.0} {
                return 0
            }
        }
    }
    return 1
}

proc downsize_with_slack {} {
    set block   [ord::get_db_block]
    set masters [dict create]
    set held    {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set free   [expr {![$master isBlock] && ![regexp $::eco_downsize_skip [$master getName]]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set free 0
            }
        }
        if {$free && ![$inst isDoNotTouch]} {
            dict set masters [$inst getName] [$master getName]
        } elseif {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -recover_power 100 -setup_margin $::eco_setup_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    set caps     [limit_table max_capacitance]
    set slews    [limit_table max_slew]
    set kept     0
    set reverted 0
    set saved    0.0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        set now  [$inst getMaster]
        if {[$now getName] eq $master} {
            continue
        }
        if {[downsize_allowed $inst $caps $slews]} {
            set old [[ord::get_db] findMaster $master]
            set saved [expr {$saved + ([$old getWidth] - [$now getWidth]) * [$now getHeight] / 1e6}]
            incr kept
        } else {
            replace_cell [sta::find_instance $name] $master
            incr reverted
        }
    }
    puts [format "Downsized on extracted wires: %d cells, %.0f um2, %d put back by the load and slew guard" \
        $kept $saved $reverted]
}

# ----------------------------------------------------------------------------
# Delay cells that no hold path needs on the extracted wires
# ----------------------------------------------------------------------------
# Most delay cells are put in by the hold repair after the tree stage, on
# placement parasitics and before the routed balance has moved the clock
# arrivals. Run R18's census counted 197 of its 1,232 delay cells whose every
# path kept +0.05 ns of hold at the slow and fast corner without them; moving
# the register paths' repair to this ECO (run R20) did not lower the count,
# since the ECO puts in whole cells of 0.2 to 0.55 ns for shortfalls of a few
# picoseconds. The first round therefore takes out each data-path delay cell
# whose worst hold path through it, at every corner of the ECO, keeps the
# hold margin and eco_recover_guard after losing the cell's own delay on
# that path. The cells are tried from the most slack down, each judged after
# the ones taken out before it, so that a chain gives up only what its path
# can spare. The nets joined are timed without a wire until the next round
# extracts them, which reads them faster, the safe side for hold. A cell
# next to a port stays, so that every port keeps a cell of its own between
# it and the logic, and so does one whose loads would take the driver above
# the kit's fanout limit: run R24, which had neither rule, ended with a
# flop driving 9 pins and two ports meeting logic directly.
proc delay_through {path_end name} {
    set input  ""
    set output ""
    foreach point [get_property $path_end points] {
        set pin [get_full_name [get_property $point pin]]
        if {$pin eq "$name/A"} {
            set input [get_property $point arrival]
        } elseif {$pin eq "$name/X"} {
            set output [get_property $point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        return ""
    }
    expr {$output - $input}
}

proc recover_delay_cells {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp $::eco_recover_cells [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] eq "CLOCK"
                || [$output getSigType] eq "CLOCK" || [llength [$input getBTerms]] > 0
                || [llength [$output getBTerms]] > 0} {
            continue
        }
        lappend rows [list [$inst getName] [get_property [sta::find_pin "[$inst getName]/X"] slack_min]]
    }
    set removed 0
    set area    0.0
    foreach row [lsort -real -decreasing -index 1 $rows] {
        lassign $row name
        set pin [sta::find_pin "$name/X"]
        set spare 1e9
        foreach corner $::stage_corners {
            set ends [find_timing_paths -through $pin -path_delay min -scenes $corner]
            if {[llength $ends] == 0} {
                set spare -1e9
                break
            }
            set end   [lindex $ends 0]
            set delay [delay_through $end $name]
            if {$delay eq ""} {
                set spare -1e9
                break
            }
            set spare [expr {min($spare, [get_property $end slack] - $delay)}]
        }
        if {$spare < $::eco_hold_margin + $::eco_recover_guard} {
            continue
        }
        set inst   [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        # Loads after: the input net's less this cell, and the output net's
        if {[llength [$input getITerms]] - 2 + [llength [$output getITerms]] - 1 > $::eco_recover_fanout} {
            continue
        }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts [format "Delay cells taken out, not needed for hold on extracted wires: %d of %d, %.0f um2" \
        $removed [llength $rows] $area]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every port that switches gets a buffer of its own, in the first round
global_route -start_incremental
if {$::env(ECO_BUFFER_PORTS)} {
    buffer_ports -inputs -outputs
}
if {[info exists ::env(ECO_DOWNSIZE)] && $::env(ECO_DOWNSIZE)} {
    downsize_with_slack
}
if {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)} {
    recover_delay_cells
}
# Setup is repaired by sizing and pin swaps only. The global routes that a
# rebuffering move builds its tree from can be incomplete on a routed net
# (RSZ-0074 on a logic net in run R16's second round).
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move. Legalizing with every cell free moved 57
# cells on clock nets in run R24b's first round, 19 of them tree buffers and
# pads, whose rerouted wires move the sinks' arrivals. A cell that keeps its
# master is LOCKED through detailed_placement and PLACED again after it.
# A fixed cell (a bank or port register) that the round sized up grows in
# place, so its neighbours under the new outline are left free to make room.
proc resized {inst} {
    set name [$inst getName]
    return [expr {![dict exists $::masters_before $name]
        || [dict get $::masters_before $name] ne [[$inst getMaster] getName]}]
}
set grown {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED} && [resized $inst]} {
        set box [$inst getBBox]
        lappend grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc under_grown {inst} {
    set box [$inst getBBox]
    foreach outline $::grown {
        lassign $outline x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}
set held {}
set moving [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set name [$inst getName]
    if {![resized $inst] && ![under_grown $inst]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        dict set moving $name [$inst getLocation]
    }
}
puts "Cells held in place through legalizing: [llength $held]; new, resized or under a grown fixed cell: [dict size $moving]; fixed cells grown: [llength $grown]"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set farthest 0.0
set farthest_name ""
dict for {name location} $moving {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name $name
    }
}
puts [format "Largest move of a new or resized cell: %.2f um (%s)" $farthest $farthest_name]
global_route -end_incremental

route_changed_nets $before $build_dir/${eco_name}_drc.rpt $build_dir/${eco_name}_antenna.rpt

write_db $eco_output.odb
