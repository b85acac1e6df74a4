# ----------------------------------------------------------------------------
# slice_place.tcl  Bit-sliced sites for the lane registers
# ----------------------------------------------------------------------------
# Sourced in an OpenROAD session after the power grid and before global
# placement, with the block settings loaded. Writes the site table to
# $build_dir/slice_sites.tsv.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lanes $::env(LANES)

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Lane region
# ----------------------------------------------------------------------------
# The region between the two bank columns, inside their keep-outs
set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

set lane_x0 $core_x0
set lane_x1 [microns [$core xMax]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x} {
        set lane_x0 [expr {max($lane_x0, [microns [$box xMax]] + $macro_halo)}]
    } else {
        set lane_x1 [expr {min($lane_x1, [microns [$box xMin]] - $macro_halo)}]
    }
}
set lane_pitch [expr {($lane_x1 - $lane_x0) / $lanes}]
puts [format "Lane region %.2f to %.2f um, pitch %.2f um" $lane_x0 $lane_x1 $lane_pitch]

# ----------------------------------------------------------------------------
# Register bits by name
# ----------------------------------------------------------------------------
set register_bits [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend register_bits $base [list $bit $inst]
    } elseif {[string match *sdf* [[$inst getMaster] getName]]} {
        dict lappend register_bits $name [list 0 $inst]
    }
}

# Rows by index from the bottom of the core
set rows [dict create]
foreach row [$block getRows] {
    set index [expr {round(([lindex [$row getOrigin] 1] / double($dbu) - $core_y0) / $row_height)}]
    dict set rows $index $row
}
set row_count [dict size $rows]

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set sites {}
set top_row [expr {int($slice_top_fraction * $row_count)}]

foreach tier $slice_tiers {
    set slot_count 0
    for {set index 0} {$index < [llength $tier]} {incr index} {
        set slot [lindex [lindex $tier $index] 2]
        if {$slot eq ""} {
            set slot $index
        }
        set slot_count [expr {max($slot_count, $slot + 1)}]
    }
    set slot_gap    [expr {($lane_pitch - $slot_count * $slice_flop_width) / $slot_count}]
    if {$slot_gap < 0} {
        error "SLICE: $slot_count registers do not fit side by side in a $lane_pitch um lane"
    }

    # Bits of each register in each lane, and the tier's height in rows
    set tier_rows 0
    set members {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        for {set index 0} {$index < [llength $tier]} {incr index} {
            lassign [lindex $tier $index] pattern stride slot first_row
            if {$slot eq ""} {
                set slot $index
            }
            if {$first_row eq ""} {
                set first_row 0
            }
            set base  [string map [list %k $lane] $pattern]
            set first [expr {$lane * $stride}]
            set bits  {}
            if {[dict exists $register_bits $base]} {
                foreach pair [dict get $register_bits $base] {
                    lassign $pair bit inst
                    set offset [expr {$bit - $first}]
                    if {$offset >= 0 && ($stride == 0 || $offset < $stride)} {
                        lappend bits [list [expr {$first_row + $offset}] $inst]
                    }
                }
            }
            if {[llength $bits] == 0} {
                error "SLICE: no flops found for $base in lane $lane"
            }
            foreach pair $bits {
                set tier_rows [expr {max($tier_rows, [lindex $pair 0] + 1)}]
            }
            lappend members $lane $slot $bits
        }
    }

    set bottom_row [expr {$top_row - $tier_rows + 1}]
    if {$bottom_row < 0} {
        error "SLICE: the tiers run below the core"
    }

    foreach {lane slot bits} $members {
        set x [expr {$lane_x0 + $lane * $lane_pitch + $slot_gap / 2 + $slot * ($slice_flop_width + $slot_gap)}]
        set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]
        foreach pair $bits {
            lassign $pair offset inst
            set row [dict get $rows [expr {$bottom_row + $offset}]]
            set y   [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
            lappend sites [list $inst $x $y [$row getOrient]]
        }
    }

    set top_row [expr {$bottom_row - 1 - $slice_tier_gap_rows}]
}

# ----------------------------------------------------------------------------
# Bank output registers
# ----------------------------------------------------------------------------
# Each SRAM data output has its register right below or above its pin, in
# the pin channel, because the pin's load limit leaves no room for a wire
# across the channel. Bits alternate between the two rows nearest the
# keep-out, so that neighbouring registers clear each other.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box       [$inst getBBox]
    set halo      [expr {round($macro_halo * $dbu)}]
    set faces_up  [expr {[$inst getOrient] eq "MX"}]

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp "^${bank_data_pin}\\\[(\\d+)\\\]\$" $pin -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "SLICE: [$inst getName]/$pin is not connected"
        }
        set registers {}
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $bank_register_cells} {
                lappend registers [$load getInst]
            }
        }
        if {[llength $registers] != 1} {
            error "SLICE: [$inst getName]/$pin drives [llength $registers] registers"
        }
        set register [lindex $registers 0]

        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
        set x     [expr {$pin_x / double($dbu) - $width / 2}]
        set x     [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]

        set tier [expr {$bit % 2}]
        if {$faces_up} {
            set edge  [expr {([$box yMax] + $halo) / double($dbu)}]
            set index [expr {int(ceil(($edge - $core_y0) / $row_height - 1e-6)) + $tier}]
        } else {
            set edge  [expr {([$box yMin] - $halo) / double($dbu)}]
            set index [expr {int(floor(($edge - $core_y0) / $row_height + 1e-6)) - 1 - $tier}]
        }
        set row [dict get $rows $index]
        set y   [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
        lappend sites [list $register $x $y [$row getOrient]]
    }
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
# Every site must lie on a row, clear of macros, their keep-outs, placement
# blockages and the other sites.
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box  [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set occupied [dict create]
foreach site $sites {
    lassign $site inst x y orient
    set x0 [expr {round($x * $dbu)}]
    set y0 [expr {round($y * $dbu)}]
    set x1 [expr {$x0 + [[$inst getMaster] getWidth]}]
    set y1 [expr {$y0 + [[$inst getMaster] getHeight]}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
        error "SLICE: [$inst getName] lies outside the rows"
    }
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            error "SLICE: [$inst getName] overlaps a macro or blockage"
        }
    }
    if {[dict exists $occupied $y0]} {
        foreach span [dict get $occupied $y0] {
            lassign $span sx0 sx1
            if {$x0 < $sx1 && $x1 > $sx0} {
                error "SLICE: [$inst getName] overlaps another slice site"
            }
        }
    }
    dict lappend occupied $y0 [list $x0 $x1]
}

# ----------------------------------------------------------------------------
# Placement and site table
# ----------------------------------------------------------------------------
set table [open $build_dir/slice_sites.tsv w]
puts $table "instance\tx_um\ty_um\torientation"
foreach site $sites {
    lassign $site inst x y orient
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts $table [format "%s\t%.3f\t%.3f\t%s" [$inst getName] $x $y $orient]
}
close $table

puts "Slice sites placed: [llength $sites]"
