=======================
Westbury-ZDR run record
=======================

1. Runs
========

Each run below was made with ``make place`` at 8 threads on the commit named,
from RTL to ``3_place.odb``. Timing is setup at the slow corner
(1.08 V, 125 C) in ``func`` mode with placement parasitics and ideal clocks.
Overflow is that of the congestion estimate made by a global route at the end
of placement. Area is placed standard-cell area (no macros).

+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+
| Run  | LANES   | Stage     | WNS (ns) | TNS    | Hold    | Overflow | DRC     | Area      | Utilization          |
+======+=========+===========+==========+========+=========+==========+=========+===========+======================+
| P1   | 7       | placement | +0.195   | 0      | not run | 0        | not run | 522,489   | 53.6% of 2.087 mm2   |
+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+
| P2   | 8       | placement | +0.097   | 0      | not run | 0        | not run | 595,330   | 53.6% of 2.167 mm2   |
+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+

Runs R1 to R6 go on from P2 to routing and GDS with ``make signoff`` at 8
threads. Their timing is sign-off's where a sign-off run was made (R3, R4,
R6; R5 by ``--only electrical,rtl,slack``), with extracted parasitics at every
corner, and the flow's own figure otherwise. WNS and TNS are setup at the slow
corner in ``func``, hold is the worst over both modes and all corners, and area
is placed standard-cell area without fill.

+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| Run  | LANES   | Stage         | WNS (ns) | TNS     | Hold    | Overflow | DRC     | Area      | Utilization          |
+======+=========+===============+==========+=========+=========+==========+=========+===========+======================+
| R1   | 8       | global route  | +0.036   | 0       | +0.041  | 61       | not run | 670,103   | 57.1% of 2.167 mm2   |
|      |         | (failed)      | (trees)  |         | (trees) |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R2   | 8       | global route  | +0.046   | 0       | +0.048  | 15       | not run | 672,703   | 56.1% of 2.209 mm2   |
|      |         | (failed)      | (trees)  |         | (trees) |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R3   | 8       | GDS, sign-off | -0.634   | -9.403  | -0.061  | 0        | 114,216 | 672,161   | 56.1% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R4   | 8       | GDS, sign-off | +0.001   | 0       | +0.076  | 0        | 0       | 677,600   | 56.3% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R5   | 8       | GDS, partial  | -0.012   | -0.012  | +0.078  | 0        | not run | 677,566   | 56.3% of 2.209 mm2   |
|      |         | sign-off      |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R6   | 8       | GDS, sign-off | +0.062   | 0       | +0.080  | 0        | 0       | 678,177   | 56.4% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R7   | 8       | GDS, sign-off | -0.075   | -0.075  | +0.081  | 0        | 0       | 690,559   | 56.6% of 2.222 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R8   | 8       | GDS, sign-off | +0.251   | 0       | +0.077  | 0        | 0       | 695,002   | 56.8% of 2.222 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R9   | 8       | GDS, sign-off | +0.295   | 0       | +0.076  | 0        | 0       | 691,887   | 56.6% of 2.222 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R10  | 8       | GDS, sign-off | +0.171   | 0       | +0.083  | 0        | 0       | 685,682   | 56.4% of 2.222 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R11  | 8       | GDS, sign-off | +0.226   | 0       | +0.083  | 0        | 0       | 684,882   | 56.4% of 2.222 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R12  | 8       | GDS, sign-off | +0.417   | 0       | +0.080  | 0        | 0       | 681,695   | 56.2% of 2.222 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R13  | 8       | GDS, sign-off | +0.417   | 0       | +0.080  | 0        | 0       | 681,695   | 56.2% of 2.222 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R14  | 8       | clock balance | not run  |         | not run | 0        | not run | 640,717   | 57.1% of 2.113 mm2   |
|      |         | (stopped)     |          |         |         |          |         | (GRT)     |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R15  | 8       | timing ECO    | not run  |         | not run | 0        | not run | 620,120   | 56.2% of 2.113 mm2   |
|      |         | (stopped)     |          |         |         |          |         | (GRT)     |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R16  | 8       | timing ECO    | not run  |         | not run | 0        | not run | 617,740   | 56.1% of 2.113 mm2   |
|      |         | (failed)      |          |         |         |          |         | (GRT)     |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R17  | 8       | detailed      | not run  |         | not run | not run  | not run | 614,690   | 55.9% of 2.113 mm2   |
|      |         | route (stop.) |          |         |         |          |         | (tree)    |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R18  | 8       | GDS, sign-off | +0.101   | 0       | +0.063  | 0        | 0       | 613,668   | 55.9% of 2.113 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R19  | 8       | timing ECO    | not run  |         | not run | 0        | not run | 615,644   | 56.0% of 2.113 mm2   |
|      |         | (stopped)     |          |         |         |          |         | (GRT)     |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R20  | 8       | sign-off      | not run  |         | not run | 0        | not run | 614,456   | 55.9% of 2.113 mm2   |
|      |         | (stopped)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R21  | 8       | timing ECO    | not run  |         | not run | 0        | not run | 613,548   | 55.9% of 2.113 mm2   |
|      |         | (stopped)     |          |         |         |          |         | (balance) |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R22  | 8       | GDS, sign-off | +0.126   | 0       | +0.065  | 0        | 0       | 614,396   | 55.9% of 2.113 mm2   |
|      |         | (clock FAIL)  |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R23  | 8       | GDS, sign-off | +0.101   | 0       | +0.063  | 0        | 0       | 613,668   | 55.9% of 2.113 mm2   |
|      |         | (R18 rebuilt) |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R24  | 8       | GDS, sign-off | +0.090   | 0       | +0.065  | 0        | 0       | 612,275   | 55.8% of 2.113 mm2   |
|      |         | (elec. FAIL)  |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R24b | 8       | GDS, sign-off | +0.087   | 0       | +0.065  | 0        | 0       | 612,295   | 55.8% of 2.113 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R25  | 8       | GDS, sign-off | +0.087   | 0       | +0.065  | 0        | 0       | 612,295   | 55.8% of 2.113 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R26  | 8       | GDS, sign-off | +0.096   | 0       | +0.057  | 0        | 0       | 612,995   | 55.8% of 2.113 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R27  | 8       | GDS, sign-off | +0.217   | 0       | +0.065  | 0        | 0       | 613,752   | 55.9% of 2.113 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R28  | 8       | timing ECO    | not run  |         | not run | 0        | not run | not run   | not run              |
|      |         | (stopped)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R29  | 8       | GDS, sign-off | +0.217   | 0       | +0.065  | 0        | 0       | 613,752   | 55.9% of 2.113 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R30  | 8       | GDS, sign-off | +0.217   | 0       | +0.065  | 0        | 0       | 613,752   | 55.9% of 2.113 mm2   |
|      |         | (release)     |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+

