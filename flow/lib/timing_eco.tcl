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
# The parasitics come from extract.tcl, run on the same database beforehand.
# The rules are nominal, so the slow corner takes their capacitance scaled up
# and the fast corner scaled down, as sign-off's maximum and minimum RC do.
proc scale_spef {source target factor} {
    set in  [open $source]
    set out [open $target w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            regexp {^\S+} $line section
        }
        if {$section in {*D_NET *CAP} && [regexp {^(.*\s)(\S+)$} $line -> head value]
                && [string is double -strict $value]} {
            set line "$head[expr {$value * $factor}]"
        }
        puts $out $line
    }
    close $in
    close $out
}

foreach corner $::stage_corners {
    scale_spef ${eco_input}_eco.spef $build_dir/${eco_name}_start_$corner.spef \
        [dict get $eco_capacitance_scale $corner]
    read_spef -corner $corner $build_dir/${eco_name}_start_$corner.spef
}
puts "Before the ECO"
source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/${eco_name}_start_timing.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each net's pins and their places are noted, so that only the wires of
# nets that the repair or legalization changed are taken out.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

remove_fillers
set before [net_pins]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Every port that switches gets a buffer of its own
global_route -start_incremental
buffer_ports -inputs -outputs
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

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

filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
# Rerouted nets can break the rule again, so the repair runs up to three
# rounds.
check_antennas -report_file $build_dir/${eco_name}_antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 20
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build_dir/${eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $build_dir/${eco_name}_antenna.rpt
}
global_connect

write_db $eco_output.odb
