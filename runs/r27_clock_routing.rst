.. ----------------------------------------------------------------------------
.. r27_clock_routing.rst  Clock wires kept through the ECO routing, the last clock round after the ECO, run R27
.. ----------------------------------------------------------------------------

==========================================================================
Westbury-ZDR clock wires through the routed ECO, trials T9 to T15, run R27
==========================================================================

Release run R25 (commit 7ccd676) left two weaknesses open: the routed
balance's target still rose in its second round (RW-2), because the rule that
keeps pads repeating a long wire (run R26) had ended with less skew margin;
and the timing ECO moved the slow ``clk`` spread after the last clock round
by up to 0.011 ns (0.109 to 0.119 ns in R25, 0.110 to 0.121 ns in R26),
which RW-1's 0.031 ns of margin rested on. This record covers the trials
that found the ECO's cause, the flow of commit 9049d61 and its release run
R27.

Each trial ran stage scripts by hand in a scratch folder at 7 threads (the
trims of T14 at 2), on copies of the databases named, with
``flow/lib/extract.tcl`` and ``scripts/clock_report.tcl`` at the slow and
the fast corner, the capacitance scaled as sign-off scales it. Per-sink
arrivals were compared by a scratch script (the timer's arrival at every
clock pin, slow latest and fast earliest, without derates); it is not in
the project.

1. The ECO's legalizing (T9)
============================

T9 ran the two timing ECO rounds and the final stage on R25's
``5_2_clock4.odb`` with every cell that keeps its master ``LOCKED`` through
the ECO's ``detailed_placement``.

* First try: the placement check failed (DPL-0033, 20 overlaps). The ECO
  had sized up 21 bank and port registers that are ``FIRM``
  (``sg13g2_sdfrbpq_1`` to ``_2``); grown in place, they overlapped locked
  delay cells and a tie beside them. Trial T8 of the record before had
  failed the same way.
* Second try, the flow's version: the cells under a grown fixed register
  stay free. 314 cells moved in the first round (new, resized or under a
  grown register), the largest move 49.86 um (a port buffer); 801 nets were
  routed again.
* ``clk`` spread on the final database: 0.117 ns slow and 0.104 ns fast,
  against R25's 0.119 and 0.101 ns from the same start. Holding the cells
  took little of the movement.

2. The router (T10, T11)
========================

T10 ran the last clock round again on T9's ECO database (as in the flow
since 9049d61, but before the change of section 3). It foretold 0.117 and
0.099 ns with 8 changes; routed, 22 nets were to be routed again, and the
database read 0.124 and 0.106 ns. Between the two extractions the total
capacitance of 702 nets had changed, 212 of them clock nets.

T11 read T10's database, changed nothing and routed it (``global_route
-start_incremental`` and ``-end_incremental``, ``route_changed_nets`` of
``flow/lib/eco_route.tcl``): no net was to be routed again, yet the first
detailed-routing iteration reported 322 violations, all of them spacing on
Metal1 and Metal2 between a clock net and ``VDD`` or a neighbour. The
database holds 86 non-default rules (``CTS_NDR_0`` to ``_85``) on 221 clock
nets, put there by the tree builder; read back, the routed wires break those
rules' spacing next to the rails, and the router rips up and reroutes the
nets around each violation. After that null route the arrivals had moved
by up to +0.009 ns at slow (90 sinks by more than 0.002 ns), 0.124 ns of
spread read 0.123 ns. With the rules taken off the nets first, the same null
route found no violation.

``flow/lib/eco_route.tcl`` therefore takes the rules off in the first
routing after the tree (the first clock round): the wires keep their width,
and a net that an edit routes again gets the default rule.

3. From R25's routed database (T12, T13)
========================================

T12 and T13 ran the whole routed part of the flow, the three clock rounds,
the last round, the two ECO rounds and the final stage, from R25's
``5_route.odb`` with T9's hold and the rules taken off; T13 also kept the
pads that repeat a wire (the rule of R26).

+-------+----------------------+-----------------+-----------------+-----------------+
| Trial | Round targets (ns,   | ``clk`` spread  | ``clk`` spread  | ``clk`` spread  |
|       | slow)                | after round 3   | after the last  | on the final    |
|       |                      | (ns)            | round, read     | database (ns)   |
+=======+======================+=================+=================+=================+
| T12   | 2.242, 2.282, 2.288  | 0.144 / 0.121   | 0.113 / 0.097   | 0.114 / 0.097   |
+-------+----------------------+-----------------+-----------------+-----------------+
| T13   | 2.242, 2.260, 2.259  | 0.138 / 0.120   | 0.124 / 0.103   | 0.139 / 0.106   |
+-------+----------------------+-----------------+-----------------+-----------------+

* In both, the last round's routed result read as foretold (T12: 0.113 /
  0.095 foretold; T13: 0.122 / 0.097), where R25's had drifted before.