Runs R7 to R10 use the outline fixed at RTL freeze. R7 and R8 ran from the
placement onward in scratch checkouts, and their sign-off runs were made
outside the project folder, so the locked limits were not compared. R9 and
R10 ran ``make signoff`` from a fresh clone with an empty ``build/``: R9 at
commit 7c48aea (SIGNOFF FAIL, only because ``signoff/pending`` still held a
row for ``electrical``, which passed) and R10 at commit 0c8d4dd (SIGNOFF
PASS, the release run of version 1.0). R11 ran ``make signoff`` from a fresh
clone of commit 1727d2a with an empty ``build/`` at 12 threads, with the clock
balance on the routed database added (SIGNOFF PASS; the project's clock
report misses at the fast corner by 0.001 ns). R12 ran ``make signoff`` at
12 threads in a checkout equal to commit 9283599, which counts an SRAM clock
leaf's distance to its tap round the macros, with synthesis to placement
taken from R11's build (their inputs are unchanged) and every later stage
run again (SIGNOFF PASS, and every project check passes). R13 ran ``make
signoff`` from a fresh clone of commit 9283599 with an empty ``build/`` at
12 threads, the release run of version 1.2: the same final database as R12,
SIGNOFF PASS and every project check passing.

2. Records
==========

The record of each run that decided something is in its own file:

* ``p1_p2_placement.rst``: first placement, synthesis mapping, lane count.
* ``r1_r6_first_pass.rst``: scan stitching, global-route overflow, antennas, the first sign-off runs and the timing ECO (R1 to R6).
* ``r7_r10_closure.rst``: capacitance, the RTL change, setup margin, clock skew and antennas on the fixed outline, to the release run (R7 to R10).
* ``r11_clock_balance.rst``: the clock balance on the routed database, its trials on R10's routed database, and run R11.
* ``r12_macro_taps.rst``: the late SRAM clock leaf at the fast corner, the taps counted round the macros, and run R12.
* ``r14_r16_area_recovery.rst``: area recovery and the outline of version 1.3, runs R14 to R19.
* ``r20_r22_clock_balance.rst``: trials on the routed clock balance, the delay cells and the grid after version 1.3, runs R20 to R22.
* ``r24_r26_clock_trim.rst``: the last clock round of sizes only, the delay cells taken out in the ECO, pads that repeat a wire, runs R24 to R26 and the re-release of version 1.3.
* ``r27_clock_routing.rst``: the clock wires kept through the ECO routing, the last clock round after the ECO, trials T9 to T15, runs R27 and R28.
* ``r29_r30_release.rst``: the write-channel assertion, power and drop at the slow corner, runs R29 and R30 and the re-release of version 1.3.

