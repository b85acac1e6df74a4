.. ----------------------------------------------------------------------------
.. design_review.rst  Westbury-ZDR plan review findings and their fixes
.. ----------------------------------------------------------------------------

==========================
Westbury-ZDR Design Review
==========================

1. Plan review
==============

The plan was reviewed before design work against the requirements alone. The
review worked concrete cases through it step by step, recomputed its budgets
and kept only faults shown by a failing case. Its findings are listed below
with the fix now in the specification and the test or run that covers each.
The runs named ``+test=`` are runs of the testbench.

+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| No.    | Failing case                         | Severity  | Fix                            | Covered by               |
+========+======================================+===========+================================+==========================+
| DR-1   | Configuration was latched only at a  | high      | Each plane carries a context   | ``+test=context``        |
|        | plane's first beat, while the        |           | from its first beat, and the   |                          |
|        | previous plane was still in the      |           | rotation select travels with   |                          |
|        | pipeline. Back to back, with depths  |           | each read (Specification,      |                          |
|        | 0, 1, 2, 3 and bases 2, 5, 8, 9,     |           | section 3.2).                  |                          |
|        | plane N's last word was rotated with |           |                                |                          |
|        | plane N+1's base, and plane N's      |           |                                |                          |
|        | servo update landed on depth 1 and   |           |                                |                          |
|        | was sent tagged depth 1. A KP        |           |                                |                          |
|        | written during plane N was used for  |           |                                |                          |
|        | plane N.                             |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-2   | In shift the reset synchronizer      | high      | In test mode each domain reset | Scan shift simulation    |
|        | flops are on the chains. The first 0 |           | is taken straight from its     | through every chain of   |
|        | shifted into a second stage clears   |           | port (Specification, section   | the final netlist        |
|        | its whole domain, so no pattern      |           | 5.1).                          |                          |
|        | loads.                               |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-3   | A core reset cleared each depth's    | medium    | After a core reset a depth's   | ``+test=servo``,         |
|        | last code to 0. With BASE_CODE       |           | first code is clamped from its | ``+test=core_reset``     |
|        | 32,768 and SLEW 64 the first code    |           | BASE_CODE (Specification,      |                          |
|        | after release was 64, a step of      |           | section 2.6).                  |                          |
|        | 32,704 codes, and the code took 511  |           |                                |                          |
|        | planes to return.                    |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-4   | The score was taken to fit 32 bits.  | medium    | The score is 33-bit signed,    | ``+test=full_scale``     |
|        | With every live and reference bin at |           | and the fit works on 35-bit    |                          |
|        | (-2048, -2048) the score is 2^31,    |           | signed values (Specification,  |                          |
|        | which wraps and loses the peak. a +  |           | section 2.1).                  |                          |
|        | b reaches 8,587,837,440.             |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-5   | An asynchronous reset of one domain  | medium    | All registers are reset        | ``+test=reset_sweep``,   |
|        | changed registers that the other     |           | synchronously, so a reset acts | sign-off crossing check  |
|        | clock samples at any time.           |           | only on edges of its clock     |                          |
|        | ``aresetn`` falling 0.1 ns before    |           | (Specification, section 5.1).  |                          |
|        | the ``clk`` edge of a first beat     |           |                                |                          |
|        | could give the core a mix of old and |           |                                |                          |
|        | reset gains, or a half-started       |           |                                |                          |
|        | capture.                             |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-6   | Lane registers placed one bit a row  | medium    | The registers stand in tiers   | Placement run with every |
|        | at fixed x offsets did not fit. The  |           | along the column, at most      | scripted site legal,     |
|        | column pitch is about 84 um at LANES |           | three side by side, bit i on   | slice displacement       |
|        | 7, and five to seven 16.8 um scan    |           | row i (Specification, section  | report on the routed     |
|        | flops side by side need 84 to 118    |           | 8.4).                          | database                 |
|        | um, so scripted sites overlapped the |           |                                |                          |
|        | next lane.                           |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-7   | Eight chains, each within one clock  | medium    | Seven ``clk`` chains balanced  | CI floorplan and scan    |
|        | domain, cannot be balanced to 10%,   |           | to within 10%, and one         | check                    |
|        | because the ``aclk`` domain has      |           | ``aclk`` chain (Specification, |                          |
|        | about a tenth of the flops of        |           | section 6).                    |                          |
|        | ``clk``.                             |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-8   | Hold was budgeted at the fast corner | medium    | SRAM input hold is budgeted at | Sign-off timing, hold at |
|        | alone. At the slow corner the SRAM's |           | both corners, with one or two  | the slow and fast        |
|        | input hold is 0.85 ns on ``A_ADDR``  |           | delay cells a path reserved in | corners in both modes    |
|        | and about 1.0 ns on ``A_DIN``,       |           | the cell estimate and the pin  |                          |
|        | against about 0.3 ns of              |           | channels (Specification,       |                          |
|        | clock-to-output, so about 470 paths  |           | section 10.5).                 |                          |
|        | fail.                                |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| DR-9   | The quoted outline of 1,810 by 1,205 | low       | The outline is derived from    | CI floorplan check of    |
|        | um gives 54.7% utilization, not 56%, |           | the cell and SRAM areas at 56% | utilization and aspect   |
|        | from the plan's own figures.         |           | and 1.5:1, and fixed at RTL    | ratio                    |
|        |                                      |           | freeze (Specification, section |                          |
|        |                                      |           | 8.1).                          |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+

