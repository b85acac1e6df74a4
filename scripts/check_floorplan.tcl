# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ----------------------------------------------------------------------------
# Run in OpenROAD with DESIGN, FLOW_DIR and PLACED_DB set. Exits non-zero on
# any failure.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $::env(PLACED_DB)

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS  $message"
}

set core [$block getCoreArea]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Utilization and aspect ratio
# ----------------------------------------------------------------------------
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
set target      [expr {100.0 * $target_utilization}]

if {abs($utilization - $target) <= 4.0} {
    pass [format "utilization %.1f%% (target %.0f%% +- 4)" $utilization $target]
} else {
    fail [format "utilization %.1f%% is not within %.0f%% +- 4" $utilization $target]
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect / $core_aspect - 1.0) <= 0.01} {
    pass [format "core aspect ratio %.4f (target %.2f)" $aspect $core_aspect]
} else {
    fail [format "core aspect ratio %.4f is not within 1%% of %.2f" $aspect $core_aspect]
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Banks lie inside the core on the manufacturing grid without overlap. Even
# banks stand upright above their channel and odd banks are mirrored below
# it. Banks 0 to 3 touch the west edge of the core, 4 to 7 the east.
set halo   [expr {round($macro_halo * $dbu)}]
set grid   [expr {round([$tech getManufacturingGrid])}]
set banks  0
set before $failures
set bank_boxes {}
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_outs [$blockage getBBox]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    incr banks
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $bank_pattern $name -> bank]} {
        fail "$name is not a bank"
        continue
    }

    set orient   [$inst getOrient]
    set expected [expr {$bank % 2 ? "MX" : "R0"}]
    if {$orient ne $expected} {
        fail "bank $bank is $orient, planned $expected"
    }

    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        fail "bank $bank is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "bank $bank is not inside the core"
    }
    foreach other $bank_boxes {
        if {[$box xMin] < [lindex $other 2] && [$box xMax] > [lindex $other 0]
                && [$box yMin] < [lindex $other 3] && [$box yMax] > [lindex $other 1]} {
            fail "bank $bank overlaps another bank"
        }
    }
    lappend bank_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    if {$bank < 4 && [$box xMin] != [$core xMin]} {
        fail "bank $bank is not against the west edge of the core"
    }
    if {$bank >= 4 && [$box xMax] != [$core xMax]} {
        fail "bank $bank is not against the east edge of the core"
    }

    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo \
            || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
        fail "bank $bank has no $macro_halo um halo"
    }

    set covered 0
    foreach keep_out $keep_outs {
        if {[$keep_out xMin] <= max([$box xMin] - $halo, [$core xMin])
                && [$keep_out yMin] <= max([$box yMin] - $halo, [$core yMin])
                && [$keep_out xMax] >= min([$box xMax] + $halo, [$core xMax])
                && [$keep_out yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "bank $bank has no placement blockage over its keep-out"
    }
}
if {$banks != 8} {
    fail "found $banks banks, expected 8"
} elseif {$failures == $before} {
    pass "8 banks in their columns, orientations and keep-outs"
}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
foreach {edge patterns} $pin_groups {
    set before $failures
    set count  0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr count
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                switch $edge {
                    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
                }
                if {!$on_edge} {
                    fail "pin $name is not on the $edge edge"
                }
            }
        }
        if {[llength [$bterm getBPins]] == 0} {
            fail "pin $name is not placed"
        }
    }
    if {$count == 0} {
        fail "no pins match the $edge group ($patterns)"
    } elseif {$failures == $before} {
        pass "$count pins on the $edge edge"
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set plain_flops [dict keys $scan_twins]
set scan_flops  [dict values $scan_twins]
set flops       0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $scan_flops} {
        incr flops
    } elseif {$master in $plain_flops || [string match sg13g2_df* $master]} {
        fail "[$inst getName] is a plain flop ($master)"
    }
}
pass "$flops scan flops"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced back from its scan_out port through buffers and scan
# data pins to its scan_in port.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

proc chain_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        } elseif {$kind ne "cell"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set input [$inst findITerm $::clock_gate_clock_pin]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set chain_names  [dict create]
set chain_counts [dict create]
set on_chain     0
set chain_index  0
foreach {clock count} $scan_chains {
    for {set n 0} {$n < $count} {incr n} {
        set bterm [$block findBTerm "scan_out\[$chain_index\]"]
        set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set flops_on {}
        set result ""
        for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
            lassign [driver_of $net] kind driver
            if {$kind eq "port"} {
                set result $driver
                break
            } elseif {$kind ne "cell"} {
                break
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$master in $scan_flops && [[$driver getMTerm] getName] eq "Q"} {
                lappend flops_on $inst
                set net [[$inst findITerm SCD] getNet]
            } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
                set net [[$inst findITerm A] getNet]
            } else {
                break
            }
        }
        set length [llength $flops_on]
        set failures_before $failures
        if {$result ne "scan_in\[$chain_index\]"} {
            fail "chain $chain_index from scan_out\[$chain_index\] does not reach scan_in\[$chain_index\] ($length flops traced)"
        }
        foreach inst $flops_on {
            set flop_clock [chain_clock [[$inst findITerm CLK] getNet]]
            if {$flop_clock ne $clock} {
                fail "chain $chain_index: [$inst getName] is clocked by '$flop_clock', not $clock"
                break
            }
        }
        if {$length > 0} {
            set last [lindex $flops_on 0]
            foreach pattern $scan_chain_leaders {
                if {[string match *first_stage_q $pattern] && [string match $pattern [$last getName]]} {
                    fail "chain $chain_index ends on synchronizer first stage [$last getName]"
                }
            }
        }
        if {$failures == $failures_before} {
            pass "chain $chain_index on $clock: $length flops"
        }
        dict lappend chain_counts $clock $length
        incr on_chain $length
        incr chain_index
    }
}

if {$on_chain == $flops} {
    pass "all $flops scan flops on chains"
} else {
    fail "$on_chain of $flops scan flops on chains"
}

dict for {clock lengths} $chain_counts {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > $scan_balance * $longest} {
        fail "$clock chains range from $shortest to $longest flops, beyond [expr {round(100 * $scan_balance)}]%"
    } else {
        pass "$clock chains balanced: $shortest to $longest flops"
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stop at Metal5 and TopMetal2 belongs to the chip
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal eq "Metal5" && $max_routing_layer eq "Metal5"} {
    pass "maximum routing layer $top_signal"
} else {
    fail "maximum routing layer is $top_signal (flow setting $max_routing_layer), not Metal5"
}

set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    incr top_metal2
                }
            } elseif {[[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
if {$top_metal2 == 0} {
    pass "nothing on TopMetal2"
} else {
    fail "$top_metal2 shapes on TopMetal2"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
