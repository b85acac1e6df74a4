#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# reset_xsim.sh  Four-state reset simulation in Icarus
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_xsim
bench=tb/westbury_zdr_reset_tb.sv
sim_timeout=${RESET_XSIM_TIMEOUT:-1800}

stdcell_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

die() {
    echo "reset_xsim: FAIL, $*"
    exit 1
}

for file in "$bench" "$stdcell_dir/sg13g2_stdcell.v" "$stdcell_dir/sg13g2_udp.v" "${sram_models[@]}"; do
    [ -f "$file" ] || die "missing $file"
done
command -v iverilog >/dev/null || die "iverilog not found"
command -v vvp >/dev/null || die "vvp not found"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Icarus rejects the kit's ifnone edge paths, so a copy is made without them.
# The copy also gives every flop and latch output 50 ps, because with zero
# delay a flop behind a longer buffer chain or a clock gate samples the new
# value of a flop on an earlier leaf. Clock gate outputs keep zero delay.
mkdir -p "$out/cells"
cells=$out/cells/sg13g2_stdcell.v
sed -e '/^\s*ifnone\s*$/{N;d}' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.05) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.05) (Q_N, int_fwire_IQN);/' \
    "$stdcell_dir/sg13g2_stdcell.v" > "$cells" || die "cannot write $cells"
grep -q 'ifnone' "$cells" && die "ifnone paths left in $cells"
delayed=$(grep -c 'buf #(0.05) (Q' "$cells")
[ "$delayed" -gt 0 ] || die "no flop output delay applied in $cells"

# ------------------------------------------------------------------------------
# One simulation: name, then compile arguments
# ------------------------------------------------------------------------------
simulate() {
    local name=$1
    shift
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"

    # Icarus cannot run the RTL's concurrent assertions, so they are skipped.
    # The SRAM takes its functional model, without timing checks.
    if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s westbury_zdr_reset_tb -o "$dir/bench.vvp" \
            "$bench" "$cells" "$stdcell_dir/sg13g2_udp.v" "${sram_models[@]}" "$@" \
            > "$dir/compile.log" 2>&1; then
        tail -n 20 "$dir/compile.log"
        echo "reset_xsim: $name: FAIL, compile error (see $dir/compile.log)"
        return 1
    fi

    local start=$SECONDS
    timeout "$sim_timeout" vvp -n "$dir/bench.vvp" > "$dir/sim.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    grep '^reset_xsim:' "$dir/sim.log"

    if [ "$status" -eq 124 ]; then
        echo "reset_xsim: $name: FAIL, timed out after ${sim_timeout} s"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -qx 'reset_xsim: PASS' "$dir/sim.log"; then
        echo "reset_xsim: $name: FAIL, exit $status after ${seconds} s (see $dir/sim.log)"
        return 1
    fi
    echo "reset_xsim: $name: PASS in ${seconds} s"
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
mode=${1:-}
case "$mode" in
netlist)
    netlist=${2:-}
    [ -n "$netlist" ] || die "no netlist given"
    [ -f "$netlist" ] || die "missing $netlist"
    simulate "netlist/$(basename "$netlist" .v)" -DNETLIST "$netlist"
    ;;

selftest)
    # Each copy of the netlist leaves one output register's D pin open, so
    # the register never takes its reset. The bench must then report that
    # output unknown, and a failure for any other reason does not count.
    netlist=${2:-build/westbury_zdr/1_synth.v}
    [ -f "$netlist" ] || die "missing $netlist"
    failed=0
    for mutant in servo_focus_valid regs_write_response; do
        case "$mutant" in
        servo_focus_valid)
            register=u_servo.focus_valid_q
            port=m_focus_valid
            ;;
        regs_write_response)
            register=u_regs.write_response_q
            port=s_axil_bvalid
            ;;
        esac

        copy=$out/selftest/$mutant/netlist.v
        rm -rf "$out/selftest/$mutant"
        mkdir -p "$out/selftest/$mutant"
        python3 - "$netlist" "$copy" "$register" <<'PYTHON'
import re, sys
source, target, register = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(\\" + re.escape(register) + r"\s+\(.*?)\.D\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.D(reset_xsim_open_d)", text, count=1)
if count != 1:
    sys.exit(f"register {register} not found")
open(target, "w").write(text)
PYTHON
        if [ $? -ne 0 ] || cmp -s "$netlist" "$copy"; then
            echo "reset_xsim: selftest $mutant: FAIL, the edit did not apply"
            failed=1
            continue
        fi

        echo "reset_xsim: selftest $mutant: D of $register left open"
        if simulate "selftest/$mutant/sim" -DNETLIST "$copy" > "$out/selftest/$mutant/run.log"; then
            cat "$out/selftest/$mutant/run.log"
            echo "reset_xsim: selftest $mutant: FAIL, the bench passed a register without reset"
            failed=1
        elif grep -qs "ERROR at .*: $port is unknown" "$out/selftest/$mutant/sim/sim.log"; then
            grep -m 3 "ERROR" "$out/selftest/$mutant/sim/sim.log"
            echo "reset_xsim: selftest $mutant: PASS, $port reported unknown"
        else
            cat "$out/selftest/$mutant/run.log"
            echo "reset_xsim: selftest $mutant: FAIL, the bench failed without reporting $port"
            failed=1
        fi
    done
    [ "$failed" -eq 0 ] || exit 1
    ;;

*)
    echo "usage: $0 netlist FILE | selftest [NETLIST]"
    exit 2
    ;;
esac
