# ----------------------------------------------------------------------------
# utilization_report.tcl  Utilization and outline aspect against their targets
# ----------------------------------------------------------------------------
# Run in OpenROAD with DESIGN, FLOW_DIR and PLACED_DB set, on any database
# from placement onwards. Exits non-zero on any failure.

# Utilization window in points and aspect window as a fraction of the target
set utilization_window 1.0
set aspect_window      0.01

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $::env(PLACED_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS  $message"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Fillers, decaps and taps are physical only and take no share of the core
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

set cell_area     0.0
set cell_count    0
set macro_area    0.0
set macro_count   0
set physical_area 0.0
set unplaced      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master getType] in $physical_types} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_area   [expr {$core_width * $core_height}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {$core_width / $core_height}]
set die_aspect  [expr {$die_width / $die_height}]

# Core for the target utilization and aspect, height first as in the floorplan
set target_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set target_height [expr {round(sqrt($target_area / $core_aspect) / $row_height) * $row_height}]
set target_width  [expr {round($core_aspect * $target_height / $site_width) * $site_width}]
set target_fill   [expr {100.0 * ($cell_area + $macro_area) / ($target_width * $target_height)}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
puts ""
puts "Utilization of $::env(PLACED_DB)"
puts ""
puts [format "%-26s %14s  %s" quantity value unit]
puts [format "%-26s %14.1f  um2 (%d cells)" "standard cells" $cell_area $cell_count]
puts [format "%-26s %14.1f  um2 (%d macros)" macros $macro_area $macro_count]
puts [format "%-26s %14.1f  um2, not counted" "fill, decap and tap cells" $physical_area]
puts [format "%-26s %14.1f  um2" "core area" $core_area]
puts [format "%-26s %14s  um" "core outline" [format "%.2f x %.2f" $core_width $core_height]]
puts [format "%-26s %14s  um" "die outline" [format "%.2f x %.2f" $die_width $die_height]]
puts [format "%-26s %14.2f  %%" utilization $utilization]
puts [format "%-26s %14.4f" "core aspect" $aspect]
puts [format "%-26s %14.4f" "die aspect" $die_aspect]
puts [format "%-26s %14s  um" "target core outline" [format "%.2f x %.2f" $target_width $target_height]]
puts [format "%-26s %14.2f  %%" "target core utilization" $target_fill]
puts [format "%-26s %14.4f" "target core aspect" [expr {$target_width / $target_height}]]
puts ""

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}

set target [expr {100.0 * $target_utilization}]
if {abs($utilization - $target) <= $utilization_window} {
    pass [format "utilization %.2f%% (target %.0f%% +- %.0f)" $utilization $target $utilization_window]
} else {
    fail [format "utilization %.2f%% is not within %.0f%% +- %.0f" $utilization $target $utilization_window]
}

if {abs($aspect / $core_aspect - 1.0) <= $aspect_window} {
    pass [format "core aspect %.4f (target %.2f +- %.0f%%)" $aspect $core_aspect [expr {100 * $aspect_window}]]
} else {
    fail [format "core aspect %.4f is not within %.0f%% of %.2f" $aspect [expr {100 * $aspect_window}] $core_aspect]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "utilization_report: $failures failures"
    exit 1
}
puts "utilization_report: all checks passed"
