# ----------------------------------------------------------------------------
# break_slice.tcl  Known-bad copy with one slice register moved
# ----------------------------------------------------------------------------
# Moves the first register of the site table 6 um east of its site, so that
# slice_report.tcl can be seen to fail. Reads PLACED_DB and SLICE_SITES,
# writes BROKEN_DB.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set table [open $::env(SLICE_SITES)]
gets $table
gets $table line
close $table
lassign [split $line \t] name x y

set inst [$block findInst $name]
set shift [expr {round(6.0 * $dbu)}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {round($x * $dbu) + $shift}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM
puts "Moved $name 6 um east of its site"

write_db $::env(BROKEN_DB)
