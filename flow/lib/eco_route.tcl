# ----------------------------------------------------------------------------
# eco_route.tcl  Routing again the nets that an ECO on the routed database changed
# ----------------------------------------------------------------------------
# Each net's pins and their places are noted before the edits, so that only
# the wires of nets that the edits or legalization changed are taken out.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Takes out the wires of every net whose pins differ from before, then fills,
# routes and mends antennas. The global route must have been ended
# incrementally beforehand.
proc route_changed_nets {before drc_report antenna_report} {
    set block [ord::get_db_block]

    # The tree builder gives its nets non-default rules (double width and
    # spacing). Read back from a routed database, their wires break those
    # rules' spacing next to the Metal1 rails at a few hundred places (322 in
    # a detailed route with nothing changed, on a trial database of the
    # version 1.3 flow), so every detailed route ripped up and rerouted clock
    # nets whose pins had not changed, and moved sink arrivals by up to
    # 0.009 ns. The rules are taken off before the first routing after the
    # tree: the wires keep their width, and a net that an edit routes again
    # gets the default rule.
    set released 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr released
        }
    }
    if {$released > 0} {
        puts "Non-default rules taken off routed nets: $released"
    }

    set rerouted 0
    dict for {name terms} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "Nets to route again: $rerouted"

    filler_placement $::filler_cells
    global_connect
    check_placement -verbose

    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    # Rerouted nets can break the rule again, so the repair runs up to three
    # rounds.
    check_antennas -report_file $antenna_report
    for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
        remove_fillers
        repair_antennas $::antenna_diode -iterations 1 -ratio_margin 20
        filler_placement $::filler_cells
        global_connect
        check_placement -verbose
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        check_antennas -report_file $antenna_report
    }
    global_connect
}