* The ECO still moved T13's spread by 0.015 ns. Over 2,700 of its clock pins
  moved by more than 0.002 ns. The latest, the ``u_rotate.stage_east_clk``
  leaf under ``clkbuf_leaf_27``, came 0.014 ns later: its input wire
  ``clknet_3_5_0_u_rotate.stage_east_clk``, whose pins and cells had not
  changed, was routed anew, and its slew rose from 0.231 to 0.246 ns. The
  ECO's first round routed 822 nets again, and its first routing
  iteration met 3,302 violations among them and their neighbours,
  whose repair reroutes clock nets in their way. In T12 the same movement
  happened to leave the ends where they were.
* T13's last round stopped at 0.122 ns slow because every change left that
  lowered the slow spread lifted the fast one over its 0.10 ns goal.

So the last clock round moved after the first two ECO rounds (stage
``5_5_trim``), where it sees their routed wires, with a third ECO round
(``5_6_eco``) that mends the hold and setup it moves; that round changes
cells only where the timing asks for it, and routes only their nets.

4. The last round's goal (T14)
==============================

T14 ran the last round on T13's third-round database, foretold only (the
round's figures before legalizing and routing), with the settings changed
one at a time:

+---------+--------------------------------------------+-------------------+
| Variant | Setting                                    | Foretold ``clk``  |
|         |                                            | spread, slow /    |
|         |                                            | fast (ns)         |
+=========+============================================+===================+
| a       | goal 0.10 ns at both corners (as before)   | 0.122 / 0.097     |
+---------+--------------------------------------------+-------------------+
| b       | goal 0.10 ns slow, 0.11 ns fast            | 0.119 / 0.108     |
+---------+--------------------------------------------+-------------------+
| c       | goal 0.10 ns slow, 0.12 ns fast            | 0.107 / 0.116     |
+---------+--------------------------------------------+-------------------+
| d       | band 0.03 ns in place of 0.015 ns          | stopped at 0.134  |
|         |                                            | / 0.120 after 50  |
|         |                                            | minutes           |
+---------+--------------------------------------------+-------------------+
| e       | score by the wider of the two corners      | 0.118 / 0.118     |
+---------+--------------------------------------------+-------------------+

Specification 11.1 limits the spread to 0.15 ns at both corners, and 0.03
ns of margin is sought at each; c leaves the most at the worse corner, and
is the flow's setting (``clock_trim_goal`` in ``flow/westbury_zdr/eco.tcl``).
d was stopped by hand.

5. Trial T15
============

T15 ran the flow of commit 9049d61 from T13's third-round database: the two
ECO rounds, the last clock round, the third ECO round and the final stage.

* ECO round 1: 65 drivers sized up on their extracted wires, 90 cells
  downsized (314 um2, 65 put back by the guard), 50 of 1,075 data-path
  delay cells taken out (816 um2), 85 hold cells put in; 333 cells moved in
  legalizing, 844 nets routed again. Round 2: 9 drivers sized up, no hold
  cell, 56 nets routed again.
* ``clk`` spread after the two ECO rounds: 0.139 ns slow and 0.123 ns fast.
* Last clock round: 8 changes, foretold 0.123 and 0.117 ns; routed and
  extracted, 0.108 and 0.120 ns. The slow figure came out 0.015 ns better
  than foretold; the cause was not traced.
* ECO round 3: 1 driver sized up, 9 hold cells, 11 cells moved, 26 nets
  routed again. Final database: 0.108 ns slow and 0.120 ns fast, so the
  third round moved neither.

Commit 9049d61 was at first started as a release run and stopped in its
first clock round, when T15's last round foretold 0.123 ns; it was started
again once T15 had read 0.108 ns. In the meantime commit 1ff4208 (T12's
flow) was started and stopped at the tree stage, and commit dfc03f9 (the
last round both before and after the first two ECO rounds) was started,
stopped at the tree stage by mistake with it, and started again as run R28
beside R27.

6. Release run R27
==================

R27 ran ``make signoff`` from a fresh clone of commit 9049d61 with an empty
``build/`` at 7 threads, and then ``signoff run signoff/westbury_zdr.toml
--release`` on its database. It is the release run of version 1.3 in place
of R25. R28 (commit dfc03f9, the last round both before and after the
first two ECO rounds) ran beside it from a fresh clone and was stopped in
its first ECO round, since it could not end in time to be judged; its last
round before the ECO had foretold 0.107 and 0.116 ns, as T14's variant c.

* Its databases up to ``5_2_clock3.odb`` are T13's byte for byte (the
  second round's compared; R28's third round is R27's), and the round
  targets T13's: 2.242, 2.260 and
  2.259 ns.
* ``clk`` spread (``scripts/clock_report.tcl``): 0.138 / 0.120 ns slow /
  fast after round 3, 0.139 / 0.123 ns after the first two ECO rounds, 0.123
  / 0.117 ns foretold by the last round (8 changes) and 0.108 / 0.120 ns on
  the final database (``runs/r27_clock_report.txt``). ``aclk`` 0.068 /
  0.052 ns; insertion 2.243 / 0.977 ns; ``aclk`` less ``clk`` +0.024 /
  -0.015 ns. Sign-off's own figure ``clock_skew_ns`` reads 0.126 ns (R25:
  0.119 ns); how sign-off forms it was not read.
