# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock trees, balancing and timing repair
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

clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size $tree_sink_cluster \
    -sink_clustering_max_diameter $tree_sink_diameter \
    -distance_between_buffers $tree_buffer_distance -balance_levels

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# A leaf qualifies when buffers alone lead back to the clock port, so that
# no clock gate can stop the SRAM clock.
proc tree_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [tree_port [[$inst findITerm A] getNet]]
        }
        return ""
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set leaves {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
    }
    if {$registers > 0 && [tree_port $net] eq "clk"} {
        lappend leaves [list $net $driver $sinks]
    }
}

foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best      ""
    set best_dist 0
    for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $leaves $index] net driver sinks
        if {$sinks >= $tree_max_fanout} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $dist < $best_dist} {
            set best      $index
            set best_dist $dist
        }
    }
    if {$best eq ""} {
        error "no free clk leaf for [[$iterm getInst] getName]"
    }
    lassign [lindex $leaves $best] net driver sinks
    $iterm connect $net
    lset leaves $best 2 [expr {$sinks + 1}]
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        $tree_macro_clock_pin [$net getName] [expr {$best_dist / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Insertion delay balance
# ----------------------------------------------------------------------------
# The smaller tree is delayed at its root until its mean register arrival
# is within half a buffer of the reference clock's.
set ::clock_tree_built 1
estimate_parasitics -placement

proc root_buffer {clock master} {
    set block  [ord::get_db_block]
    set port   [$block findBTerm $clock]
    set net    [$port getNet]
    set loads  [$net getITerms]
    set anchor [[lindex $loads 0] getInst]
    set name   [format "%s_balance_%d" $clock [llength [$block getInsts]]]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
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

detailed_placement
global_connect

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
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

source $::env(FLOW_DIR)/lib/reports.tcl
report_stage_timing $build_dir/4_cts_timing.rpt
report_clock_skew
