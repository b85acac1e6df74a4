.. ----------------------------------------------------------------------------
.. r14_r16_area_recovery.rst  Area recovery and the smaller outline, runs R14 to R19
.. ----------------------------------------------------------------------------

===========================================================
Westbury-ZDR area recovery and version 1.3, runs R14 to R19
===========================================================

Version 1.2 (commit 9283599, runs R12 and R13) was signed off with 681,695 um2
of standard cells beside 566,799 um2 of SRAM in a die of 2,356,165 um2. Its
setup closed at +0.417 ns at the slow corner, so much of that area bought
slack that no path needed. Version 1.3 takes the area back at its causes and
moves the block to the smaller outline that the same 56% in a 1.5:1
rectangle then gives (Specification, section 8.1). No function is cut, and
the RTL, the testbench and the model are unchanged.

1. Baseline
===========

``scripts/area_report.tcl`` (``make area-report``) reads a database alone and
sorts its cells into classes. Buffers and delay cells are classed by the
first driver behind them that is neither. Numbered logic cells take the unit
of the nearest named register, gate or SRAM that they feed, so the logic per
unit is an estimate by connectivity. The table below is its report on R12's
final database (``runs/r12_area.txt``).

+--------------------------------------+--------+------------+--------+
| Class                                | Cells  | Area (um2) | Share  |
+======================================+========+============+========+
| Scan flops                           | 4,264  | 270,903    | 39.7%  |
+--------------------------------------+--------+------------+--------+
| Combinational logic                  | 28,206 | 269,518    | 39.5%  |
+--------------------------------------+--------+------------+--------+
| Buffers: clock tree                  | 1,544  | 43,916     | 6.4%   |
+--------------------------------------+--------+------------+--------+
| Buffers: bank buses                  | 761    | 5,608      | 0.8%   |
+--------------------------------------+--------+------------+--------+
| Buffers: live-bin broadcast          | 179    | 1,406      | 0.2%   |
+--------------------------------------+--------+------------+--------+
| Buffers: ports (781 on ``scan_en``)  | 891    | 6,559      | 1.0%   |
+--------------------------------------+--------+------------+--------+
| Buffers: other                       | 2,076  | 18,643     | 2.7%   |
+--------------------------------------+--------+------------+--------+
| Tie cells (4,656 high, 880 low)      | 5,536  | 40,178     | 5.9%   |
+--------------------------------------+--------+------------+--------+
| Delay cells: SRAM address and data   | 1,034  | 16,885     | 2.5%   |
+--------------------------------------+--------+------------+--------+
| Delay cells: clock-tree pads         | 11     | 160        | 0.0%   |
+--------------------------------------+--------+------------+--------+
| Delay cells: other                   | 229    | 3,740      | 0.5%   |
+--------------------------------------+--------+------------+--------+
| Clock gates and antenna diodes       | 390    | 4,180      | 0.6%   |
+--------------------------------------+--------+------------+--------+
| Total                                | 45,121 | 681,695    | 100%   |
+--------------------------------------+--------+------------+--------+

2. Causes and changes
=====================

Each change was judged at placement and global route with the slow-corner
timing and the congestion estimate, except the repair margins (section 2.3)
and the downsizing (section 2.5), which can only be judged on extracted
wires.

2.1 Tie cells
-------------

Every flop's ``RESET_B`` and every tied SRAM input had a tie cell of its own.
After global placement ``flow/lib/tie_share.tcl`` now gives each group of at
most 8 nearby pins of one polarity a single tie (Specification, section 11.5).
The first version took an SRAM pin's place as the macro's centre, so one tie
drove pins up to 438 um apart along a bank's pin row (R14 at global route);
it now takes each pin's own place.

2.2 Synthesis
-------------

ABC maps for area under the 5.0 ns delay target (``&nf``) and then sizes,
where it mapped for delay before (Specification, section 11.6). Four scripts
were taken to placement on version 1.2's outline. The table below gives the
placed cell area and slow-corner slack with ideal clocks; the last column
is the worst slack after the repair of the tree stage.