The review found the plan sound in these cases: the plane-to-bank and window
mapping for every base with LANES 5 to 8, the sign of the vertex formula and
the range of the Q1.10 offset, the servo widths, one read per two bins with gaps
between the even and the odd bin, the throughput of one plane per 256 cycles,
the SRAM read budget, the port budgets, the pin counts per edge, the bank
column height and the grid's static drop at the expected power.

2. Later findings
=================

A later reading of the plan found the six cases below, which the specification
now covers.

+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| No.    | Failing case                         | Severity  | Fix                            | Covered by               |
+========+======================================+===========+================================+==========================+
| SR-1   | The next plane's first beat can      | high      | The context is copied to a     | ``+test=context``,       |
|        | follow the last beat at once and     |           | second register at beat 255    | back-to-back planes with |
|        | overwrite the context before the     |           | (Specification, section 3.2).  | depth, base and gain     |
|        | finished plane's scores take it,     |           |                                | changes                  |
|        | nine cycles later.                   |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| SR-2   | A core reset in mid-plane left no    | high      | A plane is good only with      | ``+test=stream``,        |
|        | defined realignment, so the rest of  |           | ``tlast`` on beat 255 and no   | ``+test=core_reset``     |
|        | the cut plane could be scored as a   |           | earlier. Any other plane is    |                          |
|        | whole plane and every later plane    |           | dropped and flagged            |                          |
|        | misaligned.                          |           | (Interface, section 2.2).      |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| SR-3   | The skew between the ``clk`` and     | medium    | A 150 ps limit is added to the | The SDC and sign-off     |
|        | ``aclk`` pins was in no budget, so   |           | inter-clock uncertainty and    | timing                   |
|        | paths between the clocks had no      |           | handed to the integrator       |                          |
|        | margin for it.                       |           | (Specification, section 10.4,  |                          |
|        |                                      |           | Integration Notes, section 1). |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| SR-4   | An asynchronous reset assertion can  | medium    | Every register is reset        | ``+test=reset_sweep``,   |
|        | change an output between edges, and  |           | synchronously, asserted and    | ``+test=core_reset``,    |
|        | present a false focus code or        |           | released on its clock          | sign-off structure and   |
|        | AXI4-Lite response.                  |           | (Specification, section 5.1).  | crossing checks          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| SR-5   | Planes arriving while the stack is   | medium    | They are accepted and          | ``+test=stream``,        |
|        | invalid had no defined outcome.      |           | discarded, with no code, and   | ``+test=core_reset``     |
|        |                                      |           | NO_STACK is set (Interface,    |                          |
|        |                                      |           | section 2.3).                  |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| SR-6   | A capture start written during a     | medium    | The write is held off until    | ``+test=core_reset``     |
|        | core reset was acknowledged but      |           | the core leaves reset, and a   |                          |
|        | lost.                                |           | core reset cancels a capture   |                          |
|        |                                      |           | and sets CAPTURE_LOST          |                          |
|        |                                      |           | (Interface, section 6).        |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+

Later work that changes the architecture gets the same review.

3. Coverage in the release run
==============================

Each finding was covered as below in run R10, the release run of version
1.0 made by ``make signoff`` from a fresh clone (Run record, runs R7 to
R10). Run R11, the release run of version 1.1, run R12, which signed
off version 1.2, and runs R18, R25, R27 and R30, the release runs of version
1.3, ran the same checks with the same verdicts (Run record, runs R11, R12,
R14 to R19, R24 to R26, R27 and R30),
except where a row says otherwise.