The sign-off verdict lines of R6 and R10 are in ``r6_signoff.txt`` and
``r10_signoff.txt``, those of R10's ``signoff run --release`` in
``r10_release.txt``, and short excerpts of R10's reports in
``r10_excerpts.txt`` (sign-off's worst paths, loads, slews and drop, written by
``scripts/report_excerpts.py``),
``r10_electrical.txt`` (``make electrical-report``) and
``r10_clock_report.txt`` (``make clock-report``). Those of R11 are in
``r11_signoff.txt``, ``r11_excerpts.txt``, ``r11_electrical.txt`` and
``r11_clock_report.txt``, and those of R12 in ``r12_signoff.txt``,
``r12_excerpts.txt``, ``r12_electrical.txt`` and ``r12_clock_report.txt``,
and R12's ``signoff run --release`` in ``r12_release.txt``; R13's verdict
lines are in ``r13_signoff.txt``.
``signoff.csv`` holds the figures that R12 recorded.

Runs R14 to R19 use the outline of version 1.3 (Specification 8.1) and are
described in ``r14_r16_area_recovery.rst``. Their area is the cell area on
the final database, or at the stage named where the run stopped earlier.
R14 and R15 ran ``make final`` at 6 threads in checkouts, R16 and R17 ``make
signoff`` from fresh clones at 8 threads, and R18 and R19 ``make signoff``
from fresh clones at 7 threads side by side. R18, at commit 4a3b744, is the
release run of version 1.3: SIGNOFF PASS with 29 checks, every project check
passing, and ``signoff run --release`` on its database SIGNOFF PASS with 30.

Runs R20 to R22 tried to take the ``clk`` skew margin, the routed balance's
rising target and the delay cells further, and are described in
``r20_r22_clock_balance.rst``. Each ran ``make signoff`` from a fresh clone at
7 threads: R20 (commit 41ffc6a) and R21 (commit d9a9bbc, on a local branch
off 41ffc6a) side by side, both stopped once their clock balance had been
read, and R22 (commit 39caa33), whose sign-off run passed (29 checks) and
whose own clock report failed (``clk`` skew 0.156 ns at slow). Their area is the cell area on the final
database (R20) or after the routed balance (R21). None of their changes is
kept (commit ec61136), and R18 stays the release of version 1.3.

Run R23 ran ``make signoff`` from a fresh clone of commit ec61136, whose flow
differs from the release commit 4a3b744 only in a comment, with an empty
``build/`` at 7 threads, beside R22. Every database from synthesis to
``6_final.odb`` is byte for byte R18's, as are the final netlist and DEF;
the SPEF differs in its date line only, and the GDS in its records' dates
only. Its sign-off run ended "SIGNOFF PASS westbury_zdr: 29 passed" with R18's
figures, and ``make signoff`` "all steps passed".

Runs R24 to R26 add a last round of sizes only to the routed clock balance
and the ECO's recovery of delay cells, and are described in
``r24_r26_clock_trim.rst``. R24 (commit 47e0761) and R24b (commit 7ccd676)
ran ``make signoff`` in clones outside the project folder, so the locked
limits were not compared, in build folders that held R18's databases up to
the third clock round and a trial's last round, at 7 and 4 threads. R24's
sign-off failed ``electrical`` (a fanout of 9 and two ports without a cell
of their own after delay cells were taken out), which commit 7ccd676 mends;
R24b passed (28 checks). R25 ran ``make signoff`` from a fresh clone of
commit 7ccd676 with an empty ``build/`` at 7 threads: SIGNOFF PASS with 29
checks, every project check passing, and ``signoff run --release`` on its
database SIGNOFF PASS with 30. It is the release run of version 1.3 in
place of R18. R26 ran ``make signoff`` from a fresh clone of commit ee1dff3,
which keeps the pads that repeat a wire in the balance's rounds, with an
empty ``build/`` at 7 threads beside R25: SIGNOFF PASS with 29 checks, but
its ``clk`` skew at slow (0.121 ns) left less margin than R25's (0.119 ns),
and commit e031984 takes that rule out again.

Runs R27 and R28 keep the clock wires through the routing of the routed
stages and move the last clock round after the timing ECO, and are
described in ``r27_clock_routing.rst`` with the trials T9 to T15 that led
to them. R27 ran ``make signoff`` from a fresh clone of commit 9049d61 with
an empty ``build/`` at 7 threads: SIGNOFF PASS with 29 checks, every project
check passing, and ``signoff run --release`` on its database SIGNOFF PASS
with 30. It is the release run
of version 1.3 in place of R25. R28 ran ``make signoff`` from a fresh clone
of commit dfc03f9 beside it and was stopped in its first timing ECO round
for time. Its databases up to the third clock round are R27's byte for
byte, and its last round before the ECO foretold 0.107 and 0.116 ns.

Runs R29 and R30 rebuild version 1.3 after the write-channel assertion was
moved and power and drop were set to the slow corner, and are described in
``r29_r30_release.rst``. R29 ran ``make signoff`` from a fresh clone of
commit cfa63b7 and R30 from a fresh clone of commit d94baf8, which adds the
testbench run ``master_reset``, each with an empty ``build/`` at 7 threads,
side by side. Both ended SIGNOFF PASS with 29 checks and every project check
passing, with databases equal byte for byte and R27's figures apart from
power and drop. R30 is the release run of version 1.3 in place of R27, and
``signoff run --release`` on its database ended SIGNOFF PASS with 30.