+-----------------------------------+----------------+-----------------+----------------+
| Script                            | Placed (um2)   | Placed WNS (ns) | After the tree |
+===================================+================+=================+================+
| ``map -B 0.9``, sizing (v1.2)     | 607,029        | -0.133          | +0.071         |
+-----------------------------------+----------------+-----------------+----------------+
| ``map``, downsizing only          | 594,626        | -0.367          | not run        |
+-----------------------------------+----------------+-----------------+----------------+
| ``&nf`` alone                     | 582,853        | -0.413          | not run        |
+-----------------------------------+----------------+-----------------+----------------+
| ``&nf``, sizing (v1.3)            | 584,192        | -0.325          | +0.095         |
+-----------------------------------+----------------+-----------------+----------------+

The placed worst paths of every script are the core reset's fanout into the
``m_focus_valid`` port, which placement repairs for load and slew only, and
the tree stage's repair closes them. The table below gives the logic area
and the worst placed slow-corner slack of paths ending in each unit, before
and after, on version 1.2's outline (logic by connectivity, so approximate).

+---------------------+----------------+----------------+----------------+----------------+
| Unit                | Logic before   | Logic after    | Slack before   | Slack after    |
|                     | (um2)          | (um2)          | (ns)           | (ns)           |
+=====================+================+================+================+================+
| Lanes (8)           | 136,699        | 128,175        | +0.359         | +0.504         |
+---------------------+----------------+----------------+----------------+----------------+
| Servo               | 50,932         | 46,764         | -0.133 (reset) | +0.029 (reset) |
+---------------------+----------------+----------------+----------------+----------------+
| Peak fit            | 41,160         | 37,449         | +0.035         | -0.204         |
+---------------------+----------------+----------------+----------------+----------------+
| Rotation            | 29,916         | 24,190         | +2.051         | +0.593         |
+---------------------+----------------+----------------+----------------+----------------+
| Stream unit         | 4,937          | 4,670          | -0.107 (reset) | +0.396         |
+---------------------+----------------+----------------+----------------+----------------+
| Register file       | 2,379          | 2,192          | +0.115         | +0.604         |
+---------------------+----------------+----------------+----------------+----------------+
| Banks (8)           | 889            | 859            | +0.989         | +0.205 (reset) |
+---------------------+----------------+----------------+----------------+----------------+
| Ports               | 123            | 161            | +0.079         | -0.325 (reset) |
+---------------------+----------------+----------------+----------------+----------------+
| Total               | 267,198        | 244,634        | -0.133         | -0.325         |
+---------------------+----------------+----------------+----------------+----------------+

The one logic path that the area mapping made worse is the peak fit's
divider step. The per-lane live-bin registers are kept, and all 2,088 slice
sites were placed.

2.3 Repair margins at global route
----------------------------------

