.. ----------------------------------------------------------------------------
.. r12_macro_taps.rst  SRAM clock leaves counted round the macros, run R12
.. ----------------------------------------------------------------------------

============================================================
Westbury-ZDR SRAM clock leaves round the macros, run R12
============================================================

Run R11 (``r11_clock_balance.rst``) left one figure of the closure open: the
project's clock report read ``clk`` skew 0.151 ns at the fast corner against
0.15 ns (Specification 11.1). This record gives the cause found on R11's
final database, the change to the tree step, and run R12, which made it.

1. Diagnosis on R11's final database
=====================================

The latest ``clk`` pin at the fast corner was bank 5's SRAM clock pin
(1.143 ns, against 0.992 ns for the earliest register); at the slow corner
the same pin was in the middle of the spread (2.311 ns of 2.246 to 2.381).
The path to it was timed pin by pin on R11's ``6_final.odb`` with
``6_final.spef``, one corner a session, propagated clocks without derates
(a scratch script, not part of the flow):

+--------------------------------------------+-------------+-------------+
| Stage                                      | Slow (ns)   | Fast (ns)   |
+============================================+=============+=============+
| ``delaybuf_21_clk/X`` (``sg13g2_buf_16``,  | 1.929       | 0.922       |
| at 1551, 397 um)                           |             |             |
+--------------------------------------------+-------------+-------------+
| wire to ``clk_balance_pad_67/A`` (at 1540, | +0.088      | +0.081      |
| 854 um; input slew 0.198 / 0.164 ns)       |             |             |
+--------------------------------------------+-------------+-------------+
| ``clk_balance_pad_67`` (``sg13g2_buf_2``)  | +0.188      | +0.094      |
+--------------------------------------------+-------------+-------------+
| ``clk_balance_leaf_5`` (``sg13g2_buf_8``)  | +0.105      | +0.046      |
| to the SRAM's ``A_CLK``                    |             |             |
+--------------------------------------------+-------------+-------------+

The wire's delay is nearly the same at both corners, while the cells' halves
from slow to fast, so this leaf arrives relatively later at the fast corner.
The wire is long because of where its tap is: the tree step hung bank 5's
leaf buffer on ``delaynet_21_clk``, whose driver stands 457 um away in the
channel of banks 6 and 7, with bank 6 between them. The routed net
(``6_final.def``) leaves that channel eastward to x = 1,851 um, runs north on
Metal2 past bank 6 and bank 5 to y = 846 um and comes back west, about
1,000 um of Metal2 and Metal3. The tree step chose the tap by the Manhattan
distance from the net's driver to the pin, which does not see the macro.
Banks 3 and 4 had taps across a macro too, with shorter ways round.

2. Change
=========

Commit 9283599 (``flow/lib/clock_tree.tcl``, Specification 11.1): the
distance by which a tap is chosen, for an SRAM leaf and wherever the
balance moves a gate or a leaf to another net, adds the way round a macro
(outline with its halo) that lies across every L-shaped route between the
net's driver and the pin: twice the shorter distance from the route's span
to the macro's nearer edge. Nothing else changed. On the next run bank 5's
leaf hung on ``clknet_4_15_0_clk_regs`` and bank 3's on
``clknet_leaf_187_clk_regs``; the other six kept their taps.

3. Run R12
==========

Run R12 ran ``make signoff`` at 12 threads in a checkout whose files equal
commit 9283599, with the build folder copied from R11's: the stages are
redone when their inputs' content changes, so synthesis, floorplan and
placement were taken from R11 (their inputs are unchanged) and every stage
from the clock trees on was run again. It is not a run from a fresh clone;
the release run from one was started after it (section 4).

On the routed database, before the balance, the change shows at once:

+---------------------------------------------+-------------------+-------------------+
| ``clk`` spread on the routed database,      | R11               | R12               |
| before the first balance round (ns)         |                   |                   |
+=============================================+===================+===================+
| slow                                        | 0.446             | 0.282             |
+---------------------------------------------+-------------------+-------------------+
| fast                                        | 0.214             | 0.141             |
+---------------------------------------------+-------------------+-------------------+

The three rounds of the balance (their logs, as in R11's record; "after"
includes the pads by their model):

