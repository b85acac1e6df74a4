# ----------------------------------------------------------------------------
# area_report.tcl  Standard-cell area by class and unit
# ----------------------------------------------------------------------------
# Reads the database alone, so it runs on any stage from placement on.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set_thread_count $::env(THREADS)

set area_db $::env(BUILD_DIR)/6_final.odb
if {[info exists ::env(AREA_DB)]} {
    set area_db $::env(AREA_DB)
}
read_db $area_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells by class
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set area($name)    [expr {[$master getWidth] * [$master getHeight]}]
    set inputs($name)  {}
    set outputs($name) {}
    switch -glob -- [$master getName] {
        sg13g2_sdf*      {set class($name) scan}
        sg13g2_slgcp*    -
        sg13g2_lgcp*     {set class($name) gate}
        sg13g2_antennanp {set class($name) antenna}
        sg13g2_tiehi     {set class($name) tiehi}
        sg13g2_tielo     {set class($name) tielo}
        sg13g2_dlygate*  {set class($name) delay}
        sg13g2_buf_*     {set class($name) buffer}
        default          {set class($name) logic}
    }
    if {[$master isBlock]} {
        set class($name) sram
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        set class($name) fill
    }
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set net_name [$net getName]
    set loads($net_name) {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver($net_name) port
        } else {
            lappend loads($net_name) [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            set driver($net_name) $inst_name
            lappend outputs($inst_name) $net_name
        } else {
            lappend loads($net_name) [list $inst_name [[$iterm getMTerm] getName]]
            lappend inputs($inst_name) $net_name
        }
    }
}

