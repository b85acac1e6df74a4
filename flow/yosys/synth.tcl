# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis onto the SG13G2 standard cells
# ----------------------------------------------------------------------------
yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

set build_dir $::env(BUILD_DIR)
set lanes     $::env(LANES)

# ----------------------------------------------------------------------------
# Kit cells and macros
# ----------------------------------------------------------------------------
read_liberty -lib $slow_cell_lib
foreach lib $slow_macro_libs {
    read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern [concat $dont_use_cells $synth_dont_use_cells] {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
# Assertions are for simulation only
read_slang -j $::env(THREADS) --ignore-assertions --top $design -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Replicated registers keep their copies. Word reduction would narrow a
# register whose bits share one input whatever its keep attribute, so it is
# left off the registers in the coarse steps below.
yosys proc
check
yosys flatten
foreach pattern $synth_keep_registers {
    setattr -set keep 1 w:$pattern %ci1 t:*dff* %i
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Carries use a Sklansky prefix tree, since the default carry lookahead
# unit ripples and the wide subtracts and adds here must settle in a cycle.
# The generic ABC pass is skipped because it turned those trees back into
# ripple chains before the kit mapping could see them.
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce t:*dff* %n
peepopt
opt_clean
alumacc
share
opt
memory -nomap
opt_clean
synth -top $design -noabc -run fine:check -extra-map +/choices/sklansky.v

# Split multi-bit registers so that every flop can take its own bit's name
splitcells
splitnets -driver
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# Plain flops map onto the reset flop with RESET_B held high, because the RTL
# resets synchronously and the kit has no flop without a reset pin.
dfflegalize -cell \$_DFF_P_ 01
dfflibmap -liberty $slow_cell_lib {*}$dont_use_args {*}$flop_dont_use_args
opt -purge

# Each flop is named after the register bit it holds
yosys rename -wire -move-to-cell t:$flop_cell
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
set constraint_file $build_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $abc_driver_cell"
puts $stream "set_load $abc_load_ff"
close $stream

abc -D $abc_delay_ps -liberty $slow_cell_lib {*}$dont_use_args \
    -constr $constraint_file -script $abc_script

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -q -o $build_dir/synth_check.rpt check -assert
tee -q -o $build_dir/synth_stat.rpt stat -liberty $slow_cell_lib

proc count_cells {selection} {
    regexp {([0-9]+)} [tee -q -s result.string select -count $selection] count
    return $count
}

set cells   [count_cells t:*]
set buffers [count_cells t:sg13g2_buf_*]
set ties    [count_cells t:sg13g2_tie*]
set flops   [count_cells t:$flop_cell]
set macros  [count_cells t:RM_IHPSG13_*]
puts "Cells: $cells, buffers $buffers, ties $ties, flops $flops, macros $macros"
puts "Logic cells (buffers and ties aside): [expr {$cells - $buffers - $ties}]"

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