+-------+-----------------------+-----------------------+-------------+--------+-------------+
| Round | ``clk`` before, slow  | ``clk`` after, slow   | Target,     | Edits  | Pads in,    |
|       | (fast)                | (fast), by the stage  | slow (ns)   |        | out         |
+=======+=======================+=======================+=============+========+=============+
| 1     | 0.282 (0.141)         | 0.096 (0.101)         | 2.335       | 211    | 44, 3       |
+-------+-----------------------+-----------------------+-------------+--------+-------------+
| 2     | 0.183 (0.106)         | 0.107 (0.096)         | 2.381       | 281    | 14, 11      |
+-------+-----------------------+-----------------------+-------------+--------+-------------+
| 3     | 0.145 (0.098)         | 0.109 (0.108)         | 2.409       | 220    | 10, 0       |
+-------+-----------------------+-----------------------+-------------+--------+-------------+

The target still rose each round, set by one group that the round could not
bring earlier (rounds 1 and 2 bank 7's request gate branch, round 3 a
balance leaf); the insertion delay rose with it, within its limit.

The project's clock report on R12's final database (``make clock-report``,
``runs/r12_clock_report.txt``):

+----------------------------------+-------------+-------------+-------------+-------------+
| Figure                           | R11 slow    | R12 slow    | R11 fast    | R12 fast    |
+==================================+=============+=============+=============+=============+
| ``clk`` skew (limit 0.15 ns)     | 0.134       | 0.142       | 0.151       | **0.103**   |
|                                  |             |             | (miss)      |             |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` skew (limit 0.15 ns)    | 0.058       | 0.066       | 0.025       | 0.038       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``clk`` insertion delay          | 2.318       | 2.349       | 1.050       | 1.060       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` insertion delay         | 2.336       | 2.376       | 1.028       | 1.047       |
+----------------------------------+-------------+-------------+-------------+-------------+
| ``aclk`` less ``clk`` (limit     | +0.018      | +0.027      | -0.022      | -0.013      |
| 0.05 ns)                         |             |             |             |             |
+----------------------------------+-------------+-------------+-------------+-------------+
| SRAM clock pins, spread          | 0.051       | 0.065       | 0.127       | 0.079       |
+----------------------------------+-------------+-------------+-------------+-------------+
| bank 5's ``A_CLK``               | 2.311       | 2.340       | 1.143       | 1.052       |
+----------------------------------+-------------+-------------+-------------+-------------+

Every limit of Specification 11.1 is met at both corners. The slow corner's
``clk`` skew has 0.008 ns left, less than R11's 0.016 ns.

Sign-off of R12 (``runs/r12_signoff.txt``, ``runs/r12_excerpts.txt``):
SIGNOFF PASS, 29 checks passed. Setup in ``func`` +0.417 ns slow (R11
+0.226), +1.601 typical, +2.109 fast; hold +0.107, +0.104, +0.080 ns (slow,
typical, fast) in ``func`` (R11 +0.098, +0.094, +0.083) and +0.216, +0.141,
+0.080 ns in ``shift``. Electrical: 0 pins over their limit at every corner
(``make electrical-report``, ``runs/r12_electrical.txt``); worst load 252.5
of 300 fF; worst slew bank 0 ``A_MEN`` 0.479 of 0.595 ns (R11: bank 5,
0.375); worst SRAM data output 8.8, 8.3 and 7.9 fF. IR drop 0.43% ``VDD``
(5.16 mV; R11 0.20%), 0.17% ``VSS``; power 66.6 mW; cell area 681,695 um2;
DRC and LVS clean (density not run). Strict antenna deck: two antennas over
200 (202.8 on ``scan_in[0]``, 200.2 on a bank request address), none over
220, none on an SRAM input. The project's checks: scan shift on all eight
chains, reset four-state simulation, slice report (2,088 registers,
0.000 um), utilization (56.18%, aspect 1.5001), clock report, floorplan and
chains, strict antenna, views, chip-level read-back (largest differences
+0.039, +0.013 and +0.007 ns slow, typical and fast, tolerance 0.100 ns)
and every self-test pass.
``signoff run --release`` on R12's database, after the run, with R12's
``signoff.csv``: SIGNOFF PASS, 30 checks passed (``runs/r12_release.txt``).

Left as they are, and not investigated further in this run: bank 4's leaf
still hangs on a tap across bank 4 itself (a shorter way round than bank 5's
was), the routed balance's target still rises each round, and the ``VDD``
drop rose from 0.20% to 0.43% without its cause being looked for.

4. Release run
==============

R12 is not a run from a fresh clone. Run R13, ``make signoff`` from a fresh
clone of commit 9283599 with an empty ``build/`` at 12 threads, was started
once R12's flow had ended. Its final DEF, netlist and SPEF equal R12's (the
SPEF but for its date line; the GDS differs in its time stamps), its three
balance rounds logged the same figures, and it ended SIGNOFF PASS with 29
checks passed and the same figures in its ``--record``
(``runs/r13_signoff.txt``). Every project check passed in R13 as in R12.
