# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------------------
# The kit's scan flops have two more pins than their plain twins, so odb's
# swapMaster refuses them. Each flop is rebuilt under its own name instead.
# This runs before the power grid, where scan_replace fails on this kit.
# SCE takes the scan enable, and SCD the flop's own D net until the chains
# are stitched, so that the swap leaves the function unchanged.

set block      [ord::get_db_block]
set scan_net   [[$block findBTerm $scan_enable_port] getNet]
set swapped    0

foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_net
    [$scan_inst findITerm SCD] connect [dict get $connections D]
    incr swapped
}

puts "Scan flops swapped in: $swapped"
