.. ----------------------------------------------------------------------------
.. r11_clock_balance.rst  Clock balance on the routed database, trials and run R11
.. ----------------------------------------------------------------------------

==========================================================
Westbury-ZDR clock balance on the routed database, run R11
==========================================================

Run R10, the release run of version 1.0, closed every class of the closure
except clock skew: the project's clock report read ``clk`` skew 0.381 ns at
the slow corner and 0.236 ns at the fast corner, and ``aclk`` skew 0.226 ns
slow, against 0.15 ns (Specification 11.1). The tree step balances the
branches on placement parasitics, and once routed each branch moves by its
own amount, so the balance was moved to where the wires are known: a
scripted stage on the routed database, between detailed routing and the
timing ECO (``flow/lib/clock_eco.tcl``, Specification 11.1).

1. Trials on run R10's routed database
=======================================

The stage was developed on a copy of R10's ``5_route.odb`` (routed, before
the timing ECO), in a scratch build, at 6 to 8 threads. Each trial ran one
round of the stage from that database, routed the changed nets, and was
measured by the project's clock report on the routed database with its own
extraction (the report's slow and fast corners, nominal extraction). The
trials were not signed off; their figures decide only the method.

+-------+-------------------------------------------------+------------+------------+------------+
| Trial | Method                                          | ``clk``    | ``clk``    | ``aclk``   |
|       |                                                 | slow (ns)  | fast (ns)  | slow (ns)  |
+=======+=================================================+============+============+============+
| start | R10's routed database, before the timing ECO    | 0.397      | 0.245      | 0.223      |
+-------+-------------------------------------------------+------------+------------+------------+
| T1    | each sink group and gate branch trimmed by the  | 0.247      | 0.158      | 0.174      |
|       | buffers that serve it alone; pads tried in and  |            |            |            |
|       | out; every other cell held while legalizing     |            |            |            |
+-------+-------------------------------------------------+------------+------------+------------+
| T2    | T1, and groups in depth order through drivers   | 0.294      | 0.145      | 0.147      |
|       | that also feed other parts of the tree          |            |            |            |
+-------+-------------------------------------------------+------------+------------+------------+
| T3    | every node of each tree as one part, root first | 0.546      | 0.332      | 0.096      |
+-------+-------------------------------------------------+------------+------------+------------+
| T4    | T3 with neighbouring cells free while           | 0.228      | 0.187      | 0.110      |
|       | legalizing                                      |            |            |            |
+-------+-------------------------------------------------+------------+------------+------------+
| T5    | sizes tried in place; pads decided on a model   | 0.219      | 0.195      | 0.061      |
|       | and made at the end; nodes over 500 pins kept   |            |            |            |
+-------+-------------------------------------------------+------------+------------+------------+
| T6    | T5 with pads of every buffer size, each         | 0.189      | 0.193      | 0.067      |
|       | measured on like buffers of the tree            |            |            |            |
+-------+-------------------------------------------------+------------+------------+------------+
| T6/2  | a second round on T6's extraction               | 0.180      | 0.135      | 0.053      |
+-------+-------------------------------------------------+------------+------------+------------+

What the trials showed:

* T3's routed result was worse than the start although its own figures,
  taken before routing, read 0.095 ns. Dumping every clock pin's arrival
  before routing and after showed the cause: the ``clk`` pins arrived
  0.155 ns later on average than the stage had read. A trial that puts a
  buffer in or takes it out changes the pins of a net, and the timer then
  drops that net's extracted wire and does not get it back when the trial
  is undone (measured on three nets near the root: 0.06 to 0.08 ns of wire
  delay read as none). A change of size keeps the pins, and the timer's
  arrivals came back exactly when it was undone. From T5 on, sizes are
  tried in place and pads are decided on a model, with each pin's pending
  shift carried until the pads are made at the end of the round.
* With every other cell held (T1 to T3), legalizing moved new and resized
  cells by up to 180 um; with neighbours free (T4 on), by at most 58 um.
* Resizing buffers near the root read well on its own part but moved the
  rest of the tree; nodes above more than 500 pins stay as built.
* Every round's routing moves the parts that it touched by a few tens of
  picoseconds, so the stage runs more than once. In T6's second round one
  group that could not be brought earlier set the target 0.07 ns later than
  most groups, and most groups were padded up to it.

The flow runs three rounds; R11 is the first run of the stage from a clean
checkout.

2. Run R11
==========

Run R11 ran ``make signoff`` from a fresh clone of commit 1727d2a with an
empty ``build/`` at 12 threads. Its stages up to detailed routing have the
same inputs as R10's, and its ``5_route.odb`` gave the same clock arrivals.
The three rounds of the clock balance read as below in their logs
(``build/westbury_zdr/5_2_clock1.log`` to ``5_2_clock3.log``). The figures
are the stage's own, on the extraction of the round before with sign-off's
corner scaling of capacitance (1.12 slow, 0.88 fast); "before" is measured,
"after" includes the pads by their model and the new wires unextracted.

+-------+-----------------------+-----------------------+-------------+--------+-------------+
| Round | ``clk`` before, slow  | ``clk`` after, slow   | Target,     | Edits  | Pads in,    |
|       | (fast)                | (fast), by the stage  | slow (ns)   |        | out         |
+=======+=======================+=======================+=============+========+=============+
| 1     | 0.446 (0.214)         | 0.093 (0.096)         | 2.280       | 498    | 49, 18      |
+-------+-----------------------+-----------------------+-------------+--------+-------------+
| 2     | 0.232 (0.159)         | 0.117 (0.120)         | 2.348       | 263    | 17, 1       |
+-------+-----------------------+-----------------------+-------------+--------+-------------+
| 3     | 0.186 (0.106)         | 0.117 (0.106)         | 2.383       | 237    | 20, 0       |
+-------+-----------------------+-----------------------+-------------+--------+-------------+

Each round's routing moved the parts it touched, and each round's target
was set by one group that it could not bring earlier (round 1 a register
leaf, round 2 bank 5's SRAM clock leaf, round 3 a balance leaf), so the
target rose by 0.07 and 0.035 ns and most groups were padded up to it. The
insertion delay rose with it, within its limit.

The project's clock report on R11's final database (``make clock-report``,
nominal extraction, ``runs/r11_clock_report.txt``):

+----------------------------------+-------------+-------------+-------------+-------------+
| Figure                           | R10 slow    | R11 slow    | R10 fast    | R11 fast    |
+==================================+=============+=============+=============+=============+
| ``clk`` skew (limit 0.15 ns)     | 0.381       | **0.134**   | 0.236       | **0.151**   |
|                                  |             |             |             | (miss)      |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` skew (limit 0.15 ns)    | 0.226       | 0.058       | 0.097       | 0.025       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``clk`` insertion delay          | 2.166       | 2.318       | 0.995       | 1.050       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` insertion delay         | 2.149       | 2.336       | 0.959       | 1.028       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` less ``clk`` (limit     | -0.017      | +0.018      | -0.036      | -0.022      |
| 0.05 ns)                         |             |             |             |             |
+----------------------------------+-------------+-------------+-------------+-------------+
| SRAM clock pins, spread          | 0.332       | 0.051       | 0.228       | 0.127       |
+----------------------------------+-------------+-------------+-------------+-------------+

``clk`` at the fast corner misses by 0.001 ns: its earliest pin is a
register at 0.992 ns and its latest an SRAM clock pin at 1.143 ns. The SRAM
clock leaves are mostly wire, whose delay changes less between the corners
than the cells', so they arrive relatively later at the fast corner. The
stage weighs the fast corner in its cost but holds its window at the slow
corner only. The item stays listed in ``signoff/pending``. Not tried in a
run from a clean checkout: holding the window at both corners (a scratch
trial of the third round with that change read the same 0.106 ns at fast by
its own figures, so the change alone is not known to close it), and keeping
the target from rising between rounds.

Sign-off of R11 (``runs/r11_signoff.txt``, ``runs/r11_excerpts.txt``):
SIGNOFF PASS, 29 checks passed. Setup in ``func`` +0.226 ns slow (R10
+0.171), +1.603 typical, +2.106 fast; hold +0.098, +0.094, +0.083 ns (slow,
typical, fast) in ``func`` and +0.210, +0.146, +0.084 ns in ``shift``.
Electrical: 0 pins over their limit at every corner (``make
electrical-report``, ``runs/r11_electrical.txt``); worst load 258.3 of
300 fF; worst slew bank 5 ``A_MEN`` 0.375 of 0.595 ns (R10: bank 0 0.586);
worst SRAM data output 8.2, 7.7 and 7.4 fF. IR drop 0.20% ``VDD``, 0.18%
``VSS``; power 67.1 mW; cell area 684,882 um2; DRC and LVS clean (density
not run). Strict antenna deck: one antenna over 200 (202.8, Metal5), none
over 220, none on an SRAM input. The project's checks all pass except the
clock report: scan shift on all eight chains, reset four-state simulation,
slice report (2,088 registers, 0.000 um), utilization, floorplan and
chains, strict antenna, views, chip-level read-back (largest differences
+0.037, +0.014 and +0.007 ns slow, typical and fast, tolerance 0.100 ns)
and every self-test. ``signoff run --release`` was not run on R11.