+--------+--------------------------------------------------------------------+
| No.    | What ran, and its result                                           |
+========+====================================================================+
| DR-1   | ``+test=context`` passes in every bench run of the sign-off        |
|        | command, on the RTL and on both netlists (``gatesim``).            |
+--------+--------------------------------------------------------------------+
| DR-2   | ``make scan-sim`` shifts a pattern through all eight chains of the |
|        | final netlist with the resets inactive, from three start states,   |
|        | and every chain passes. Because every reset is synchronous, a      |
|        | reset cannot act during shift at all, and in run R6 a copy of the  |
|        | placed netlist with the test-mode bypass removed also shifted      |
|        | correctly. The run therefore shows that the chains load, not that  |
|        | the bypass is needed for it.                                       |
+--------+--------------------------------------------------------------------+
| DR-3   | ``+test=servo`` and ``+test=core_reset`` pass.                     |
+--------+--------------------------------------------------------------------+
| DR-4   | ``+test=full_scale`` passes.                                       |
+--------+--------------------------------------------------------------------+
| DR-5   | ``+test=reset_sweep`` passes, and the sign-off crossing check      |
|        | finds only the two listed reset synchronizers.                     |
+--------+--------------------------------------------------------------------+
| DR-6   | All 2,088 slice registers, the 1,704 lane registers and the 384    |
|        | bank output registers, are on their sites in the routed database   |
|        | (largest displacement 0.000 um, ``make slice-report``).            |
+--------+--------------------------------------------------------------------+
| DR-7   | The floorplan check traces seven ``clk`` chains of 588 to 590      |
|        | flops and one ``aclk`` chain of 149, none ending on a              |
|        | synchronizer's first stage, and ``make scan-sim`` shifts all eight.|
+--------+--------------------------------------------------------------------+
| DR-8   | Sign-off hold slack is positive in both modes at the slow, typical |
|        | and fast corners (the README gives the figures).                   |
+--------+--------------------------------------------------------------------+
| DR-9   | Utilization is 55.9% of a 1,780.32 by 1,186.92 um core at 1.5:1    |
|        | in R27 (``make utilization-report``), the outline of version 1.3   |
|        | (Specification 8.1), inside the locked die area (sign-off          |
|        | ``goals``). Version 1.2 had 56.2% of 1,825.92 by 1,217.16 um.      |
+--------+--------------------------------------------------------------------+

The runs also found the faults below, fixed as shown.

+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| No.    | Failing case                         | Severity  | Fix                            | Covered by               |
+========+======================================+===========+================================+==========================+
| RF-1   | With 80 um channels the mouth of the | medium    | The channels are 90 um         | Global route of R3 to    |
|        | west upper channel overflowed in     |           | (Specification, section 8.3).  | R10 with no overflow     |
|        | global routing (61 edges in R1, 15   |           |                                |                          |
|        | in R2).                              |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-2   | The core rows ran under the banks,   | high      | The rows under each bank and   | Sign-off DRC and LVS of  |
|        | so the Metal1 rails crossed each     |           | its halo are cut before the    | R4 to R10                |
|        | bank's own Metal1: 114,216 DRC       |           | grid is built.                 |                          |
|        | markers and 188,956 LVS faults in    |           |                                |                          |
|        | R3.                                  |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-3   | Bank 0's output registers stood up   | high      | Each output register bit is    | Sign-off ``electrical``  |
|        | to 60 um from the SRAM, whose data   |           | placed at its pin in the pin   | and ``make slice-report``|
|        | outputs drove 73.3 fF against 64 fF  |           | channel (Specification,        | of R10                   |
|        | at the typical corner (R6).          |           | section 8.3).                  |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-4   | The ECO judged routed nets by        | high      | Global route sees long wires   | Sign-off ``electrical``  |
|        | estimate, so 17 pins ended over      |           | at their extracted capacitance | of R8 to R10, and the    |
|        | their capacitance limit (R6), and    |           | and buffers them, and the ECO  | electrical report        |
|        | its own buffers made new misses      |           | sizes drivers on extracted     |                          |
|        | (R7).                                |           | wires only (Specification,     |                          |
|        |                                      |           | sections 11.2 and 11.3).       |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-5   | Synthesis merged the eight per-lane  | medium    | The copies are kept and placed | Sign-off ``slack`` of R10|
|        | live-bin registers into one, which   |           | in their lane columns          | and the slice report     |
|        | set the worst setup path (R6,        |           | (Specification, section 8.4).  |                          |
|        | +0.062 ns).                          |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-6   | A bit of the peak fit's error base   | low       | The register holds its varying | Sign-off ``rtl`` of R7 to|
|        | was constant once loaded, and the    |           | bits only (Specification,      | R10                      |
|        | ``rtl`` check found 7 registers that |           | section 11.4).                 |                          |
|        | differ (R6).                         |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| RF-7   | Registers behind clock gates arrived | medium    | The tree step balances every   | ``make clock-report``    |
|        | up to 0.43 ns after the ungated ones |           | gate branch, hangs each SRAM   | of R12: passes at both   |
|        | (R6).                                |           | leaf on a tap counted round    | corners (``clk`` 0.142 ns|
|        |                                      |           | the macros, and three rounds   | slow, 0.103 ns fast; R11 |
|        |                                      |           | on the routed database balance | missed fast by 0.001 ns) |
|        |                                      |           | every part again on extracted  |                          |
|        |                                      |           | arrivals (Specification,       |                          |
|        |                                      |           | section 11.1).                 |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+