Run R14 (new outline, shared ties, version 1.2's synthesis) repaired at
global route without the 1.24 capacitance factor and without the 15% cap and
slew margins, was routed, and was extracted. ``flow/lib/electrical_report.tcl``
on its ``5_route.odb`` found these pins over their limits:

+------------+----------------------------------------------+--------------+
| Corner     | Capacitance                                  | Slew         |
+============+==============================================+==============+
| slow       | 5 over (340.0, 323.2, 306.4, 305.7 and       | 0 over       |
|            | 305.5 fF against 300 fF)                     |              |
+------------+----------------------------------------------+--------------+
| typical    | 1 over (307.7 fF)                            | 0 over       |
+------------+----------------------------------------------+--------------+
| fast       | 0 over                                       | 0 over       |
+------------+----------------------------------------------+--------------+

Global route added 3,500 um2 in R14, where R12 added 8,900 um2 with the
factor and margins. The routed ECO of R18, repaired in the same way, sized up 69 drivers on
their extracted wires (68 for load, one for slew, all at the slow corner)
for 134 um2, and sign-off ``electrical`` then found no pin over its limit at
any corner. Neither the factor nor the margins is
kept (Specification, section 11.2). R14 was stopped in the clock balance once
these figures were in, since R15 ran the same repair with the new synthesis.

2.4 Hold delay cells
--------------------

On R12's final database each delay cell was timed through, one corner and
mode a session, with sign-off's parasitics, and candidates were taken out
and the design timed again. The SRAM address and data paths need their two
cells each (895). Of the rest, 147 could go with hold still at +0.059 ns or
better: 44 third cells on bank 7's data inputs put in by the hold repair at
global route, before the routed balance moved the tree; 31 third cells on
banks 0, 2, 4 and 5 put in by the ECO, whose 0.08 ns margin met shortfalls of
a few picoseconds with whole cells that add 0.55 ns at the slow corner; and
72 on register, scan and SRAM control inputs, left over from the margins of
earlier stages. The ECO's margin is now 0.065 ns. The repair at global route
was kept, because most of its cells (77 of 102 in R12) were needed after
routing. The scan hops that need delay cells cross between clock-gate
branches (65 in R12), and a chain order that keeps each branch together would
save up to 1,060 um2. That was estimated and not run.

2.5 Downsizing on extracted wires
---------------------------------

The first ECO round downsizes data-path cells that keep the 0.20 ns setup
margin, with the load and slew guard of Specification, section 11.3. On R12's
database it took 364 cells smaller for 1,666 um2 and put 56 back by the guard.
Most data-path cells are the smallest of their kind already: taking every
larger one to the smallest would save 7,960 um2 at most.

2.6 Clock tree and grid
-----------------------

The tree is built without dummy loads (284 cells, 3,368 um2 in R15). The
three weaknesses of R12 and the cause of its ``VDD`` drop are given in
section 4.

3. Runs
=======

Every run below used the new outline (core 1,780.32 by 1,186.92 um). Cell
area excludes the SRAMs and fill. The table gives cell area after the tree
stage, after global route and on the final database, and the tree-stage
balance target of ``clk`` (slow corner, placement parasitics) and the
targets of the three routed balance rounds.

+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| Run | Commit   | Made by        | Tree    | GRT     | Final   | Tree target | Routed targets      |
|     |          |                | (um2)   | (um2)   | (um2)   | (ns)        | (ns)                |
+=====+==========+================+=========+=========+=========+=============+=====================+
| R14 | see text | make final,    | 637,177 | 640,717 | stopped | 2.432       | stopped             |
|     |          | 6 threads      |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| R15 | cc3bb23  | make final,    | 614,238 | 620,120 | stopped | 2.407       | 2.496, 2.501, 2.508 |
|     |          | 6 threads      |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| R16 | a0a5d01  | make signoff,  | 611,119 | 617,740 | failed  | 2.407       | 2.468, 2.494, 2.494 |
|     |          | fresh clone, 8 |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| R17 | 46a3472  | make signoff,  | 614,690 | stopped | stopped | 2.246       | stopped             |
|     |          | fresh clone, 8 |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| R18 | 4a3b744  | make signoff,  | 609,544 | 612,226 | 613,668 | 2.203       | 2.242, 2.273, 2.276 |
|     |          | fresh clone, 7 |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+
| R19 | fc13b46  | make signoff,  | 609,544 | 615,644 | stopped | 2.203       | 2.286, 2.377, 2.389 |
|     |          | fresh clone, 7 |         |         |         |             |                     |
+-----+----------+----------------+---------+---------+---------+-------------+---------------------+

R14 ran on a checkout that differed from commit a7661f4 in version 1.2's
synthesis script, grid and ECO hold margin. It was the routed trial of
section 2.3 and was stopped in the clock balance
once its electrical figures were in. R15 was the first run with the area
mapping. Its first ECO round sized up 34 drivers on their extracted wires,
downsized 108 cells (383 um2, 63 put back by the guard) and put in 167 hold
cells, and it was stopped there, since R16 carried the same flow with the
routed balance's fixes. R16 stopped in the second ECO round with RSZ-0074: a
rebuffering move of ``repair_timing`` built its tree from the global route of
a routed logic net that reached 1 of its 3 pins. The ECO now repairs setup
by sizing and pin swaps only. On R16's first-round database that met the
0.20 ns margin (+0.206 ns, two cells sized up and two pins swapped).

The tree of R15 and R16 arrived 0.18 ns later than R12's at the tree stage.
The branch under the single clock gate of the rotation network's first
stage (440 sinks at the channel mouths of both bank columns) spanned
1,307 um, against 1,261 um in R12. Its H-tree took one more level (7 to 8
buffers from gate to leaf, against 6 to 7), and the tree builder delayed the
rest of ``clk`` to match (65 delay buffers against 59). After R16's first
routed round ``clk`` read 2.469 ns of insertion delay against the 2.50 ns
limit. Dummy loads, the gate's place, the clock root and the ``clk`` register
tree were each ruled out on the databases. R17 gave that stage a gate for
each column, an RTL change (Specification, section 11.4), and its tree-stage
target fell to 2.246 ns. Its tree had 197 ``sg13g2_buf_16`` leaves, and R17
was stopped at detailed routing for the change to ``sg13g2_buf_8`` leaves.

The table below gives version 1.3 (R18) beside version 1.2 (R12), from
sign-off and ``make area-report``.

+----------------------------------+------------------+------------------+
| Figure                           | R12, v1.2        | R18, v1.3        |
+==================================+==================+==================+
| Standard-cell area (um2)         | 681,695          | 613,668          |
+----------------------------------+------------------+------------------+
| Tie cells (um2)                  | 40,178           | 6,002            |
+----------------------------------+------------------+------------------+
| Combinational logic (um2)        | 269,518          | 244,271          |
+----------------------------------+------------------+------------------+
| Buffers (um2)                    | 76,132           | 67,875           |
+----------------------------------+------------------+------------------+
| Delay cells (um2)                | 20,784           | 20,098           |
+----------------------------------+------------------+------------------+
| Die area (um2)                   | 2,356,165        | 2,243,538        |
+----------------------------------+------------------+------------------+
| Utilization                      | 56.18%           | 55.86%           |
+----------------------------------+------------------+------------------+
| Workload power, typical (mW)     | 66.6             | 64.0             |
+----------------------------------+------------------+------------------+
| Setup, slow ``func`` (ns)        | +0.417           | +0.101           |
+----------------------------------+------------------+------------------+
| Hold, slow / fast ``func`` (ns)  | +0.107 / +0.080  | +0.069 / +0.063  |
+----------------------------------+------------------+------------------+
| Hold, slow / fast ``shift`` (ns) | +0.216 / +0.080  | +0.242 / +0.066  |
+----------------------------------+------------------+------------------+
| ``VDD`` / ``VSS`` drop           | 0.43% / 0.17%    | 0.37% / 0.14%    |
+----------------------------------+------------------+------------------+

R18's sign-off run ended ``SIGNOFF PASS westbury_zdr: 29 passed``
(``runs/r18_signoff.txt``), and ``signoff run --release`` on its database
``SIGNOFF PASS westbury_zdr: 30 passed`` (``runs/r18_release.txt``).
Every project check of ``make signoff`` passed after it ("make signoff: all
steps passed"): scan shift, four-state reset, slice report (2,088 registers
at 0.000 um), utilization (55.86%, aspect 1.4999), area report, clock
report, floorplan, electrical report (0 pins over at every corner), the
stricter antenna deck (no result at all), views and the chip-level
read-back (largest difference +0.044 ns), each with its self-test.

R18 and R19 ran side by side from fresh clones, R19 with the hold repair at
global route kept as a fallback. That repair put in 208 delay cells at global
route in R19 and its ECO 44 more, where R18's ECO put in 101 alone. R19's
routed balance target rose by 0.103 ns over its rounds and its clock read
0.155 ns of ``clk`` skew at the fast corner after the third round, so R19 was
stopped in the ECO and R18 is the release run of version 1.3.


4. R12's weaknesses
===================

Bank 4's SRAM leaf now hangs on ``clknet_5_31_0_clk_regs``, whose driver
stands at (1,192, 885) um in the lane region beside the channel under bank 4,
and reaches the pin at (1,497, 911) um through two pads in that channel. No
SRAM leaf's tap lies across a macro.

The routed balance no longer moves a shared net by more than 0.010 ns in a
round. R18's targets were 2.242, 2.273 and 2.276 ns, so the second round
still rose by 0.031 ns. The clock report now scales the extracted
capacitance to the corner, as sign-off does. On R12's database that reads
``clk`` skew at the slow corner as 0.123 ns (sign-off 0.1228 ns) where the
unscaled SPEF gave 0.142 ns. On R18 the report gives 0.136 ns at slow and
0.132 ns at fast, so the 0.03 ns margin that was sought is not reached
(0.014 and 0.018 ns). Sign-off's own clock figure is 0.139 ns.

+--------------------------------------+-------------+-------------+-------------+
| Clock report, slow / fast            | R12         | R18         | Limit       |
+======================================+=============+=============+=============+
| ``clk`` skew (ns)                    | 0.123 /     | 0.136 /     | 0.15        |
|                                      | 0.103 (a)   | 0.132       |             |
+--------------------------------------+-------------+-------------+-------------+
| ``aclk`` skew (ns)                   | 0.067 /     | 0.085 /     | 0.15        |
|                                      | 0.038 (a)   | 0.042       |             |
+--------------------------------------+-------------+-------------+-------------+
| ``clk`` insertion delay (ns)         | 2.395 /     | 2.258 /     | 2.50 / 1.25 |
|                                      | 1.060 (a)   | 0.982       |             |
+--------------------------------------+-------------+-------------+-------------+
| ``aclk`` less ``clk`` (ns)           | +0.014 /    | +0.023 /    | 0.05        |
|                                      | -0.013 (a)  | -0.013      |             |
+--------------------------------------+-------------+-------------+-------------+

(a) R12's slow figures are read with the scaled capacitance, its fast
figures as recorded in run R12.

R12's rise in the ``VDD`` drop was traced on its drop map. Its worst node lay
on the Metal1 rail at y = 714.42 um, 0.46 um under the halo of banks 1 and 5.
That rail had no via stack to the TopMetal1 straps across either bank
column, because the grid generator dropped each stack whose pad (713.79 to
715.05 um) crossed the halo's edge (714.88 um), so about 600 um of rail on
each side was fed from its ends only. The grid was the same in R11. In R12
the routed clock balance put about 137 uW of clock cells in the middle of
the west span (``clk_balance_pad_435`` at x = 384 um and its neighbours), and
the drop rose from 0.20% to 0.43%. On R12's floorplan a grid built with the
halos at 9 um gave that rail 16 stacks. Version 1.3 builds its grid so, but
on R18 the corresponding rail under bank 5 (y = 691.74 um, the top rail of the
last row below banks 1 and 5) again has stacks in the lane region only. The
drop is 0.37% on ``VDD`` (4.41 mV, worst node at x = 1,382 um on that rail,
beside ``delaybuf_10_clk``) and 0.14% on ``VSS``, far under the 3% limit,
but the fix did not reach its cause on the new outline, which is left open.


5. Not run or left open
=======================

The following were not run, not met, or found by reasoning and left open:

* The clock skew margin of 0.03 ns that was sought at the slow corner is not
  reached (0.014 ns), and the routed balance target still rises in its
  second round (section 4).
* The grid change did not give the rail under banks 1 and 5 its via stacks
  across the bank columns on the new outline (section 4). Its cause there
  was not found.
* Delay cells: R18 has 1,232 (980 on SRAM address and data inputs, 11
  clock-tree pads, 241 others). Timed through one corner and mode a session
  with sign-off's parasitics, and each taken out by subtracting its delay, 197
  of them left every path through them at +0.05 ns or more at the slow and
  fast corners in both modes: 85 third cells on SRAM data inputs, 58 on
  scan data inputs, 52 on register data inputs and 2 on SRAM address inputs.
  160 of them were put in by the repair after the tree stage, on placement
  parasitics and before the routed balance, and 37 by the ECO. That estimate was
  not confirmed by taking the cells out (on R12 it overcounted, 226 against
  147), and no change was run for it. A chain order that keeps each clock
  gate's branch together was not tried.
* The hold repair after the tree stage keeps its 0.05 ns margin on placement
  parasitics. Only the repair at global route was taken out.
* The ECO repairs setup by sizing and pin swaps only. R18 closed setup at
  +0.101 ns at the slow corner against +0.417 ns in R12, which is the slack
  that the area mapping spent.
* R14 to R17 and R19 were stopped before sign-off, or failed (R16), and
  their figures above are the flow's own.
* ``signoff/pending`` is empty. The project has no ``tb/pending``, so no
  testbench item is open.

