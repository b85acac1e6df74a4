.. ----------------------------------------------------------------------------
.. r20_r22_clock_balance.rst  Clock balance, hold cells and grid, runs R20 to R22
.. ----------------------------------------------------------------------------

===============================================================
Westbury-ZDR clock balance and delay cells, runs R20 to R22
===============================================================

Version 1.3's release run R18 (commit 4a3b744) left four items open: ``clk``
skew at the slow corner had 0.014 ns to spare where 0.03 ns was sought
(RW-1), the routed balance target still rose in its second round (RW-2),
the rail under banks 1 and 5 still had no via stacks across the bank columns
(RW-4), and about 197 delay cells were estimated to be unneeded. Runs R20 to
R22 and the trials below were made for them. Each ran ``make signoff`` from
a fresh clone at 7 threads, R20 and R21 side by side. R20 and R21 were
stopped once their clock balance had been read (R20 in sign-off, R21 in the
timing ECO). None of the changes tried is kept: commit ec61136 returns the
flow to that of the release commit, and R18 stays the release of version
1.3.

1. Arrivals on R18's databases
==============================

Each sink's slow-corner arrival was dumped on R18's databases from detailed
routing on (after routing, each balance round, the first ECO round and the
final stage), with each database's own extraction scaled as sign-off scales
it (the loop of ``scripts/clock_report.tcl``).

* The balance's third round left ``clk`` at 2.178 to 2.314 ns; the timing
  ECO and the last routing moved it to 2.174 to 2.311 ns. The skew is the
  balance's, not the ECO's.
* Three sink groups had 0.024 to 0.043 ns of spread inside the group, all
  others 0.005 ns or less. All three were leaves that the tree stage gave to
  sinks that the builder had hung on upper nets of the rotation stage: one
  leaf for all of them, at their mean place. ``clk_balance_leaf_95`` drove
  four sinks from x = 1,135 to 1,562 um; ``clk_balance_leaf_103`` drove
  three, one of them 180 um above the others, and held ``clk``'s earliest
  arrival (2.178 ns). No trim of a group as a whole can take such a spread
  back. Without that group the third round's spread was 0.111 ns.
* The first round took out four pads whose input slew was 0.13 to 0.14 ns
  and output slew 0.03 to 0.04 ns: each repeated a long wire. Their loads
  then took that slew, became up to 0.05 ns slower, and bank 4's request
  branch came out at 2.304 ns where 2.219 ns was foretold. It was the latest
  group of the second round and set that round's target 0.031 ns higher.

2. Changes and runs
===================

Commit 41ffc6a (run R20) made three changes:

* Tree stage: sinks hung on a net that also feeds the tree get a leaf per
  cluster within the leaf diameter (60 um from the cluster's first sink),
  in place of one leaf for all of them.
* Tree stage: hold repaired into the SRAM inputs only, with register data
  pins set false for hold during that repair, leaving register-to-register
  hold to the routed ECO on the extracted clock.
* Clock ECO: a pad whose input slew exceeds its output slew by more than
  0.05 ns is not taken out.

Run R21 (commit d9a9bbc, on the local branch ``cand-nohold`` off 41ffc6a)
kept the tree stage's hold repair on every path, as in version 1.3, with
the other two changes.

+--------------------------------------+-------------+-------------+-------------+
| Routed balance                       | R18         | R20         | R21         |
+======================================+=============+=============+=============+
| Targets of rounds 1 to 3 (ns)        | 2.242,      | 2.250,      | 2.238,      |
|                                      | 2.273,      | 2.291,      | 2.315,      |
|                                      | 2.276       | 2.306       | 2.332       |
+--------------------------------------+-------------+-------------+-------------+
| Pads put in by round 3               | 0           | 27          | 5           |
+--------------------------------------+-------------+-------------+-------------+
| ``clk`` after round 3, foretold      | 2.174 to    | 2.226 to    | 2.253 to    |
| (ns)                                 | 2.312       | 2.341       | 2.366       |
+--------------------------------------+-------------+-------------+-------------+
| ``clk`` after round 3, extracted     | 2.178 to    | 2.190 to    | 2.255 to    |
| (ns)                                 | 2.314       | 2.349       | 2.399       |
+--------------------------------------+-------------+-------------+-------------+
| ``clk`` skew after the first ECO     | 0.136 /     | 0.159 /     | not run     |
| round, slow / fast (ns)              | 0.132 (a)   | 0.141       |             |
+--------------------------------------+-------------+-------------+-------------+

(a) R18's figures are those of its final database.

The clusters took away the spread inside groups (after its third round no
group of R20 spreads by more than 0.007 ns, against 0.043 ns in R18), but the skew did not fall: R20 failed the
0.15 ns limit at the slow corner, and R21 read 0.144 ns after its third
round. In both, the target still rose each round. On R20's routed database a
pad put in front of ``clkbuf_leaf_7_u_rotate.stage_west_clk`` was foretold
at +0.127 ns and came out at +0.181 ns: the wire to it, routed again, took
0.029 ns more, and the pad, fed by a 0.162 ns edge where the leaf had had 0.108 ns, took
0.061 ns more than its model, of which the leaf behind it gave back
0.039 ns on its sharper edge. The ban on taking out repeating pads did
not hold either: R20's first round took out three pads whose input slew
read 0.125 ns (output 0.03 to 0.04 ns) before the round. The rule is judged
when the edit is tried, after the round's earlier edits; which edit lowered
their input slew by then was not traced. Errors of this size, in rounds
that each set their own target from the latest group, left the third round
with nothing after it to correct them.

Delay cells: R20's tree stage put in 971 hold cells, 144 fewer than R21's
1,125, but its ECO then found 233 endpoints short of hold where R18's found
103, and put in 225 cells. R20's final database has 1,223 delay cells
against R18's 1,232. Moving the register paths' repair to the ECO thus did
not remove the cells that R18's census counted as unneeded; the routed skew
and the ECO's whole cells (0.2 to 0.55 ns at the slow corner, for shortfalls
of a few picoseconds) stand behind them as much as the stage of the repair.
The change was reverted.

3. A round of sizes only
========================

A change of size keeps each net's pins, so the timer judges it on the
extracted wires. On R21's third-round database (extracted, 0.144 ns of
``clk`` skew at slow) one more round that changes sizes only, on the third
round's target, foretold 0.111 ns with 25 edits. Routed, extracted and read
by ``scripts/clock_report.tcl`` it gave 0.109 ns at slow (2.257 to
2.366 ns) and 0.116 ns at fast, unchanged there. This trial ran in a scratch
folder on a copy of R21's database.

Commit 39caa33 (run R22) therefore:

* adds a fourth round of the routed balance that changes sizes only and
  keeps the third round's target;
* lets the balance take out its own pads as well as the tree stage's;
* foretells a pad's removal as the delay from its input to its load's input
  less half the rise in slew that the load inherits (0.50 to 0.53 ns of
  delay per ns of slew on three cells of R18 and R20), in place of the ban;
* keeps the leaf clusters, and repairs hold after the tree stage on every
  path again.

4. Run R22
==========

