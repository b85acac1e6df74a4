# ----------------------------------------------------------------------------
# tie_share.tcl  One tie cell for each group of nearby tied pins
# ----------------------------------------------------------------------------
# Synthesis gives every tied pin a tie cell of its own. Once the cells are
# placed, the pins of each polarity are gathered into groups of at most
# tie_max_fanout pins within tie_max_distance of the group's first pin, and
# each group gets one tie at its median. A tie that drives a port keeps its
# own net, since the pin is on the die edge.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tie_group_pins {points limit fanout bin} {
    set bins {}
    foreach index [lsort -integer [dict keys $points]] {
        lassign [dict get $points $index] x y
        dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $index
    }

    # Seeds run row by row from the south-west corner
    set keyed {}
    dict for {index point} $points {
        lappend keyed [list $index {*}$point]
    }
    set seeds [lmap entry [lsort -real -index 2 [lsort -real -index 1 $keyed]] {lindex $entry 0}]

    set taken  {}
    set groups {}
    set reach  [expr {int(ceil(double($limit) / $bin))}]
    foreach seed $seeds {
        if {[dict exists $taken $seed]} {
            continue
        }
        lassign [dict get $points $seed] sx sy
        set bx [expr {int($sx / $bin)}]
        set by [expr {int($sy / $bin)}]
        set near {}
        for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
            for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
                if {![dict exists $bins "$i,$j"]} {
                    continue
                }
                foreach other [dict get $bins "$i,$j"] {
                    if {$other == $seed || [dict exists $taken $other]} {
                        continue
                    }
                    lassign [dict get $points $other] ox oy
                    set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
                    if {$distance <= $limit} {
                        lappend near [list $distance $other]
                    }
                }
            }
        }
        set group [list $seed]
        foreach pair [lrange [lsort -real -index 0 $near] 0 [expr {$fanout - 2}]] {
            lappend group [lindex $pair 1]
        }
        foreach index $group {
            dict set taken $index 1
        }
        lappend groups $group
    }
    return $groups
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

foreach {tie_cell prefix} [list $tie_high_cell tie_high $tie_low_cell tie_low] {
    lassign $tie_cell master_name pin_name
    set master [[ord::get_db] findMaster $master_name]

    # Loads of every tie that drives cell pins only
    set loads  {}
    set points {}
    set before 0
    set kept   0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        incr before
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            incr kept
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            dict set points [llength $loads] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            lappend loads $iterm
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # New ties at the groups' medians
    set groups [tie_group_pins $points $tie_max_distance $tie_max_fanout $tie_max_distance]
    set count 0
    foreach group $groups {
        set xs {}
        set ys {}
        foreach index $group {
            lassign [dict get $points $index] x y
            lappend xs $x
            lappend ys $y
        }
        set name "${prefix}_$count"
        set tie  [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block "${name}_net"]
        $tie setLocation [expr {round([median $xs] * $dbu)}] [expr {round([median $ys] * $dbu)}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $pin_name] connect $net
        foreach index $group {
            [lindex $loads $index] connect $net
        }
        incr count
    }
    puts [format "Ties %s: %d cells before, %d after, %d of them for ports, %d pins shared" \
        $master_name $before [expr {$count + $kept}] $kept [llength $loads]]
}
