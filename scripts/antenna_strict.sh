#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# antenna_strict.sh  Strict KLayout antenna check of a GDS
# ------------------------------------------------------------------------------
# Usage: antenna_strict.sh GDS TOPCELL OUT [DEF]
#        antenna_strict.sh --selftest OUT
#
# Exits 0 when no antenna exceeds a metal ratio of 220 and no other antenna
# rule has a result, 1 otherwise, and also 1 when the deck cannot be made or
# run or its report cannot be read. With the layout's DEF, the nets of the
# results are named in the summary.
set -uo pipefail
scripts=$(dirname "$(realpath "$0")")

fail() {
    echo "antenna FAIL  $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Check of one layout
# ------------------------------------------------------------------------------
check() {
    local gds=$1 top=$2 out=$3 def=${4:-}
    local deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    local deck=$out/antenna_strict.drc
    local report=$out/antenna.lyrdb
    local log=$out/klayout.log

    [[ -f $gds ]] || fail "no layout $gds"
    [[ -z $def || -f $def ]] || fail "no DEF $def"
    [[ -f $deck_dir/antenna.drc ]] || fail "no kit antenna deck in $deck_dir"
    command -v klayout > /dev/null || fail "klayout not found"
    mkdir -p "$out"
    rm -f "$report" "$out/summary.txt" "$out/gates.tsv" "$out/nets.tsv" "$out/nets.txt"

    # Strict copy of the kit deck
    # The kit's deck takes a gate as protected when any diffusion joins its
    # net on any layer. The copy drops that flag and zeroes a layer's ratio
    # only where a diffusion of over 0.16 um2 is joined by that layer or one
    # below it.
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
        "$deck_dir/antenna.drc" > "$deck"
    local pattern
    for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '"; do
        [[ $(grep -cF "$pattern" "$deck") -eq 1 ]] || fail "kit deck has changed, the strict copy lacks: $pattern"
    done

    # Deck run
    local threads=${ANTENNA_THREADS:-2}
    local limit=${ANTENNA_TIMEOUT:-7200}
    echo "antenna: $gds ($top), $threads threads, report $report"
    timeout "$limit" klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" \
        -rd report="$(realpath "$out")/antenna.lyrdb" -rd threads="$threads" > "$log" 2>&1
    local status=$?
    [[ $status -eq 124 ]] && fail "deck stopped after $limit s, see $log"
    [[ $status -eq 0 ]] || { tail -20 "$log"; fail "klayout exited with $status, see $log"; }
    grep -q "Executing rule Ant.i" "$log" || fail "deck did not reach its last rule, see $log"

    python3 "$scripts/antenna_report.py" "$report" "$top" "$out/summary.txt" "$out/gates.tsv"
    status=$?
    [[ -f $out/gates.tsv ]] || return 1

    # Nets of the results
    if [[ -n $def && $(wc -l < "$out/gates.tsv") -gt 1 ]]; then
        python3 "$scripts/antenna_nets.py" "$out/gates.tsv" "$def" "$out/nets.tsv" \
            "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef" \
            "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef > "$out/nets.txt" || status=1
        { echo; cat "$out/nets.txt"; } | tee -a "$out/summary.txt"
    fi
    return $status
}

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------
# The bad layout holds a gate at ratio 400 whose diode only Metal3 reaches,
# which the kit deck passes, and one at 210. The good layout holds the gate
# at 210 and one at 400 with a diode on Metal1. A truncated report must also
# fail.
selftest() {
    local out=$1
    local python=${PYTHON_EXE:-python3}
    mkdir -p "$out"
    "$python" "$scripts/antenna_testcase.py" "$out/bad.gds" bad || fail "self-test layout not written"
    "$python" "$scripts/antenna_testcase.py" "$out/good.gds" good || fail "self-test layout not written"

    if (check "$out/bad.gds" antenna_selftest "$out/bad"); then
        fail "self-test: the bad layout passed"
    fi
    grep -Eq "^Antennas over 220 +1$" "$out/bad/summary.txt" \
        && grep -Eq "^Antennas over the limit of 200 +2$" "$out/bad/summary.txt" \
        || fail "self-test: the bad layout failed for another reason, see $out/bad/summary.txt"

    (check "$out/good.gds" antenna_selftest "$out/good") || fail "self-test: the good layout failed"
    grep -Eq "^Antennas over the limit of 200 +1$" "$out/good/summary.txt" \
        || fail "self-test: the good layout gave other counts, see $out/good/summary.txt"

    mkdir -p "$out/truncated"
    head -c 4000 "$out/good/antenna.lyrdb" > "$out/truncated/antenna.lyrdb"
    if python3 "$scripts/antenna_report.py" "$out/truncated/antenna.lyrdb" antenna_selftest \
            "$out/truncated/summary.txt" "$out/truncated/gates.tsv"; then
        fail "self-test: a truncated report passed"
    fi

    echo "antenna self-test PASS  bad layout and truncated report rejected, good layout passed"
}

if [[ ${1:-} == --selftest && $# -eq 2 ]]; then
    selftest "$2"
elif [[ $# -eq 3 || $# -eq 4 ]]; then
    check "$@"
else
    echo "usage: $0 GDS TOPCELL OUT [DEF] | --selftest OUT" >&2
    exit 1
fi