# Loads reached through buffers and delay cells
proc terminal_loads {inst} {
    set pending [list $inst]
    set seen    [dict create $inst 1]
    set found   {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach net $::outputs($current) {
            foreach load $::loads($net) {
                set load_inst [lindex $load 0]
                if {$load_inst eq "port" || $::class($load_inst) ni {buffer delay}} {
                    lappend found $load
                } elseif {![dict exists $seen $load_inst]} {
                    dict set seen $load_inst 1
                    lappend pending $load_inst
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Registers, clock gates and SRAMs keep their hierarchical names, and those
# of the top module carry no prefix. Buffers and delay cells borrow net names
# (clkbuf_0_u_rotate.stage_clk), so their own names give no unit.
set units            {u_stream_in u_rotate g_bank g_lane u_peak_fit u_servo u_regs u_core_reset u_axil_reset}
set unknown_prefixes {}
set frontier         {}
foreach name [array names class] {
    set unit($name) ""
    set plain [string map {\\ {}} $name]
    if {$class($name) ni {buffer delay} && [regexp {^([A-Za-z0-9_]+)(\[([0-9]+)\])?\.} $plain -> prefix - index]} {
        set unit($name) [list $prefix $index]
        if {$prefix ni $units} {
            set unit($name) unassigned
            dict set unknown_prefixes $prefix 1
        }
    } elseif {$class($name) eq "scan"} {
        set unit($name) top
    }
    set added($name) [expr {$unit($name) eq "" && ![regexp {^_[0-9]+_$} $name]}]
    if {$unit($name) ne ""} {
        lappend frontier $name
    }
}

# Synthesis flattened the netlist and numbered its gates (_1234_). Such a gate
# takes the unit of the nearest named cell that it feeds, or failing that of
# one that feeds it. Other cells added by the tools count as other.
set by_driver 0
while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
        foreach net $inputs($name) {
            if {[info exists driver($net)] && $driver($net) ne "port" && $unit($driver($net)) eq ""} {
                set unit($driver($net)) $unit($name)
                lappend next $driver($net)
            }
        }
        foreach net $outputs($name) {
            foreach load $loads($net) {
                set load_inst [lindex $load 0]
                if {$load_inst ne "port" && $class($load_inst) eq "logic" && $unit($load_inst) eq ""} {
                    lappend fed_by($load_inst) $unit($name)
                }
            }
        }
    }
    if {[llength $next] == 0} {
        foreach name [array names fed_by] {
            if {$unit($name) eq ""} {
                set unit($name) [lindex $fed_by($name) 0]
                lappend next $name
                incr by_driver [expr {!$added($name)}]
            }
        }
        array unset fed_by
    }
    set frontier $next
}

# ----------------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------------
# Areas are summed in database units squared, which are whole numbers
set cells      [dict create total 0 sram 0 fill 0 tie 0]
set areas      $cells
set lanes      0
set tie_loads  0
set tie_spread 0
set tie_pins   [concat $tie_high_cell $tie_low_cell]
set clock_nets [lmap port [dict keys $scan_chains] {[[$block findBTerm $port] getNet] getName}]
foreach name [array names class] {
    set kind  $class($name)
    set keys  [list $kind]
    if {$kind ni {sram fill}} {
        lappend keys total
    }

    # Tie fan-out, and its spread from the output pin to the farthest load pin
    if {$kind in {tiehi tielo}} {
        lappend keys tie
        set pin [[$block findInst $name] findITerm [dict get $tie_pins sg13g2_$kind]]
        lassign [$pin getAvgXY] - tie_x tie_y
        set tie_loads [expr {max($tie_loads, [llength $loads([[$pin getNet] getName])])}]
        foreach load [[$pin getNet] getITerms] {
            lassign [$load getAvgXY] - load_x load_y
            set tie_spread [expr {max($tie_spread, abs($load_x - $tie_x) + abs($load_y - $tie_y))}]
        }
    }

    # Buffers and delay cells by the first driver behind them that is neither.
    # The clock trees also hold balance pads, which are delay cells, and dummy
    # loads, which reach no clock pin.
    if {$kind in {buffer delay}} {
        set root $name
        while {$root ni {port ""} && $class($root) in {buffer delay}} {
            set net  [lindex $inputs($root) 0]
            set root [expr {[info exists driver($net)] ? $driver($net) : ""}]
        }
        set plain [string map {\\ {}} $root]
        set ends  [terminal_loads $name]
        set on_clock_tree [expr {($root eq "port" && $net in $clock_nets) || [lsearch -regexp $ends {\s(A_)?CLK$}] >= 0 \
            || ($root ni {port ""} && $class($root) eq "gate")}]
    }

    # Delay cells on the clock tree or on the way to an SRAM address or data pin
    if {$kind eq "delay"} {
        set kind [expr {$on_clock_tree ? "delay/clock" : "delay/other"}]
        foreach load $ends {
            lassign $load load_inst pin
            if {$kind eq "delay/other" && $load_inst ne "port" && $class($load_inst) eq "sram" && [regexp {^A_(ADDR|DIN)} $pin]} {
                set kind delay/sram
            }
        }
    }

    # Buffers by what they serve. Trees whose loads all lie in u_rotate carry
    # the bank words and their selects into the rotation network.
    if {$kind eq "buffer"} {
        set ends [lmap load $ends {lindex $load 0}]
        if {$on_clock_tree} {
            set kind buffer/clock
        } elseif {[regexp {^g_bank\[[0-9]+\]\..*read_word_q} $plain] || ($root ni {port ""} && $class($root) eq "sram")} {
            set kind buffer/bank
        } elseif {[string match u_stream_in.lane_*_q* $plain]} {
            set kind buffer/live
        } elseif {$root eq "port" || "port" in $ends} {
            set kind buffer/port
        } elseif {[lsort -unique [lmap end $ends {lindex $unit($end) 0}]] eq "u_rotate"} {
            set kind buffer/bank
        } else {
            set kind buffer/other
        }
    }

    if {$kind in {scan logic}} {
        lassign $unit($name) unit_name lane
        if {$added($name)} {
            lassign {other ""} unit_name lane
        } elseif {$unit_name eq ""} {
            set unit_name unassigned
        }
        lappend keys $kind/$unit_name
        if {$unit_name eq "g_lane" && $lane ne ""} {
            lappend keys $kind/g_lane/$lane
            set lanes [expr {max($lanes, $lane + 1)}]
        }
    }
    foreach key [lsort -unique [concat $keys $kind]] {
        dict incr cells $key
        dict incr areas $key $area($name)
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set rows {
    scan          "scan flops"
    gate          "clock gates"
    antenna       "antenna diodes"
    tie           "tie cells"
    tiehi         "  tiehi"
    tielo         "  tielo"
    delay         "delay cells"
    delay/sram    "  SRAM address and data"
    delay/clock   "  clock tree"
    delay/other   "  other"
    buffer        "buffers"
    buffer/clock  "  clock tree"
    buffer/bank   "  bank buses"
    buffer/live   "  live-bin broadcast"
    buffer/port   "  ports"
    buffer/other  "  other"
    logic         "combinational logic"
}
foreach kind {scan logic} {
    set unit_rows {}
    foreach unit_name [concat $units top other unassigned] {
        lappend unit_rows $kind/$unit_name "  $unit_name"
        if {$unit_name eq "g_lane"} {
            for {set lane 0} {$lane < $lanes} {incr lane} {
                lappend unit_rows $kind/g_lane/$lane "    g_lane\[$lane\]"
            }
        }
    }
    set rows [linsert $rows [expr {[lsearch -exact $rows $kind] + 2}] {*}$unit_rows]
}

set square [expr {double($dbu) * $dbu}]
set lines  [list "Standard-cell area of $area_db, SRAM macros and fill aside" ""]
lappend lines [format "%-32s %8s %14s %8s" Class Cells "Area (um2)" Share]
foreach {key label} [concat $rows total total] {
    if {[dict exists $cells $key]} {
        lappend lines [format "%-32s %8d %14.1f %7.2f%%" $label [dict get $cells $key] \
            [expr {[dict get $areas $key] / $square}] [expr {100.0 * [dict get $areas $key] / [dict get $areas total]}]]
    }
}
lappend lines ""
foreach {key label} {sram "SRAM macros" fill "fill cells"} {
    lappend lines [format "%-32s %8d %14.1f" $label [dict get $cells $key] [expr {[dict get $areas $key] / $square}]]
}
lappend lines [format "Tie cells: %d, largest load %d pins, largest spread %.1f um" \
    [dict get $cells tie] $tie_loads [expr {$tie_spread / double($dbu)}]]
lappend lines "Numbered gates placed by their driver, having no named load: $by_driver"
if {[dict size $unknown_prefixes] > 0} {
    lappend lines "Prefixes missing from the unit list: [lsort [dict keys $unknown_prefixes]]"
}

puts [join $lines \n]
if {[info exists ::env(AREA_REPORT)]} {
    set report [open $::env(AREA_REPORT) w]
    puts $report [join $lines \n]
    close $report
}
