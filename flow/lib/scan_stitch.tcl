# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------
# Runs on a placed database with the scan flops swapped in, each SCD still on
# its own D net. The chains of one clock share its flops in equal counts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
# Before the tree a flop's clock net comes from a port or from a clock gate
# whose own clock comes from a port.
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_clock [[$iterm getInst] findITerm $::clock_gate_clock_pin]
            if {$gate_clock ne "NULL" && [$gate_clock getNet] ne "NULL"} {
                return [clock_source [$gate_clock getNet]]
            }
        }
    }
    return ""
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "scan flop [$inst getName] has no chain clock (found '$clock')"
    }
    dict lappend domain_flops $clock $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each clock's flops are cut into strips of equal count from west to east,
# one strip a chain. A chain climbs the west half of its strip and comes back
# down the east half, so it starts and ends near the scan pins on the south
# edge. Each synchronizer leads its domain's first chain, first stage ahead
# of second, so the first stage feeds nothing but its own second stage.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc serpentine {insts band direction} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set column [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $column $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set band [expr {round($scan_band * $dbu)}]
set chain_flops [dict create]
set chain_index 0

foreach {clock count} $scan_chains {
    set leaders {}
    foreach pattern $scan_chain_leaders {
        foreach inst [dict get $domain_flops $clock] {
            if {[string match $pattern [$inst getName]]} {
                lappend leaders $inst
            }
        }
    }
    set others {}
    foreach inst [dict get $domain_flops $clock] {
        if {$inst ni $leaders} {
            lappend others [list [lindex [location $inst] 0] $inst]
        }
    }
    set others [lsort -integer -index 0 $others]
    set total  [llength $others]

    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set insts {}
        foreach entry [lrange $others $first $last] {
            lappend insts [lindex $entry 1]
        }
        set half  [expr {[llength $insts] / 2}]
        set up    [serpentine [lrange $insts 0 [expr {$half - 1}]] $band up]
        set down  [serpentine [lrange $insts $half end] $band down]
        set chain [concat $up $down]
        if {$strip == 0} {
            set chain [concat $leaders $chain]
        }
        dict set chain_flops $chain_index [list $clock $chain]
        incr chain_index
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set listing [open $build_dir/scan_chains.tsv w]
puts $listing "chain\tclock\tposition\tinstance"

dict for {chain entry} $chain_flops {
    lassign $entry clock insts

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set position 0
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst]
        puts $listing "$chain\t$clock\t$position\t[$inst getName]"
        incr position
    }

    # The RTL ties scan_out low until the chains exist
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set tie [$iterm getInst]
            if {[llength [$old_net getITerms]] == 1 && [[$tie getMaster] getName] eq [lindex $tie_low_cell 0]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $scan_out connect $net
    puts [format "Scan chain %d on %s: %d flops" $chain $clock [llength $insts]]
}
close $listing
