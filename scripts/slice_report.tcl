# ----------------------------------------------------------------------------
# slice_report.tcl  Displacement of slice registers from their sites
# ----------------------------------------------------------------------------
# Run in OpenROAD with DESIGN, FLOW_DIR, PLACED_DB and SLICE_SITES set, on any
# database from placement onwards. Exits non-zero if a register is missing
# or lies farther from its site than the tolerance.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $::env(PLACED_DB)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set worst     0.0
set missing   0
set displaced 0
set checked   0
set group_count [dict create]
set group_worst [dict create]

set table [open $::env(SLICE_SITES)]
gets $table
puts [format "%-48s %10s %10s %10s" instance x_um y_um moved_um]
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [split $line \t] name x y orient
    set inst [$block findInst $name]
    incr checked
    if {$inst eq "NULL"} {
        puts [format "%-48s %10s %10s %10s" $name - - missing]
        incr missing
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [expr {$placed_x / double($dbu)}]
    set placed_y [expr {$placed_y / double($dbu)}]
    set moved    [expr {hypot($placed_x - $x, $placed_y - $y)}]
    set worst    [expr {max($worst, $moved)}]
    set group    [expr {[string match *read_word_q* $name] ? "bank output registers" : "lane registers"}]
    dict incr group_count $group
    if {![dict exists $group_worst $group] || [dict get $group_worst $group] < $moved} {
        dict set group_worst $group $moved
    }
    if {$moved > $slice_tolerance} {
        incr displaced
    }
    puts [format "%-48s %10.3f %10.3f %10.3f" $name $placed_x $placed_y $moved]
}
close $table

dict for {group count} $group_count {
    puts [format "%-22s %5d, largest displacement %.3f um" $group $count [dict get $group_worst $group]]
}
puts [format "Slice registers: %d, missing %d, beyond %.1f um %d, largest displacement %.3f um" \
    $checked $missing $slice_tolerance $displaced $worst]
if {$checked == 0 || $missing > 0 || $displaced > 0} {
    puts "slice_report: failed"
    exit 1
}
puts "slice_report: all slice registers within [format %.1f $slice_tolerance] um of their sites"
