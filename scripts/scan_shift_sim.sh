#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift_sim.sh  Scan shift simulation of the westbury_zdr netlist
# ------------------------------------------------------------------------------
# Usage: scan_shift_sim.sh [--selftest] NETLIST CHAINS OUT
#
# Exits 0 when every chain passes, 1 when a chain fails and 2 when the
# simulation cannot be built or run.
set -uo pipefail
script=$(realpath "$0")
cd "$(dirname "$script")/.."

selftest=0
if [[ ${1:-} == --selftest ]]; then
    selftest=1
    shift
fi
if [[ $# -ne 3 ]]; then
    echo "usage: $0 [--selftest] NETLIST CHAINS OUT" >&2
    exit 2
fi
netlist=$1
chains=$2
out=$3

# The output folder is emptied, so it must lie in the build tree
if [[ $out != build/* ]]; then
    echo "scan shift FAIL, output folder $out is not under build/"
    exit 2
fi

liberty=${FLOW_HOME:-}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cell_models=(tb/cells/sg13g2_slgcp_1.sv tb/cells/RM_IHPSG13_1P_256x48_c2_bm_bist.sv)

for file in "$netlist" "$chains" "$liberty" "${cell_models[@]}"; do
    if [[ ! -f $file ]]; then
        echo "scan shift FAIL, missing $file"
        exit 2
    fi
done

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# Each broken copy must be rejected by the chain check itself, with exit 1,
# and not by a build failure.
if [[ $selftest -eq 1 ]]; then
    rm -rf "$out"
    mkdir -p "$out"
    status=0
    for defect in swap cut; do
        mkdir -p "$out/$defect"
        if ! tclsh scripts/break_scan_chain.tcl $defect "$netlist" "$chains" \
                "$out/$defect/broken.v" > "$out/$defect/break.log" 2>&1; then
            cat "$out/$defect/break.log"
            echo "selftest $defect FAIL, broken netlist not written"
            status=1
            continue
        fi
        sed 's/^/  /' "$out/$defect/break.log"
        "$script" "$out/$defect/broken.v" "$chains" "$out/$defect/run"
        result=$?
        if [[ $result -eq 1 ]]; then
            echo "selftest $defect PASS, broken netlist rejected"
        else
            echo "selftest $defect FAIL, exit $result instead of 1"
            status=1
        fi
    done
    if [[ $status -eq 0 ]]; then
        echo "scan shift selftest PASS"
    else
        echo "scan shift selftest FAIL"
    fi
    exit $status
fi

# ------------------------------------------------------------------------------
# Cell models and testbench
# ------------------------------------------------------------------------------
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# read_liberty models every kit cell except the clock gates, whose
# statetable it skips.
if ! yosys -q -l "$out/cells.log" \
        -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
        > /dev/null 2>&1; then
    echo "scan shift FAIL, cell models not written (see $out/cells.log)"
    exit 2
fi

if ! tclsh scripts/scan_shift_bench.tcl "$netlist" "$chains" "$out/scan_shift_tb.sv" \
        2> "$out/bench.log"; then
    head -n 20 "$out/bench.log"
    echo "scan shift FAIL, testbench not written"
    exit 2
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# Flops and undriven nets start from the value chosen at run time, which
# stands in for the unknown state of a four-state simulator.
if ! timeout 1200 verilator --binary --timing -j 4 --timescale 1ns/1ps \
        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_sim \
        "$out/cells.v" "${cell_models[@]}" "$netlist" "$out/scan_shift_tb.sv" \
        > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "scan shift FAIL, build failed (see $out/build.log)"
    exit 2
fi
echo "built in $((SECONDS - start)) s"

# ------------------------------------------------------------------------------
# Shift from three initial states
# ------------------------------------------------------------------------------
# A bit that depends on the state before the shift cannot match the pattern
# from all-zero, all-one and random starts.
status=0
for start_state in zeros:0 ones:1 random:2; do
    name=${start_state%%:*}
    log=$out/shift_$name.log
    timeout 300 "$out/obj/scan_shift_sim" +verilator+rand+reset+${start_state##*:} \
        +verilator+seed+1 > "$log" 2>&1
    result=$?
    echo "initial state $name"
    grep -E '^(chain|[0-9]+ )' "$log"
    if [[ $result -eq 0 ]] && grep -q '^scan shift PASS' "$log"; then
        continue
    elif grep -q '^scan shift FAIL' "$log"; then
        status=1
    else
        tail -5 "$log"
        echo "scan shift FAIL, simulation did not finish (exit $result)"
        exit 2
    fi
done

chain_count=$(grep -cE '^[0-9]+ ' "$log")
if [[ $status -eq 0 ]]; then
    echo "scan shift PASS, $chain_count chains from three initial states"
else
    echo "scan shift FAIL"
fi
exit $status
