# Westbury-ZDR

Westbury-ZDR is the axial-drift registration and focus servo of a two-photon
microscope's scan-control chip. It takes each imaged plane as 256 complex bins
over AXI4-Stream, correlates it against a window of reference planes held in
eight 256x48 SRAM banks, fits a parabola to the best match and its neighbours,
and closes a four-depth PI servo that sends a 16-bit focus code to the actuator
DAC interface. Configuration and status use AXI4-Lite. The block is hardened
flat on IHP SG13G2 at 137.5 MHz with `LANES` = 8 correlation lanes.

![Routed layout, run R30](runs/westbury_zdr_routed.png)

**Version 1.3, commit d94baf8: signed off.** Run R30, `make signoff` from a
fresh clone of that commit with an empty `build/` at 7 threads, ended
SIGNOFF PASS (29 checks passed) with every project check passing ("make
signoff: all steps passed", `runs/r30_signoff.txt`), and `signoff run
--release` on its database ended SIGNOFF PASS (30 checks,
`runs/r30_release.txt`). Power and static IR drop are signed off at the slow
corner (1.08 V, 125 C), where every target stands. The
standard cells take 613,752 um2 against 681,695 um2 in version 1.2, and the
die 2,243,538 um2 against 2,356,165 um2. Version 1.3 takes back
standard-cell area at its causes and moves the block to the smaller outline
that 56% utilization in a 1.5:1 rectangle then gives (Specification 8.1):
tie cells shared by groups of up to 8 nearby pins, logic mapped for area
under the delay target, repair at global route without margins, hold left
to the routed ECO, downsizing on extracted wires, and a clock tree without
dummy loads and with `sg13g2_buf_8` leaves. The records are
`runs/r14_r16_area_recovery.rst`, `runs/r24_r26_clock_trim.rst`,
`runs/r27_clock_routing.rst` and `runs/r29_r30_release.rst`.

The routed stages keep the clock balance as follows (Specification 11.1 and
11.3):

- The clock tree's non-default rules are taken off before the first routing
  after the tree, so a detailed route reroutes no clock net whose pins did
  not change.
- The timing ECO's legalizing moves only new and resized cells.
- The balance rounds keep pads that repeat a long wire. The targets of the
  three rounds are 2.242, 2.260 and 2.259 ns.
- The last round of sizes only runs after the first two timing ECO rounds,
  with a goal of 0.10 ns slow and 0.12 ns fast, and a third ECO round after
  it. `clk` skew on the final database is 0.108 ns at slow and 0.120 ns at
  fast, 0.042 and 0.030 ns under the limit.

Open:

- The second balance round's target still rises by 0.018 ns. The group that
  sets it comes out later than the first round's window, for a reason not
  traced.
- The last round foretells 0.123 ns at slow. The nets of the cells it
  resizes are routed again, and the routed database reads 0.108 ns, so the
  slow margin rests on that gain. The fast spread is 0.120 ns, exactly
  0.03 ns under the limit.
- The `VDD` rail under banks 1 and 5 has no via stacks across the bank
  columns (drop 0.37% on `VDD` at the slow corner, limit 3%). The SRAM grids
  cause it, for a reason not found.
- R18's census counted about 197 delay cells as unneeded at +0.05 ns. The
  ECO takes out those whose paths keep +0.095 ns (50 in R30), and the rest
  stay.

The earlier release runs of version 1.3, R18 (commit 4a3b744), R25 (commit
7ccd676) and R27 (commit 9049d61), stay rebuildable from their commits. The
RTL of commit d94baf8 differs from 9049d61's only in where the write-channel
assertion stands and what excuses it (section RTL freeze), and its
synthesized netlist is 9049d61's byte for byte. Every figure of R30's
sign-off run and report excerpts other than power and drop, which R27
measured at the typical corner, equals R27's.

**Version 1.2, commit 9283599, stays signed off and rebuildable:** `make
signoff` from a fresh clone of that commit ended SIGNOFF PASS with every
project check passing (run R13, `runs/r13_signoff.txt`; figures of run R12,
the same database).

## Targets and results

Version 1.3's figures come from run R30, `make signoff` from a fresh
clone of commit d94baf8 with an empty `build/` at 7 threads: the full
`signoff run` with `--record` (`runs/signoff.csv`) and the project's own
checks after it. Its verdict lines are in `runs/r30_signoff.txt`, and
short report excerpts in `runs/r30_*.txt`. Those of version 1.3's earlier
release runs R18 (commit 4a3b744), R25 (commit 7ccd676) and R27 (commit
9049d61) are in `runs/r18_*.txt`, `runs/r25_*.txt` and `runs/r27_*.txt`.
Version 1.2's are those of run R12 (commit 9283599).

The table below gives each target with version 1.3's figure (run R30) beside
version 1.2's (run R12). Power and drop are at the slow corner in R30 and at
the typical corner in R12.

| Target | Limit | Version 1.3, R30 | Version 1.2, R12 | Source |
|---|---|---|---|---|
| Standard-cell area | at most 620,000 um2 (area recovery) | 613,752 um2 (33,814 cells) | 681,695 um2 (45,121 cells) | sign-off `placement`, `make area-report` |
| Die area | at most 2,356,920 um2 (locked goal) | 2,243,538 um2, die 1,820.64 x 1,232.28 um | 2,356,165 um2, die 1,866.24 x 1,262.52 um | sign-off `goals` |
| Utilization | 56% in a 1.5:1 rectangle | 55.9%, core 1,780.32 x 1,186.92 um (1.4999:1) | 56.2%, core 1,825.92 x 1,217.16 um (1.5001:1) | sign-off `placement`, `make utilization-report` |
| Core clock | 7.2727 ns, slow corner with OCV | setup +0.217 ns, TNS 0 (`func`); typical +1.385, fast +2.021 | +0.417 ns; typical +1.601, fast +2.109 | sign-off `slack` |
| Hold, both modes | met at every corner, at least +0.05 ns slow and fast | `func` +0.088 slow, +0.098 typical, +0.065 fast; `shift` +0.234, +0.153, +0.067 | `func` +0.107, +0.104, +0.080; `shift` +0.216, +0.141, +0.080 | sign-off `slack` |
| Power | not limited | 53.4 mW at the workload, slow corner (clock 12.1 mW); 64.1 mW at the typical corner in R27 | 66.6 mW (clock 16.7 mW), typical corner | sign-off `power` |
| Throughput and latency | one plane per 256 cycles, at most 30 cycles | 256 cycles, 25 cycles | 256, 25 | bench `+test=workload` |
| Logic cells | about 32,000 planned | 26,396 (buffers and ties aside) | 32,311 | sign-off `size` |
| Slice displacement | at most 5 um | 0.000 um, 2,088 registers | 0.000 um, 2,088 | `make slice-report` |
| Static IR drop | 3% per rail at the slow corner (32.4 mV), block and chip together | 0.37% `VDD` (4.04 mV), 0.14% `VSS` (1.55 mV), so 28.3 mV and 30.8 mV are left to the chip | 0.43% `VDD`, 0.17% `VSS`, typical corner | sign-off `ir` |
| DRC and LVS | clean | clean (density not checked by the deck run) | clean | sign-off `drc`, `lvs` |
| Slew, capacitance, fanout | Liberty's limits | 0 pins over at every corner; worst load 254.1 of 300 fF, worst slew 0.311 of 0.595 ns (bank 5 `A_MEN`), worst SRAM data output 7.9 of 64 fF (slow) | 0 over; 252.5 of 300 fF, 0.479 of 0.595 ns, 8.8 of 64 fF | sign-off `electrical`, `make electrical-report` |
| Clock skew and insertion | Specification 11.1 (corner-scaled parasitics from version 1.3) | `clk` skew 0.108 ns slow, 0.120 fast (R25: 0.119, 0.101); `aclk` 0.068, 0.052; insertion 2.243 and 0.977 ns; `aclk` less `clk` +0.024 slow, -0.015 fast | `clk` 0.142 and 0.103 (unscaled; 0.123 slow scaled); insertion 2.349 and 1.060 | `make clock-report` |
| Antennas, stricter deck | ratio at most 220 | none over 220, one over 200 (200.3 on Metal4, into bank 0's `request_data_q[14]`) | none over 220, two over 200 | `make antenna-strict` |
| Chip-level read-back | Specification 12 | largest Liberty-to-flat difference +0.045 ns slow, +0.017 typical, +0.008 fast (tolerance 0.100 ns); LEF pins and outline match the GDS | +0.039, +0.013, +0.007 ns | `make readback` |
| Tie cells | at most 8 pins within 40 um of a group's first pin (Specification 11.5) | 827 ties, largest load 8 pins, largest spread 80.0 um | 5,536 ties, one pin each | `make area-report` |

Cell area by class, from `make area-report` (`runs/r12_area.txt`,
`runs/r18_area.txt`, `runs/r25_area.txt`, `runs/r30_area.txt`), is given
below.

| Class | Version 1.3, R30 (um2) | Version 1.3, R25 (um2) | Version 1.3, R18 (um2) | Version 1.2, R12 (um2) |
|---|---|---|---|---|
| Scan flops | 271,385 (4,272) | 271,376 (4,272) | 271,380 (4,272) | 270,903 (4,264) |
| Combinational logic | 244,285 (22,042) | 244,293 (22,042) | 244,271 (22,042) | 269,518 (28,206) |
| Buffers, clock tree | 42,219 (1,610) | 41,194 (1,618) | 41,281 (1,618) | 43,916 (1,544) |
| Buffers, other | 26,706 (3,529) | 26,748 (3,529) | 26,594 (3,529) | 32,216 (3,907) |
| Tie cells | 6,002 (827) | 6,002 (827) | 6,002 (827) | 40,178 (5,536) |
| Delay cells | 19,089 (1,170) | 18,645 (1,143) | 20,098 (1,232) | 20,784 (1,274) |
| Clock gates and antenna diodes | 4,064 (364) | 4,037 (359) | 4,043 (360) | 4,180 (390) |
| Total | 613,752 (33,814) | 612,295 (33,790) | 613,668 (33,880) | 681,695 (45,121) |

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
two rounds of the timing ECO, a last clock round of sizes only and a third
ECO round, final netlist, SPEF and stream-out), runs
the full `signoff run` with `--record` into `runs/signoff.csv`, and then the
project's own checks and the hand-off views:

| Target | Check |
|---|---|
| `make scan-sim` | scan shift simulation of the final netlist through all eight chains (Verilator) |
| `make reset-xsim` | four-state simulation in Icarus, no control output unknown after reset |
| `make slice-report` | lane and bank output register displacement on the routed database, none over 5 um |
| `make utilization-report` | utilization (cells and macros over the core, fill aside) and aspect ratio |
| `make area-report` | standard-cell area by class and unit, tie cells' largest load and spread (a report, no limit) |
| `make clock-report` | skew, insertion delay and the `aclk`/`clk` match per clock and branch at the slow and fast corner |
| `make check-floorplan` | floorplan, pins, scan chains and layers |
| `make antenna-strict` | the stricter KLayout antenna deck, made from the kit's at run time, on the final GDS |
| `make readback` | chip-level wrapper timed with the block's LEF and Liberty and flat with its netlist and SPEF, compared port by port; LEF pins and boundary against the GDS; slice report from the views folder |
| `make electrical-report` | worst extracted loads, slews and setup paths per corner (a report, no limit) |

Each check has a `-selftest` target that must see it fail on a broken
input. In run R30 the rebuild to GDS took 169 minutes at `THREADS=7`,
beside another run of the same size (the three clock rounds 54 of them, the
first two timing ECO rounds 40, the last clock round 13 and the third ECO
round 8), the sign-off run 30 minutes, and the own checks, the views and
the read-back 34 minutes more, beside `signoff run --release`. Run R27 took
95 minutes to GDS on an earlier machine. `make congestion-map` draws the global
route's congestion (`runs/westbury_zdr_congestion.png`, run R18: no
overflow; the global routes of R25 and R27 are R18's byte for byte).
`make views` writes the hand-off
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
(`rtl/zdr_peak_fit.sv`, Specification 11.4). Version 1.3 made a second,
with the tree stage of run R16 as its reason: the first rotation stage has a
clock gate for each bank column (`rtl/zdr_rotate.sv`), because one gate's
branch across both columns set the insertion delay of all of `clk`. A third,
with the testbench run `master_reset` as its reason, changes no logic: the
write-channel assertion `write_valids_held` stands in `rtl/westbury_zdr.sv`
and is disabled by the `aresetn` pin as well as by the `aclk` domain reset,
because a master reset from that pin may drop its valids two `aclk` edges
before the domain reset is asserted. Synthesis ignores assertions, and the
synthesized netlist is unchanged byte for byte, so the layout is rebuilt by
the unchanged flow and no ECO patch is needed. The testbench, the model
comparison, coverage and the mutants pass on every changed version of the
RTL, with the same two surviving mutants. Any further RTL change needs a
reason from a report, a review or a failing test.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator 5, Icarus
Verilog, KLayout, the IHP SG13G2 PDK with its SRAM macros, OpenROAD-flow-scripts'
IHP platform views and stream-out script (read in place), ImageMagick, GNU
make and Python 3. The project's sign-off is the machine's `signoff` command;
only its SIGNOFF PASS counts as signed off.
