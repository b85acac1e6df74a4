# Westbury-ZDR

Westbury-ZDR is the axial-drift registration and focus servo of a two-photon
microscope's scan-control chip. It takes each imaged plane as 256 complex bins
over AXI4-Stream, correlates it against a window of reference planes held in
eight 256x48 SRAM banks, fits a parabola to the best match and its neighbours,
and closes a four-depth PI servo that sends a 16-bit focus code to the actuator
DAC interface. Configuration and status use AXI4-Lite. The block is hardened
flat on IHP SG13G2 at 137.5 MHz with `LANES` = 8 correlation lanes.

![Placed layout, run P2](runs/westbury_zdr_place.png)

**Status: not signed off.** The flow ends at detailed placement. Clock trees,
scan stitching, routing, GDS and the full sign-off run are the next work, and
every open item stands in `signoff/pending` and `tb/pending`.

## Targets and results

The figures come from commit `1f35b94` and later (run P2 in `runs/runs.rst`,
the bench run of `signoff run --only design,bench`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.2727 ns at slow corner with OCV | setup WNS +0.097 ns, TNS 0 at placement (ideal clocks) | run P2 |
| AXI4-Lite clock | 14.5454 ns | met at placement | run P2 |
| Throughput | one plane per 256 cycles | 256 cycles | bench `+test=workload` |
| Latency | at most 30 cycles | 25 cycles (bench count, edge after the one that raises valid) | bench `+test=workload` |
| Logic cells | about 32,000 planned | 31,802 (buffers and ties aside) | synthesis, run P2 |
| Utilization | 56% in a 1.5:1 rectangle | 53.6% placed, core 1,802.88 x 1,202.04 um | run P2 |
| Slice displacement | at most 5 um | 0.000 um at placement, 1,480 registers | run P2 |
| Setup and hold, slow and fast, both modes | no negative slack | not run (no clock tree) | pending |
| Static IR drop | 3% per rail | not run | pending |
| DRC and LVS | clean | not run | pending |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `westbury_zdr` |
| `tb/` | reference model `zdr_model.sv` and self-checking testbench |
| `tests/cases/` | test inputs written by the project (full-scale pattern) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`), block files (`westbury_zdr/`), Yosys script |
| `scripts/` | slice placement and displacement report, floorplan check, CI script |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture |

## Building and testing

The test command is `make ci`. It runs the sign-off command's function groups
(`signoff run signoff/westbury_zdr.toml --only lock,design,bench,mutants`), the flow
through global placement with the floorplan, scan and constraint checks, the
floorplan check's self-test on a broken database, and
`signoff run --early` on the placed database. `.ci/run` calls it.

`make place` builds the block from RTL to `build/westbury_zdr/3_place.odb`
(about 3 minutes at `THREADS=8`). A stage reruns when the content of its
inputs changes. `make check-floorplan` and `make slice-report` read the placed
database.

All eleven bench runs pass. Mutants run in CI: 29 of 30 over all modules and
19 of 20 in control logic were caught in the last run. The two survivors are
bank 6's term in the OR of the banks' read-valid bits (every bank reads in the
same cycle at `LANES` 8, so no test can tell it apart) and bank 0's
request-valid register reset to 1 (one extra SRAM read after reset, whose word
no lane takes). Coverage joins CI at RTL freeze. `make signoff`, the full rebuild to GDS
with the whole sign-off run, is not written yet.

## Tools

Yosys (with `read_slang`), OpenROAD, Verilator 5, KLayout, the IHP SG13G2 PDK
with its SRAM macros, OpenROAD-flow-scripts' IHP platform views (read in place),
GNU make and Python 3. The project's sign-off is the machine's `signoff`
command; only its SIGNOFF PASS counts as signed off.
