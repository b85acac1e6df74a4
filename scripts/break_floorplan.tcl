# ----------------------------------------------------------------------------
# break_floorplan.tcl  Known-bad copy of a placed database
# ----------------------------------------------------------------------------
# Flips bank 0, moves the first stream pin to the east edge and ends scan
# chain 3 on the core reset synchronizer's first stage, so that
# check_floorplan.tcl can be seen to fail. Reads PLACED_DB, writes BROKEN_DB.

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

foreach inst [$block getInsts] {
    if {[string match {g_bank\\\[0\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        puts "Flipped [$inst getName] to MX"
    }
}

set stream_pins {}
foreach bterm [$block getBTerms] {
    if {[string match s_axis_* [$bterm getName]]} {
        lappend stream_pins [$bterm getName]
    }
}
set bterm [$block findBTerm [lindex [lsort $stream_pins] 0]]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
set y     [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $depth}]
puts "Moved pin [$bterm getName] to the east edge"

set scan_out [$block findBTerm {scan_out[3]}]
set first    [$block findInst u_core_reset.first_stage_q]
$scan_out disconnect
$scan_out connect [[$first findITerm Q] getNet]
puts "Moved scan_out\[3\] to [$first getName]"

write_db $::env(BROKEN_DB)
