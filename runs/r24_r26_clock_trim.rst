.. ----------------------------------------------------------------------------
.. r24_r26_clock_trim.rst  Last clock round of sizes only, pads that repeat a wire, delay-cell recovery, runs R24 to R26
.. ----------------------------------------------------------------------------

==========================================================================
Westbury-ZDR last clock round and delay-cell recovery, runs R24 to R26
==========================================================================

Version 1.3's first release run R18 (commit 4a3b744) left ``clk`` skew at
the slow corner 0.014 ns under its 0.15 ns limit where 0.03 ns was sought
(RW-1), the routed balance's target rising from round to round (RW-2), and
about 197 delay cells that its census counted as unneeded. This record
covers the trials made on R18's databases, the development runs R24 and
R24b, and the runs R25 and R26 from fresh clones.

1. Trials on R18's databases
============================

Each trial ran one stage script by hand in a scratch folder on a copy of
R18's database and its extraction, and was then extracted
(``flow/lib/extract.tcl``) and read by ``scripts/clock_report.tcl`` at the
slow and the fast corner, with the capacitance scaled as sign-off scales it.
The trim script is ``flow/lib/clock_trim.tcl`` as it stood at each trial.

+-------+-----------------------------------------------+----------------+----------------+----------------+
| Trial | What ran                                      | ``clk`` spread | Foretold after | Read after     |
|       |                                               | before, slow / | the round      | routing and    |
|       |                                               | fast (ns)      | (ns)           | extraction (ns)|
+=======+===============================================+================+================+================+
| T2    | Last round of sizes only on the third round's | 0.136 / 0.132  | 0.124 / 0.107  | 0.127 / 0.103  |
|       | database; score the plain sum of the spreads, |                | (17 changes)   |                |
|       | sink slew at most 0.12 ns                     |                |                |                |
+-------+-----------------------------------------------+----------------+----------------+----------------+
| T3    | As T2, each spread counted no lower than      | 0.136 / 0.132  | 0.118 / 0.100  | 0.122 / 0.101  |
|       | 0.10 ns, sink slew at most 0.15 ns            |                | (13 changes)   |                |
+-------+-----------------------------------------------+----------------+----------------+----------------+
| T4    | As T3, and no change may widen a ``clk``      | 0.136 / 0.132  | 0.109 / 0.100  | 0.109 / 0.102  |
|       | spread over 0.10 ns (the flow's version)      |                | (16 changes)   |                |
+-------+-----------------------------------------------+----------------+----------------+----------------+
| T5    | Rounds 2 and 3 of ``clock_eco.tcl`` on the    | 0.155 / 0.133  | 0.154 / 0.133  | not routed     |
|       | first round's database, keeping the first     |                | after round 3  |                |
|       | round's target (2.242 ns)                     |                |                |                |
+-------+-----------------------------------------------+----------------+----------------+----------------+
| T6    | The last round (as T4) on the first round's   | 0.155 / 0.133  | 0.130 / 0.099  | not routed     |
|       | database, in place of rounds 2 and 3          |                | (15 changes)   |                |
+-------+-----------------------------------------------+----------------+----------------+----------------+

* T2 spent its changes on the fast corner: it took the
  ``u_rotate.stage_west_clk`` leaves that arrive late at fast but not at
  slow (``clkbuf_leaf_45``'s sinks at 1.063 ns fast and 2.311 ns slow, a
  ratio of 0.46, against 0.43 for register leaves that arrive as late at
  slow; why the ratio differs was not traced) down from ``sg13g2_buf_16`` to
  ``sg13g2_buf_8``, which made the same groups the latest at slow. Floored
  at 0.10 ns, a corner under the floor no longer buys changes from the
  other.
* In T3 the tie-break, which counts the sinks near either end, took the slow
  spread from 0.112 to 0.118 ns: when an end moves out, the sinks behind it
  leave the band and the tie-break falls. T4 refuses any change that widens
  a ``clk`` spread over 0.10 ns.
* The slow ends of R18's third round were, early, two leaves that drive
  sinks far apart (``clk_balance_leaf_103``, 2.178 to 2.209 ns, and
  ``clk_balance_leaf_95``, 2.206 to 2.249 ns, the spread inside the group
  found in run R18's record), and, late, about ten groups of the west and
  east rotation stages within 0.01 ns of 2.314 ns. No single change moves
  all of the late groups, so the tie-break is what lets the round work
  toward that end.
* The round's foretold spread and the routed one agree within 0.004 ns in
  T2 to T4, since a change of size keeps every net's pins, and the timer
  reads the extracted wires around the changed cell.
* T5 is the test of RW-2's cause: with the target kept, 69 sink groups were
  left up to 0.05 ns early after round 3, because a pad adds about 0.11 ns
  at slow and the window is 0.07 ns wide, and the rounds put in 2 pads where
  R18's put in 21. The target's rise is how the rounds fit whole pads.
* T6: the last round alone does not replace rounds 2 and 3.

T7 ran the three rounds of ``clock_eco.tcl`` on R18's routed database
(``5_route.odb``) with the rule of commit ee1dff3: a placed pad whose input
slew exceeds its output slew by more than 0.05 ns at the start of a round
is not taken out. Then the last round as in T4.

+---------------------------------+----------------+----------------+----------------+----------------+
| T7, ``clk`` slow / fast (ns)    | Round 1        | Round 2        | Round 3        | Last round     |
+=================================+================+================+================+================+
| Pads kept as repeaters          | 19             | 21             | 20             |                |
+---------------------------------+----------------+----------------+----------------+----------------+
| Target (R18's)                  | 2.242 (2.242)  | 2.255 (2.273)  | 2.255 (2.276)  | none           |
+---------------------------------+----------------+----------------+----------------+----------------+
| Spread at the start, extracted  | 0.350 / 0.151  | 0.154 / 0.136  | 0.113 / 0.124  | 0.122 / 0.122  |
| (R18's)                         | (0.350 / 0.151)| (0.155 / 0.133)| (0.145 / 0.133)| (0.136 / 0.132)|
+---------------------------------+----------------+----------------+----------------+----------------+
| Spread after, foretold          |                |                |                | 0.113 / 0.099  |
|                                 |                |                |                | (10 changes)   |
+---------------------------------+----------------+----------------+----------------+----------------+
| Spread after routing, read by   |                |                |                | 0.110 / 0.101  |
| ``make clock-report``'s script  |                |                |                |                |
+---------------------------------+----------------+----------------+----------------+----------------+

The first round kept R18's four repeating pads (``clk_balance_pad_45``,
``_49``, ``_51`` and ``_54``) and took out the next pad up each of those
chains instead; bank 4's request branch was foretold at 2.240 ns. The
target still rose once, by 0.013 ns: in round 2, after the late parts had
been brought earlier, ``clknet_leaf_45_u_rotate.stage_west_clk`` was still
at 2.290 ns, 0.013 ns past the first round's window, and set the target;
round 3 kept it. Round 3 itself widened the slow spread once routed (0.113 to 0.122 ns),
and the last round took it back.

2. Delay cells
==============

The first timing ECO round now takes out each data-path delay cell whose
worst hold path through it, at each of the slow, typical and fast corners,
keeps the 0.065 ns hold margin and 0.03 ns more once the cell's own delay
on that path is taken off (Specification, section 11.3). Run on R18's
third-round database alone (a harness that loaded it and ran the
procedure), it took out 47 of 1,115 cells, 767 um2; with the rules added
after R24 (below), 44 of 1,069.

3. Run R24
==========

R24 ran ``make signoff`` at 7 threads in a clone of commit 47e0761, in a
build folder that held R18's databases up to the third clock round and
T4's ``5_2_clock4.odb``, with the stage stamps written for that commit, so
that it ran the timing ECO and everything after it. The refactored
``clock_eco.tcl`` of that commit was checked beforehand: it rebuilt R18's
first round from R18's ``5_route.odb`` byte for byte at 7 threads, and a
later rebuild of rounds 1 to 3 in the same way gave R18's three databases
byte for byte.

* The first ECO round took out 69 of 1,118 delay cells (1,127 um2) and then
  put in 82 hold cells (R18: 101); the second put in none.
* ``make clock-report`` on the final database: ``clk`` skew 0.113 ns at
  slow and 0.101 ns at fast (R18: 0.136 and 0.132 ns), ``aclk`` 0.092 and
  0.037 ns, insertion 2.254 and 0.981 ns, ``aclk`` less ``clk`` +0.029 and
  -0.011 ns.
* Sign-off: SIGNOFF FAIL, 27 passed, failed ``electrical``; ``lock`` was not
  applicable, because the clone was made outside the project's folder tree.
  ``u_peak_fit.result_offset_q[4]/Q`` drove 9 pins (limit 8) at every
  corner in both modes, and the input ports ``s_axil_awvalid`` and
  ``s_axil_rready`` met logic with no cell between, where their only cell
  had been a delay cell. Every other check passed: setup +0.090 ns at slow,
  hold +0.065 ns, 612,275 um2 of cells with 1,142 delay cells, 63.97 mW.
* Commit 7ccd676 keeps a delay cell next to a port and one whose loads would
  take its driver over the fanout limit of 8.

R24b ran the same way at 4 threads in a clone of commit 7ccd676, from the
same ``5_2_clock4.odb`` (its rounds 1 to 3 were rebuilt by ``make`` and
came out byte for byte R18's). The first ECO round took out 67 of 1,075
delay cells (1,094 um2) and put in 82 hold cells. Sign-off: SIGNOFF PASS, 28
checks passed (``lock`` not applicable, as in R24), ``electrical`` 19 of
19. ``make clock-report``: ``clk`` skew 0.119 ns at slow and 0.101 ns at
fast.

Between the last clock round and the final database the slow ``clk``
spread grew by 0.004 ns in R24 and by 0.010 ns in R24b (0.109 ns after the
round, read the same way). In R24b the earliest sinks after the ECO were
the ``u_servo`` integrator branches, 0.01 to 0.015 ns earlier than before
it, though no cell of their tree had moved or changed; the ECO's legalizing
moved 57 cells on clock nets (19 tree buffers and pads and 38 flops, among
them bank output and stream input registers next to new port buffers), and
its routing of 976 nets changed the wires around the trees. Trial T8 held
every placed cell on a clock net in place (``LOCKED``) through the ECO's
legalizing, on R24b's ``5_2_clock4.odb``: the first round's placement check
then failed (four overlaps, DPL-0033), and the trial was not taken further.

4. Release run R25
==================

R25 ran ``make signoff`` from a fresh clone of commit 7ccd676 with an empty
``build/`` at 7 threads, beside R26, and then ``signoff run
signoff/westbury_zdr.toml --release`` on its database. It is the release
run of version 1.3 in place of R18.

* Its databases up to ``5_2_clock3.odb`` are R18's byte for byte (global
  route, detailed route and the three balance rounds compared), and its
  ``5_2_clock4.odb`` is T4's byte for byte: the last round made the same 16
  changes.
* ``clk`` spread (``scripts/clock_report.tcl``): 0.136 / 0.132 ns slow /
  fast after round 3, 0.109 / 0.102 ns after the last round, 0.119 /
  0.101 ns on the final database. ``aclk`` 0.083 / 0.037 ns; insertion
  2.253 / 0.981 ns; ``aclk`` less ``clk`` +0.029 / -0.011 ns.
* Timing ECO, first round: 65 drivers sized up on their extracted wires, 72
  cells downsized (225 um2, 68 put back by the guard), 67 of 1,075
  data-path delay cells taken out (1,094 um2), 82 hold cells put in; second
  round: 4 drivers sized up, no hold cell.
* Sign-off (``runs/r25_signoff.txt``): SIGNOFF PASS, 29 checks passed.
  Setup +0.087 ns at slow in ``func`` (R18 +0.101), hold ``func`` +0.074,
  +0.081 and +0.065 ns, ``shift`` +0.262, +0.131 and +0.066 ns at slow,
  typical and fast; 612,295 um2 of cells (R18 613,668); 63.96 mW (R18
  64.00); drop 0.37% on ``VDD`` and 0.14% on ``VSS``.
* Delay cells (``runs/r25_area.txt``): 1,143, of them 938 on SRAM address
  and data inputs, 11 in the clock tree and 194 others (R18: 1,232, 980, 11
  and 241).
* Every project check passed ("make signoff: all steps passed"). The
  stricter antenna deck found one antenna over 200 (200.46 on Metal4, the
  net into ``g_bank[0].u_bank.request_data_q[14]/D``) and none over 220;
  R18 had no antenna result.
* ``signoff run --release``: SIGNOFF PASS, 30 checks passed
  (``runs/r25_release.txt``).
* Time: 81 minutes to GDS (11 of them the last clock round), 26 for the
  sign-off run and 14 for the own checks, beside R26.

5. Run R26
==========

R26 ran ``make signoff`` from a fresh clone of commit ee1dff3, which adds the
rule of T7 to commit 7ccd676, with an empty ``build/`` at 7 threads, beside
R25. Its three balance rounds came out as T7's (targets 2.242, 2.255 and
2.255 ns, with 19, 21 and 20 pads kept), and its last round made T7's 10
changes.

* ``clk`` skew on the final database (``scripts/clock_report.tcl``):
  0.121 ns at slow and 0.102 ns at fast; ``aclk`` 0.101 and 0.036 ns;
  ``aclk`` less ``clk`` -0.029 and -0.036 ns (R25: +0.029 and -0.011 ns).
  T7's last round had read 0.110 and 0.101 ns, so the timing ECO moved the
  slow spread by 0.011 ns here too.
* Timing ECO: 48 of 1,075 delay cells taken out (784 um2), 76 hold cells
  put in by the first round and 3 by the second.
* Sign-off: SIGNOFF PASS, 29 checks passed; setup +0.096 ns at slow, hold
  ``func`` +0.084, +0.093 and +0.057 ns at slow, typical and fast;
  612,995 um2 of cells; 63.98 mW; drop 0.37% on ``VDD``.
* Every project check passed ("make signoff: all steps passed"), among
  them the clock report (limit 0.15 ns). ``signoff run --release`` was not
  run on it.

R26 fixes the rise of RW-2 at the cause found, but ends 0.029 ns under the
skew limit at slow where R25 ends 0.031 ns under it, and with less hold at
fast (+0.057 against +0.065 ns). R25 is therefore the release run, and
commit e031984 takes the rule out of the flow again.

6. Not run or left open
=======================

* RW-2: the routed balance's target still rises in R25's second round
  (2.242, 2.273, 2.276 ns). The rule that removed most of that rise in R26
  is not in the flow, because R26's final skew came out 0.002 ns worse
  than R25's.
* The timing ECO moves the slow ``clk`` spread after the last clock round
  by up to 0.010 ns (R24b, R25). Its cause was not traced to single wires;
  holding the cells on clock nets in place (T8) failed the placement check
  and was not taken further. R25's 0.031 ns of margin rests on that
  movement.
* The delay cells that R18's census counted between +0.05 and +0.095 ns
  of spare hold stay (about 130); the recovery keeps the 0.03 ns guard over
  the 0.065 ns ECO margin, and no smaller guard was tried.
* The rail under banks 1 and 5 is as in R18 (``runs/r20_r22_clock_balance.rst``,
  section 6): the grid was not changed.
* The trials T2 to T8 ran single stage scripts in scratch folders, not the
  flow's ``make``; their figures are the stage logs' and the clock report
  script's.
* ``signoff/pending`` is empty; the project has no ``tb/pending``.