4. Area recovery review
=======================

The plan for version 1.3, which takes back standard-cell area and moves the
block to a smaller outline (Specification, section 8.1), was reviewed before
the runs. Its findings are listed below with their fix and the run that
covers each. Run R30 is the release run of version 1.3, with the layout
figures of run R27; R18, R25 and R27 were the earlier ones.

+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| No.    | Failing case                         | Severity  | Fix                            | Covered by               |
+========+======================================+===========+================================+==========================+
| AR-1   | Hold judged only at the fast corner  | high      | Hold is met at every corner in | Sign-off ``slack`` of    |
|        | keeps one delay cell where the SRAM  |           | both modes, with at least      | R27: ``func`` +0.088 ns  |
|        | inputs need two: they hold for 0.85  |           | +0.05 ns at the slow and the   | slow, +0.065 ns fast;    |
|        | to 1.11 ns at the slow corner and    |           | fast corner.                   | ``shift`` +0.234 and     |
|        | 0.34 to 0.42 ns at fast, so slow     |           |                                | +0.067 ns.               |
|        | hold would end 0.1 to 0.4 ns short.  |           |                                |                          |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| AR-2   | A clock offset at the SRAMs in place | medium    | The address and data paths     | Sign-off hold at the     |
|        | of delay cells needs about 0.5 ns    |           | keep about two delay cells     | slow corner of R27       |
|        | for each cell dropped, three times   |           | each (Specification, section   | (+0.088 ns) with 946     |
|        | the 0.15 ns skew limit.              |           | 10.5). Only the other cells    | cells on those paths;    |
|        |                                      |           | are candidates.                | clock report of R27.     |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| AR-3   | The 1.24 capacitance factor is the   | medium    | The factor and the 15% margins | Electrical report of     |
|        | ratio of extracted to global-route   |           | are judged on a routed trial's | R14's routed database (5 |
|        | capacitance, so at global route a    |           | extraction (Specification,     | pins over at slow, 1 at  |
|        | repair without it passes by          |           | section 11.2).                 | typical, 0 at fast), and |
|        | construction. Routed, the nets then  |           |                                | sign-off ``electrical``  |
|        | read about 24% over (R6, with        |           |                                | of R27: 0 pins over at   |
|        | neither, had 17 pins over at slow).  |           |                                | every corner.            |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+
| AR-4   | Downsizing after routing had no      | medium    | Data-path cells only, with the | Sign-off ``electrical``  |
|        | electrical or clock guard. A smaller |           | extracted load under 85% of    | of R27 (0 over, worst    |
|        | cell has a lower capacitance limit,  |           | the smaller cell's limit and   | load 254.1 of 300 fF),   |
|        | and the tree's sizes are the routed  |           | every slew within its limit at | 65 cells put back by the |
|        | balance's steps.                     |           | each corner (Specification,    | guard, and the clock     |
|        |                                      |           | section 11.3).                 | report of R27.           |
+--------+--------------------------------------+-----------+--------------------------------+--------------------------+

The review also worked the outline arithmetic, the lane region (567 um
between the keep-outs against 8 x 67.2 um), the bank columns, tie sharing
at the kit's fanout of 8, the 64 fF limit at the SRAM outputs, IR drop,
insertion delay and the 30-cycle latency, and found no fault in them.

