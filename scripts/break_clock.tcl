# ----------------------------------------------------------------------------
# break_clock.tcl  Known-bad copy of a clock tree database
# ----------------------------------------------------------------------------
# Takes the clock off bank 0, delays one register's clock by two delay cells
# and the whole aclk tree by six, so that clock_report.tcl can be seen to
# fail on each. Reads CLOCK_DB, writes BROKEN_DB.

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank 0 without a clock
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]
            && [regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> bank] && $bank == 0} {
        [$inst findITerm $tree_macro_clock_pin] disconnect
        puts "Disconnected [$inst getName]/$tree_macro_clock_pin"
    }
}

# ----------------------------------------------------------------------------
# One register behind a delay chain
# ----------------------------------------------------------------------------
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}
set clock_pin [$register findITerm CLK]
set net       [$clock_pin getNet]
lassign [$register getLocation] x y

$clock_pin disconnect
foreach stage {0 1} {
    set delay [odb::dbInst_create $block $delay_master skew_test_delay_$stage]
    set output [odb::dbNet_create $block skew_test_delay_${stage}_net]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
}
$clock_pin connect $net
puts "Delayed the clock of [$register getName] by two [$delay_master getName] cells"

# ----------------------------------------------------------------------------
# The aclk tree behind a delay chain
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm aclk] getNet]
set loads    [$port_net getITerms]
lassign [[[lindex $loads 0] getInst] getLocation] x y
set net $port_net
foreach stage {0 1 2 3 4 5} {
    set delay  [odb::dbInst_create $block $delay_master insertion_test_delay_$stage]
    set output [odb::dbNet_create $block insertion_test_delay_${stage}_net]
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $output
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
puts "Delayed the aclk tree by six [$delay_master getName] cells"

write_db $::env(BROKEN_DB)
