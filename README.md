# Westbury-ZDR

Westbury-ZDR is the axial-drift registration and focus servo of a two-photon
microscope's scan-control chip. It takes each imaged plane as 256 complex bins
over AXI4-Stream, correlates it against a window of reference planes held in
eight 256x48 SRAM banks, fits a parabola to the best match and its neighbours,
and closes a four-depth PI servo that sends a 16-bit focus code to the actuator
DAC interface. Configuration and status use AXI4-Lite. The block is hardened
flat on IHP SG13G2 at 137.5 MHz with `LANES` = 8 correlation lanes.

![Routed layout, run R6](runs/westbury_zdr_routed.png)

**Status: routed, not signed off.** The block is routed to GDS, and the full
sign-off run of `make signoff` ends SIGNOFF OPEN: 27 checks pass, and `electrical`
(capacitance on 17 pins) and `rtl` (a register that synthesis ties off) are
open. The project's own clock skew report misses its 0.30 ns. Each miss is
listed in `signoff/pending` with its figure. The RTL is frozen (see below).

## Targets and results

The figures come from run R6 (`runs/runs.rst`), measured by the full
`signoff run` that `make signoff` made and by the project's own checks that it
runs after it. The run's figures are in `runs/signoff.csv` and its verdict
lines in `runs/r6_signoff.txt`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.2727 ns, slow corner with OCV | setup +0.062 ns, TNS 0 (`func`); typical +1.364, fast +1.957 | sign-off `slack`, R6 |
| Hold, slow and fast, both modes | no negative slack | +0.080 ns fast, +0.149 typical, +0.236 slow (both modes) | sign-off `slack`, R6 |
| AXI4-Lite clock | 14.5454 ns | met (within the figures above) | sign-off `slack`, R6 |
| Throughput | one plane per 256 cycles | 256 cycles | bench `+test=workload` |
| Latency | at most 30 cycles | 25 cycles (bench count) | bench `+test=workload` |
| Logic cells | about 32,000 planned | 31,794 (buffers and ties aside) | sign-off `size` |
| Utilization | 56% in a 1.5:1 rectangle | 56.4%, core 1,820.16 x 1,213.38 um (1.5001:1) | sign-off `placement`, `make utilization-report`, R6 |
| Slice displacement | at most 5 um | 0.000 um, 1,480 registers | `make slice-report`, R6 |
| Static IR drop | 3% per rail | 0.30% (3.6 mV) | sign-off `ir`, R6 |
| DRC and LVS | clean | clean (density not checked by the deck run) | sign-off `drc`, `lvs`, R6 |
| Slew, capacitance, fanout | Liberty's limits | 17 pins over capacitance at slow, 3 at typical (pending) | sign-off `electrical`, R6 |
| Clock skew | project's 0.30 ns | `clk` 0.426 ns slow, 0.212 ns fast (pending) | `make clock-report`, R6 |
| Power | not limited | 66.9 mW at the workload, typical corner | sign-off `power`, R6 |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `westbury_zdr` |
| `tb/` | reference model, self-checking testbench, four-state reset bench, cell models for the scan simulation |
| `tests/cases/` | test inputs written by the project (full-scale pattern, vertex ties) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`), block files (`westbury_zdr/`), Yosys script |
| `scripts/` | slice placement, scan shift and reset simulations, reports, checks, CI and sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function groups (`signoff run signoff/westbury_zdr.toml --only
lock,design,bench,mutants,coverage`), the flow through global placement with
the floorplan, scan chain and constraint checks, the floorplan check's
self-test on a broken database, and `signoff run --early` on the placed
database.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
scan, floorplan and grid, placement, scan stitching, clock trees, global and
detailed routing, the timing ECO, final netlist, SPEF and stream-out), runs
the full `signoff run` with `--record` into `runs/signoff.csv`, and then the
project's own checks on the final database and netlist:

| Target | Check |
|---|---|
| `make scan-sim` | scan shift simulation of the final netlist through all eight chains (Verilator) |
| `make reset-xsim` | four-state simulation in Icarus, no control output unknown after reset |
| `make slice-report` | slice register displacement on the routed database, none over 5 um |
| `make utilization-report` | utilization (cells and macros over the core, fill aside) and aspect ratio |
| `make clock-report` | skew and insertion delay per clock at the slow and fast corner |
| `make check-floorplan` | floorplan, pins, scan chains and layers |

Each of these has a `-selftest` target that must see it fail on a broken
input. The whole rebuild takes about 75 minutes at `THREADS=8`, and the
sign-off run about 30 more. `make views` writes the hand-off views (LEF,
Liberty at the slow and fast corner, netlist, SPEF, SDC, GDS) under
`build/westbury_zdr/views/`, and `make picture` redraws the layout picture
above from the final stage's image. The hand-off SDC sources the sign-off
command's `/opt/signoff/sdc.tcl` for the mean clock arrival, and the Liberty
views have not yet been read back by a chip-level run.

The four-state simulation runs on the synthesized and final netlists, not on
the RTL, because Icarus 13 does not parse three constructs of the RTL
(packed-array parameters, a part-select target on a packed array and a
replication of an indexed bit).

Mutants: 29 of 30 over all modules and 19 of 20 in control logic are caught.
The two survivors are bank 6's term in the OR of the banks' read-valid bits
(every bank reads in the same cycle at `LANES` 8, so the OR never sees bit 6
alone) and bank 0's request-valid register reset to 1 (one extra SRAM access
during and just after reset, whose word no lane takes before a new capture has
rewritten the stack). Neither can be seen at the ports. Coverage is 100% of
lines and 99.3% of branches; the branch left is the `test_mode` arm of the
reset synchronizer, which only scan takes.

## RTL freeze

The RTL is frozen from the commit that landed run R6. Its last change before
the freeze corrected a comment in `rtl/zdr_reset_sync.sv`, after the scan
shift simulation showed that the test-mode reset bypass serves capture cycles,
not shift. From now on an RTL change needs a reason from a report, a review or
a failing test.

## Tools

Yosys (with `read_slang`), OpenROAD, Verilator 5, Icarus Verilog, KLayout, the
IHP SG13G2 PDK with its SRAM macros, OpenROAD-flow-scripts' IHP platform views
and stream-out script (read in place), ImageMagick, GNU make and Python 3. The
project's sign-off is the machine's `signoff` command; only its SIGNOFF PASS
counts as signed off.
