#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci.sh  Landing checks: sign-off function groups, flow, early sign-off
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

design=westbury_zdr
out=build/ci
passed=0
failed=0
mkdir -p "$out"

step() {
    local name=$1
    shift
    echo "==== $name: $*"
    if "$@"; then
        echo "==== $name: PASS"
        passed=$((passed + 1))
    else
        echo "==== $name: FAIL"
        failed=$((failed + 1))
    fi
}

step signoff-function signoff run signoff/$design.toml --only lock,design,bench,mutants,coverage --out $out/signoff
step flow             make ci-flow
step floorplan-self   make check-floorplan-selftest PLACED_DB=build/$design/3_1_global.odb
step signoff-early    signoff run signoff/$design.toml --early build/$design/3_1_global.odb

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
