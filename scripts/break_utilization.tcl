# ----------------------------------------------------------------------------
# break_utilization.tcl  Known-bad copy with a narrowed core
# ----------------------------------------------------------------------------
# Takes 5% off the core width, so that utilization_report.tcl can be seen to
# fail on the aspect ratio. Reads PLACED_DB, writes BROKEN_DB.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set site  [expr {round($site_width * $dbu)}]
set width [expr {round(0.95 * [$core dx] / $site) * $site}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
puts [format "Core narrowed to %.2f um" [expr {$width / double($dbu)}]]

write_db $::env(BROKEN_DB)