R22 (commit 39caa33) was the same as R21 up to global route (its
``5_1_grt.odb`` is byte for byte R21's) and differed from there in the
routed balance only.

+--------------------------------------+----------------+----------------+----------------+----------------+
| Round                                | 1              | 2              | 3              | 4 (sizes only) |
+======================================+================+================+================+================+
| ``clk`` at its start, extracted (ns) | 2.057 to 2.400 | 2.169 to 2.338 | 2.236 to 2.353 | 2.242 to 2.375 |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Target (ns)                          | 2.238          | 2.303          | 2.332          | 2.332 (kept)   |
+--------------------------------------+----------------+----------------+----------------+----------------+
| Pads put in / taken out              | 44 / 13        | 28 / 1         | 15 / 0         | 0 / 0          |
+--------------------------------------+----------------+----------------+----------------+----------------+
| ``clk`` foretold after the round     | 2.165 to 2.273 | 2.229 to 2.338 | 2.252 to 2.366 | 2.234 to 2.375 |
| (ns)                                 |                |                |                |                |
+--------------------------------------+----------------+----------------+----------------+----------------+

After the fourth round, routed and extracted, ``clk`` skew read 0.146 ns at
slow (2.231 to 2.376 ns) and 0.116 ns at fast, against R18's 0.136 and
0.132 ns. The fourth round foretold 0.140 ns with 45 size changes: on the
kept target, with the fast corner weighed in, it made groups later by
slower sizes and could not bring the latest group (2.375 ns) earlier. Its
ends came out as foretold, within 0.003 ns, but the round did not narrow
the spread it started from, where on R21's database it had.

The first round's target rose again, by 0.065 ns. Its latest group after
routing was ``clkbuf_leaf_46_u_rotate.stage_west_clk``, which no edit had
touched. That leaf hangs with five others on ``clknet_3_0_0`` of the west
rotation stage, one ``sg13g2_buf_16`` driving leaves up to about 300 um
apart. The first round sized three of those leaves up to ``sg13g2_buf_16``
and put an ``sg13g2_buf_16`` pad in front of a fourth. The net's slew at the
leaves rose from 0.165 to 0.275 ns, the arrival at leaf 46's input by 0.071
ns (0.017 ns of it from above the net), and its sinks by 0.110 ns. The
balance allows the edits of a round to move the arrival of a net that feeds
other parts by 0.010 ns, measured at one load of that net. Whether the timer
foretold more than that for these edits, or the net's new route added it,
was not traced.

R22's timing ECO put in 87 hold cells (R18: 101), after 1,125 at the tree
stage. R22 was left to run to the end, since nothing else needed the
machine. Its sign-off run ended SIGNOFF PASS with 29 checks (setup +0.126 ns
at slow, hold +0.065 ns, drop 0.41% on ``VDD``, 614,396 um2 of cells with
1,244 delay cells), but ``make clock-report`` failed on the final database:
``clk`` skew 0.156 ns at the slow corner, over the 0.15 ns limit, so ``make
signoff`` ended "failed: clock-report"; every other project check and
self-test passed (``runs/r22_signoff.txt``). Sign-off's own clock skew figure was 0.156 ns too
(R18: 0.139 ns).

5. What the runs show
=====================

* The leaf clusters remove the spread inside sink groups (at most 0.007
  ns in R20 and 0.009 ns in R22, against 0.043 ns in R18), but the skew at the end depends on
  how the last rounds' edits come out once routed, and three runs with them
  ended at 0.144 to 0.159 ns (R22 0.156 ns on its final database), no better
  than R18's 0.136 ns.
* Each round's edits come out off their prediction by a few hundredths of a
  nanosecond, mostly where a pad or a larger cell changes the load of a long
  shared clock net and the net is routed again. The rounds that set their
  own target follow those errors upward (RW-2), and the last round's errors
  stay. Neither the removal rules nor a fourth round of sizes only closed
  that gap in a whole run.
* Moving the register paths' hold repair from the tree stage to the ECO does
  not reduce the delay cells.


6. The rail under banks 1 and 5
===============================

The grid of R18's floorplan database was built again with one thing changed
at a time (``pdngen`` on the same database, ring and straps as in
``flow/lib/grid.tcl``), and the stacks on the ``VDD`` rail at y = 691.74 um
counted:

+------------------------------------------------+----------------------------+
| Grid built                                     | Stacks on the rail         |
+================================================+============================+
| as in the flow (halos 9 um)                    | lane region only (7)       |
+------------------------------------------------+----------------------------+
| halos 5 um, or 0 um                            | lane region only           |
+------------------------------------------------+----------------------------+
| placement blockages removed                    | lane region only           |
+------------------------------------------------+----------------------------+
| SRAM grid without ``-grid_over_boundary``,     | lane region only           |
| or with ``-halo 0``                            |                            |
+------------------------------------------------+----------------------------+
| SRAM straps at 14 um in place of 4 um          | lane region only           |
+------------------------------------------------+----------------------------+
| SRAM grid without its straps, or without one   | lane region only           |
| of its two connections                         |                            |
+------------------------------------------------+----------------------------+
| no SRAM grid                                   | every strap (20)           |
+------------------------------------------------+----------------------------+
| banks 1 and 5 taken out                        | every strap (20)           |
+------------------------------------------------+----------------------------+

So the SRAM grids of banks 1 and 5 take the stacks off that rail, and not
their halos: the halo change of version 1.3 rested on a wrong reading and
has no effect there. Counted on R18's floorplan database, it is the only
rail of the west column without stacks, where the top rails of the rows
under banks 0, 2 and 3 (y = 899.64, 396.90 and 189.00 um) have theirs; in
the east column the ``VSS`` rail at y = 189.00 um under bank 7 has none
either. Why the generator drops them was not found, and the grid was not
changed.
