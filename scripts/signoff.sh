#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# signoff.sh  Full sign-off run and the project's own checks
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

design=westbury_zdr
build=build/$design
jobs=${SIGNOFF_JOBS:-12}
failed=()

step() {
    local name=$1
    shift
    echo "==== $name: $*"
    if "$@"; then
        echo "==== $name: PASS"
    else
        echo "==== $name: FAIL"
        failed+=("$name")
    fi
}

# Sign-off command, every group and both modes
step signoff signoff run signoff/$design.toml -j "$jobs" --record

# Own checks on the final database and netlist
step scan-sim           make scan-sim NETLIST=$build/6_final.v
step scan-sim-selftest  make scan-sim-selftest NETLIST=$build/6_final.v
step reset-xsim         make reset-xsim NETLIST=$build/6_final.v
step reset-xsim-self    make reset-xsim-selftest
step slice-report       make slice-report PLACED_DB=$build/6_final.odb
step slice-self         make slice-report-selftest PLACED_DB=$build/6_final.odb
step utilization        make utilization-report PLACED_DB=$build/6_final.odb
step utilization-self   make utilization-report-selftest PLACED_DB=$build/6_final.odb
step area-report        make area-report AREA_DB=$build/6_final.odb
step clock-report       make clock-report CLOCK_DB=$build/6_final.odb SPEF=$build/6_final.spef
step clock-report-self  make clock-report-selftest CLOCK_DB=$build/6_final.odb
step floorplan          make check-floorplan PLACED_DB=$build/6_final.odb
step electrical-report  make electrical-report
step antenna-strict     make antenna-strict GDS=$build/6_final.gds DEF=$build/6_final.def
step antenna-self       make antenna-strict-selftest

# Hand-off views and their chip-level read-back
step views              make views
step readback           make readback
step readback-self      make readback-selftest
step lef-gds-self       make lef-gds-check-selftest

if [ "${#failed[@]}" -gt 0 ]; then
    echo "make signoff: failed: ${failed[*]}"
    exit 1
fi
echo "make signoff: all steps passed"
