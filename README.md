# Westbury-ZDR

Westbury-ZDR is the axial-drift registration and focus servo of a two-photon
microscope's scan-control chip. It takes each imaged plane as 256 complex bins
over AXI4-Stream, correlates it against a window of reference planes held in
eight 256x48 SRAM banks, fits a parabola to the best match and its neighbours,
and closes a four-depth PI servo that sends a 16-bit focus code to the actuator
DAC interface. Configuration and status use AXI4-Lite. The block is hardened
flat on IHP SG13G2 at 137.5 MHz with `LANES` = 8 correlation lanes.

![Routed layout, run R12](runs/westbury_zdr_routed.png)

**Version 1.2, commit 9283599: signed off.** Run R12, `make signoff` in a
checkout equal to that commit, ended SIGNOFF PASS (29 checks passed) with
every project check passing and nothing left in `signoff/pending`. Version
1.2 hangs each SRAM clock leaf on a tap chosen by the length of the way
round the macros (Specification 11.1); in version 1.1 (commit 1727d2a, run
R11) bank 5's leaf hung on a net across bank 6, and `clk` skew at the fast
corner missed its 0.15 ns by 0.001 ns. R12 took synthesis to placement from
R11's build, whose inputs are unchanged, and ran every stage from the clock
trees on. Run R13, `make signoff` from a fresh clone of 9283599 with an
empty `build/` at 12 threads, gave the same final database (DEF, netlist and
SPEF equal to R12's), SIGNOFF PASS with 29 checks and every project check
passing (`runs/r13_signoff.txt`). Later commits change only the documents
and run records.

## Targets and results

The figures come from run R12 (`runs/r12_macro_taps.rst`), made by `make
signoff` at 12 threads: the full `signoff run` with `--record` and the
project's own checks after it. The run's figures are in `runs/signoff.csv`,
its verdict lines in `runs/r12_signoff.txt`, and short report excerpts in
`runs/r12_excerpts.txt`, `runs/r12_electrical.txt` and
`runs/r12_clock_report.txt`. The release bars (`signoff run --release`,
which also compares the figures against `runs/signoff.csv`) pass on R12's
database (`runs/r12_release.txt`, 30 checks passed).

| Target | Limit | Measured, R12 | Source |
|---|---|---|---|
| Core clock | 7.2727 ns, slow corner with OCV | setup +0.417 ns, TNS 0 (`func`); typical +1.601, fast +2.109; `shift` +35.104 slow | sign-off `slack` |
| Hold, both modes | no negative slack; at least +0.05 ns fast (project) | +0.080 ns fast, +0.104 typical, +0.107 slow (`func`); +0.080, +0.141, +0.216 (`shift`) | sign-off `slack` |
| AXI4-Lite clock | 14.5454 ns | met (within the figures above) | sign-off `slack` |
| Throughput | one plane per 256 cycles | 256 cycles | bench `+test=workload` |
| Latency | at most 30 cycles | 25 cycles | bench `+test=workload` |
| Logic cells | about 32,000 planned | 32,311 (buffers and ties aside; synthesis unchanged since R10) | sign-off `size` |
| Die area | at most 2,356,920 um2 (locked goal) | 2,356,165 um2, die 1,866.24 x 1,262.52 um | sign-off `goals` |
| Utilization | 56% in a 1.5:1 rectangle | 56.2% (681,695 um2 of cells, 566,799 um2 of SRAM), core 1,825.92 x 1,217.16 um (1.5001:1) | sign-off `placement`, `make utilization-report` |
| Slice displacement | at most 5 um | 0.000 um, 2,088 registers (1,704 lane, 384 bank output) | `make slice-report` |
| Static IR drop | 3% per rail | 0.43% `VDD` (5.16 mV), 0.17% `VSS` | sign-off `ir` |
| DRC and LVS | clean | clean (density not checked by the deck run) | sign-off `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; worst load 252.5 of 300 fF, worst slew 0.479 of 0.595 ns (bank 0 `A_MEN`), worst SRAM data output 8.8 of 64 fF (slow) | sign-off `electrical`, `make electrical-report` |
| Antennas, stricter deck | ratio at most 220 | none over 220; two over 200 (202.8 on `scan_in[0]`, 200.2), none into an SRAM input | `make antenna-strict` |
| Clock skew and insertion | Specification 11.1 | met: `clk` skew 0.142 ns slow and 0.103 fast against 0.15 ns; `aclk` 0.066 and 0.038; insertion 2.349 and 1.060 ns, `aclk` less `clk` +0.027 ns slow, -0.013 fast | `make clock-report` |
| Chip-level read-back | Specification 12 | largest Liberty-to-flat difference +0.039 ns slow, +0.013 typical, +0.007 fast (tolerance 0.100 ns); LEF pins and outline match the GDS | `make readback` |
| Power | not limited | 66.6 mW at the workload, typical corner | sign-off `power` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `westbury_zdr` |
| `tb/` | reference model, self-checking testbench, four-state reset bench, cell models for the scan simulation |
| `tests/cases/` | test inputs written by the project (full-scale pattern, vertex ties, chip-level wrapper) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`lib/`), block files (`westbury_zdr/`), Yosys script |
| `scripts/` | slice placement, scan shift and reset simulations, reports, hand-off views, read-back, checks, CI and sign-off scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures, report excerpts, layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function groups (`signoff run signoff/westbury_zdr.toml --only
lock,design,bench,mutants,coverage`), the flow through global placement with
the floorplan, scan chain and constraint checks, the floorplan check's
self-test on a broken database, and `signoff run --early` on the placed
database.

`make signoff` rebuilds the block from a clean checkout to GDS (synthesis,
scan, floorplan and grid, placement, scan stitching, clock trees, global and
detailed routing, three rounds of the clock balance on the routed database,
the timing ECO, final netlist, SPEF and stream-out), runs
the full `signoff run` with `--record` into `runs/signoff.csv`, and then the
project's own checks and the hand-off views:

| Target | Check |
|---|---|
| `make scan-sim` | scan shift simulation of the final netlist through all eight chains (Verilator) |
| `make reset-xsim` | four-state simulation in Icarus, no control output unknown after reset |
| `make slice-report` | lane and bank output register displacement on the routed database, none over 5 um |
| `make utilization-report` | utilization (cells and macros over the core, fill aside) and aspect ratio |
| `make clock-report` | skew, insertion delay and the `aclk`/`clk` match per clock and branch at the slow and fast corner |
| `make check-floorplan` | floorplan, pins, scan chains and layers |
| `make antenna-strict` | the stricter KLayout antenna deck, made from the kit's at run time, on the final GDS |
| `make readback` | chip-level wrapper timed with the block's LEF and Liberty and flat with its netlist and SPEF, compared port by port; LEF pins and boundary against the GDS; slice report from the views folder |
| `make electrical-report` | worst extracted loads, slews and setup paths per corner (a report, no limit) |

Each check has a `-selftest` target that must see it fail on a broken
input. The whole rebuild took 78 minutes at `THREADS=12` in run R11 (the
three clock balance rounds about 35 of them), and the sign-off run and own
checks about 60 more. `make views` writes the hand-off
views under `build/westbury_zdr/views/`: GDS, LEF, Liberty at the slow,
typical and fast corner (each with a `_min` library for hold), the final
netlist and a copy with supply pins, SPEF at each corner, a self-contained
SDC per mode, the scan chain table and the slice placement scripts. The
integration notes (`doc/integration.rst`) describe them, and their pin table
(`doc/integration_pins.rst`) is generated from the LEF by `make views`.
`make picture` redraws the layout picture above from the final stage's
image.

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
the freeze corrected a comment in `rtl/zdr_reset_sync.sv`. One change was
made after it, with the sign-off `rtl` report of run R6 as its reason: the
peak fit's error base held a bit that is constant once loaded, which
synthesis tied, and the register now holds only its varying bits 15 to 10
(`rtl/zdr_peak_fit.sv`, Specification 11.4). The testbench, the model
comparison, coverage and the mutants pass on the changed RTL. Any further
RTL change needs a reason from a report, a review or a failing test.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus
Verilog, KLayout, the IHP SG13G2 PDK with its SRAM macros, OpenROAD-flow-scripts'
IHP platform views and stream-out script (read in place), ImageMagick, GNU
make and Python 3. The project's sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off.
