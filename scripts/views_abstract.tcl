# ----------------------------------------------------------------------------
# views_abstract.tcl  Hand-off abstract and netlist with supplies
# ----------------------------------------------------------------------------
set views $::env(VIEWS_DIR)
source $::env(FLOW_DIR)/lib/common.tcl

read_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Signal layers are blocked whole. TopMetal1 carries only the supply rings
# and straps, which are the abstract's own pins, so it gets no obstruction
# and the chip can reach the straps from TopMetal2.
write_abstract_lef -bloat_occupied_layers $build_dir/views_abstract.lef

set in [open $build_dir/views_abstract.lef]
set abstract [split [read $in] \n]
close $in
set lines {}
set in_obstruction 0
set skip 0
foreach line $abstract {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {$layer eq "TopMetal1"}]
    }
    if {!($in_obstruction && $skip)} {
        lappend lines $line
    }
}
set out [open $views/$design.lef w]
puts -nonewline $out [join $lines \n]
close $out

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------
# For the chip's LVS; the plain netlist is the flow's own 6_final.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $views/${design}_pg.v