* Timing ECO, first round (on the third clock round's database): 65
  drivers sized up on their extracted wires, 90 cells downsized (314 um2,
  65 put back by the guard), 50 of 1,075 data-path delay cells taken out
  (816 um2), 85 hold cells put in, 333 cells moved in legalizing (21
  registers grown), 844 nets routed again. Second round: 9 drivers sized
  up, no hold cell, 56 nets. Third round, after the last clock round: 1
  driver sized up, 9 hold cells, 11 cells moved, 26 nets. The clock rounds
  took the non-default rules off 221 nets.
* Sign-off (``runs/r27_signoff.txt``): SIGNOFF PASS, 29 checks passed.
  Setup +0.217 ns at slow in ``func`` (R25 +0.087), +1.385 typical, +2.021
  fast; hold ``func`` +0.088, +0.098 and +0.065 ns, ``shift`` +0.234,
  +0.153 and +0.067 ns at slow, typical and fast; 613,752 um2 of cells (R25
  612,295); 64.11 mW (R25 63.96); drop 0.37% on ``VDD`` (worst node
  ``delaybuf_10_clk`` at 1389.36, 691.23 um, on the rail under bank 5) and
  0.14% on ``VSS``; electrical 0 pins over at every corner, worst load
  254.1 of 300 fF.
* Delay cells (``runs/r27_area.txt``): 1,170, of them 946 on SRAM address
  and data inputs, 9 in the clock tree and 215 others (R25: 1,143, 938, 11
  and 194). Clock-tree buffers 42,219 um2 (R25 41,194 um2).
* Every project check passed ("make signoff: all steps passed"): scan
  shift, four-state reset, slice (2,088 registers, 0.000 um), utilization
  (55.87%, aspect 1.4999), area, clock report, floorplan, electrical
  report, the stricter antenna deck (one antenna over 200, 200.28 on Metal4
  into ``g_bank[0].u_bank.request_data_q[14]/D``, as in R25; none over
  220), the views and the chip-level read-back (largest differences
  +0.045, +0.017 and +0.008 ns), each with its self-test.
* ``signoff run --release``: SIGNOFF PASS, 30 checks passed
  (``runs/r27_release.txt``), run with its own output folder while the
  project's checks ran.
* Time: 95 minutes to GDS at 7 threads (the three clock rounds 33 of them,
  the first two ECO rounds 21, the last clock round 8, the third ECO round
  4), beside R28 until it was stopped; 16 minutes for the sign-off run and
  22 for the own checks, beside the release run.

Between the last round's foretelling and the routed database, the slow
spread fell from 0.123 to 0.108 ns. The nets of the cells that the round
resized are routed again, and their new wires differ from the extracted
ones that the round judged the change on: the latest sink before the round,
``u_rotate.stage_word_west_q[21]`` at 2.327 ns, came out at 2.298 ns where
the round foretold a latest arrival of 2.310 ns, below ``clk_eco_pad_7``, which the round took from
``sg13g2_buf_16`` to ``sg13g2_buf_4`` (T15's databases, compared sink by
sink). R27's slow margin rests on that gain: as foretold, the spread would
have been 0.123 ns, over the 0.12 ns that leaves 0.03 ns.

7. Not run or left open
=======================

* RW-2: the second round's target still rose by 0.018 ns (2.242 to
  2.260 ns), set by the sink group under ``clk_balance_leaf_4``, which came
  out 0.018 ns later than the first round's window; why was not traced. The
  third round's target did not rise.
* The last clock round's routed result differs from its foretelling by up
  to 0.015 ns, because the nets of resized cells are routed anew; R27's
  slow spread is 0.015 ns better than foretold, and the fast spread (0.120
  ns) is exactly 0.03 ns under the limit.
* R28 (the last round before and after the first ECO rounds) was stopped
  in its first ECO round; it was not judged.
* The ECO's first round still reroutes clock nets in the way of the nets it
  changes (T13); the flow now takes that movement out after it, and does
  not prevent it.
* The rail under banks 1 and 5 is as in R18 and R25: the grid was not
  changed. Counted on R25's floorplan database, the ``VDD`` rail at
  y = 691.74 um runs across the whole core on Metal1, and the ``VDD``
  TopMetal1 straps cross it at x = 75.76 to 604.96 um, but no via stack joins
  them there; the ``VSS`` rail at y = 899.64 um under bank 0 has its stacks
  at every ``VSS`` strap. Why the generator leaves them out was not found.
* The delay cells that R18's census counted between +0.05 and +0.095 ns
  of spare hold stay; the guard was not changed.
* The trials ran single stage scripts in scratch folders, not the flow's
  ``make``; their figures are the stage logs' and the clock report
  script's. T14's variants were foretold only, not routed.
* ``signoff/pending`` is empty; the project has no ``tb/pending``.
