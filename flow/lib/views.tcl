# ----------------------------------------------------------------------------
# views.tcl  Hand-off timing views of one corner
# ----------------------------------------------------------------------------
# One corner is loaded a session. With several loaded, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the chip level.
set corner $::env(CORNER)
set views  $::env(VIEWS_DIR)
set ::stage_corners [list $corner]
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/6_final.odb
source $::env(FLOW_DIR)/lib/design_setup.tcl
read_spef $views/${design}_$corner.spef
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The views are written from the hand-off SDC without its driving cells,
# which write_timing_model would count into every arc, and without
# uncertainty, which the chip adds. Port delays are set to 0 against the
# clock at the block's pin, so that a slack below reads as an arc.
set in [open $views/${design}_func.sdc]
set constraints [read $in]
close $in
set sdc_text $constraints
set dropped [regsub -all -line {^\s*(set_driving_cell|set_clock_uncertainty)\s.*$} $constraints {} constraints]
set zeroed  [regsub -all -line {(set_(?:input|output)_delay\s+-clock\s+\w+)\s+-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]\s+(-max|-min)\s+\S+} \
    $constraints {\1 \2 0.0} constraints]
if {$dropped == 0 || $zeroed == 0} {
    error "views: driving cells, uncertainty or port delays not found in $views/${design}_func.sdc"
}
set model_sdc $build_dir/views_${corner}_model.sdc
set out [open $model_sdc w]
puts $out $constraints
close $out
read_sdc $model_sdc

set model $build_dir/views_${corner}_model.lib
write_timing_model -scene $corner -library_name ${design}_$corner $model

# ----------------------------------------------------------------------------
# Arcs from the block's own timing
# ----------------------------------------------------------------------------
# write_timing_model takes one clock insertion delay for both sides of a
# check and writes one clock-to-output arc, the longest path's. Against flat
# timing at the slow corner (run R6) its input arcs were up to 0.29 ns
# optimistic for setup and 0.19 ns for hold, and outputs that also have a
# short path hid hold misses of up to 2.7 ns. The check arcs are therefore
# taken from the derated timing of this session, and a second library holds
# the shortest clock-to-output paths for hold.

# Path ends last only until the next search, so their figures are copied.
proc worst_end {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {[llength $worst] == 0 || [$end slack] < [dict get $worst slack]} {
            set path [$end path]
            set worst [dict create \
                slack      [$end slack] \
                path_delay [$end is_path_delay] \
                first      [lindex [$path pins] end-1] \
                delay      [expr {[$path arrival] - [[$path start_path] arrival]}] \
                arrival    [$end data_arrival_time] \
                latency    [$end target_clk_delay] \
                margin     [$end margin]]
        }
    }
    return $worst
}

# An input path counts from its arrival at the port's first load, after the
# driving cell, with an input delay of 0. The wire from the port to that load
# stays out (0.011 ns on s_axis_tuser[3], one of the longest, in run R6).
proc inner_delay {end side edge} {
    set driven [get_property [dict get $end first] arrival_${side}_$edge]
    return [sta::time_ui_sta [expr {[sta::time_sta_ui [dict get $end delay]] - $driven}]]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]

# Data inputs get the SDC's driving cell back, so that the first gates see
# a real transition.
if {![regexp -line {^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+\[all_inputs\]} $sdc_text -> input_driver]} {
    error "views: no driving cell for all inputs in $views/${design}_func.sdc"
}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
        set_driving_cell -lib_cell $input_driver $port
    }
}

set checks [dict create]
set outputs [dict create]
set bounded {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks} {
        continue
    }

    # A port under set_max_delay (the resets) gets its inner delay as the
    # setup arc, so that the chip's own max delay to the pin reads as the
    # block's. Its hold is not checked.
    foreach edge {rise fall} {
        set bound [worst_end max -${edge}_from $port]
        if {[llength $bound] > 0 && [dict get $bound path_delay]} {
            dict set checks $name * setup_rising $edge \
                [sta::time_sta_ui [expr {[inner_delay $bound max $edge] + [dict get $bound margin]}]]
            lappend bounded $name
        }
    }
    if {$name in $bounded} {
        continue
    }

    foreach clock $clocks {
        foreach edge {rise fall} {
            set setup [worst_end max -${edge}_from $port -to [get_clocks $clock]]
            set hold  [worst_end min -${edge}_from $port -to [get_clocks $clock]]
            if {[llength $setup] == 0 || [llength $hold] == 0} {
                continue
            }
            set setup_arc [expr {[inner_delay $setup max $edge] - [dict get $setup latency] + [dict get $setup margin]}]
            set hold_arc  [expr {[dict get $hold latency] + [dict get $hold margin] - [inner_delay $hold min $edge]}]
            dict set checks $name $clock setup_rising $edge [sta::time_sta_ui $setup_arc]
            dict set checks $name $clock hold_rising  $edge [sta::time_sta_ui $hold_arc]
        }
    }
}

# The chip derates the view's delay arcs, so clock-to-output is measured
# without derates.
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $side $kind 1.0
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock $clocks {
        foreach edge {rise fall} {
            set late  [worst_end max -from [get_clocks $clock] -${edge}_to $port]
            set early [worst_end min -from [get_clocks $clock] -${edge}_to $port]
            if {[llength $late] == 0 || [llength $early] == 0} {
                continue
            }
            set shift [expr {[dict get $early arrival] - [dict get $late arrival]}]
            dict set outputs $name $clock $edge [sta::time_sta_ui $shift]
        }
    }
}
puts "Check arcs from this session: [dict size $checks] inputs, of which under set_max_delay: [lsort -unique $bounded]"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library serves setup and the second, with the shortest
# clock-to-output paths, serves hold (read_liberty -max and -min).
set in [open $model]
set written [split [read $in] \n]
close $in

foreach {suffix role} {"" max _min min} {
    set pin ""
    set related ""
    set type ""
    set table ""
    set replaced 0
    set used [dict create]
    set lines {}
    foreach line $written {
        if {[regexp {^\s*library\s*\(} $line] && $role eq "min"} {
            set line "library (${design}_${corner}_min) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"(\w+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
            set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
            set clock [expr {[dict exists $checks $pin *] ? "*" : $related}]
            if {[dict exists $checks $pin $clock $type $edge] && $table in {rise_constraint fall_constraint}} {
                set line [format {%s%.5f%s} $head [dict get $checks $pin $clock $type $edge] $tail]
                dict set used "$pin $clock $type $edge" 1
                incr replaced
            } elseif {$role eq "min" && $type eq "rising_edge" && $table in {cell_rise cell_fall}
                    && [dict exists $outputs $pin $related $edge]} {
                set shift [dict get $outputs $pin $related $edge]
                set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
                set line "$head[join $shifted ,]$tail"
                incr replaced
            }
        }
        lappend lines $line
    }
    set target $views/${design}_$corner$suffix.lib
    set out [open $target w]
    puts -nonewline $out [join $lines \n]
    close $out
    puts "Wrote $target, $replaced tables from this session"
}

# An arc that the timing here has and the written model lacks is an error
set missing {}
dict for {pin by_clock} $checks {
    dict for {clock types} $by_clock {
        dict for {type edges} $types {
            dict for {edge value} $edges {
                if {![dict exists $used "$pin $clock $type $edge"]} {
                    lappend missing "$pin $clock $type $edge"
                }
            }
        }
    }
}
if {[llength $missing] > 0} {
    error "views: the written model lacks [llength $missing] check arcs, first [lindex $missing 0]"
}