Run R12 left the weaknesses below. The table gives the fix made in version
1.3 and what its release run R27 showed (``runs/r27_clock_routing.rst`` and
``runs/r24_r26_clock_trim.rst``), which run R30 repeats with the same layout
figures and the drop at the slow corner,
after its first release run R18 and the trials R20 to R22
(``runs/r20_r22_clock_balance.rst``). RW-1 and RW-3 are closed; RW-2 is
removed in part, and the cause of R12's drop was found but not removed.

+--------+--------------------------------------+--------------------------------+--------------------------------------+
| No.    | Weakness                             | Fix in version 1.3             | Result                               |
+========+======================================+================================+======================================+
| RW-1   | ``clk`` skew at the slow corner      | A last round of the routed     | Met in R27: 0.108 ns slow and 0.120  |
|        | closed with 0.008 ns to spare (0.142 | balance changes sizes only,    | ns fast, 0.042 and 0.030 ns under    |
|        | ns against 0.15 ns).                 | judged by the timer on the     | the limit (``make clock-report``;    |
|        |                                      | extracted wires against each   | R25: 0.119 and 0.101 ns). The third  |
|        |                                      | clock's whole spread at both   | ECO round moved neither corner. The  |
|        |                                      | corners, with a goal of 0.10   | last round had foretold 0.123 ns at  |
|        |                                      | ns slow and 0.12 ns fast,      | slow; the nets of its resized cells, |
|        |                                      | after the first two rounds of  | routed again, gave the 0.015 ns      |
|        |                                      | the timing ECO; the tree's     | (``runs/r27_clock_routing.rst``).    |
|        |                                      | non-default rules are taken    |                                      |
|        |                                      | off before routing, and the    |                                      |
|        |                                      | ECO moves only new and resized |                                      |
|        |                                      | cells (Specification, sections |                                      |
|        |                                      | 11.1 and 11.3). The clock      |                                      |
|        |                                      | report scales the extracted    |                                      |
|        |                                      | capacitance to the corner.     |                                      |
+--------+--------------------------------------+--------------------------------+--------------------------------------+
| RW-2   | The routed balance target rose each  | The edits of a round may move  | Removed in part. R27's targets are   |
|        | round (2.335, 2.381, 2.409 ns), set  | a shared net's arrival by at   | 2.242, 2.260 and 2.259 ns (R25:      |
|        | by bank 7's request branch, which    | most 0.010 ns, and pads that   | 2.242, 2.273, 2.276). The second     |
|        | pads on its shared net made later.   | repeat a long wire (input slew | round's still rose by 0.018 ns, set  |
|        |                                      | over output slew by more than  | by the group under                   |
|        |                                      | 0.05 ns) are kept              | ``clk_balance_leaf_4``, which came   |
|        |                                      | (Specification, section 11.1). | out later than the first round's     |
|        |                                      |                                | window, for a reason not traced. A   |
|        |                                      |                                | target kept from the first round     |
|        |                                      |                                | left 69 groups early (trial T5),     |
|        |                                      |                                | since a pad (0.11 ns) is wider than  |
|        |                                      |                                | the window (0.07 ns).                |
+--------+--------------------------------------+--------------------------------+--------------------------------------+
| RW-3   | Bank 4's SRAM leaf hung on a tap     | A point inside a halo is moved | Closed: the tree log of R18 (section |
|        | across bank 4 itself, since the pin  | out across its nearest edge    | 4 of ``runs/r14_r16_area_recovery.   |
|        | inside the halo hid the macro.       | before the way round is        | rst``).                              |
|        |                                      | counted.                       |                                      |
+--------+--------------------------------------+--------------------------------+--------------------------------------+
| RW-4   | The ``VDD`` drop rose from 0.20% to  | The grid is built with halos   | Cause of the rise found; the rail's  |
|        | 0.43% between R11 and R12 without a  | 1 um inside the keep-out       | missing stacks not fixed. R30: drop  |
|        | known cause. One rail under banks 1  | (Specification, section 9).    | 0.37% at slow, worst node on that    |
|        | and 5 had no via stack across either |                                | rail under bank 5. Rebuilding the    |
|        | bank column, and R12's balance put   |                                | grid showed that the halo is not the |
|        | 137 uW of clock cells mid-span.      |                                | cause: the SRAM grids of banks 1 and |
|        |                                      |                                | 5 take the stacks off that rail, for |
|        |                                      |                                | a reason not found.                  |
+--------+--------------------------------------+--------------------------------+--------------------------------------+
