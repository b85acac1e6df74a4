.. ----------------------------------------------------------------------------
.. r7_r10_closure.rst  Closure runs R7 to R10 on the fixed outline
.. ----------------------------------------------------------------------------

==============================================
Westbury-ZDR closure runs R7 to R10
==============================================

Run R6 reached GDS with SIGNOFF OPEN: ``electrical`` (17 pins over their
capacitance limit at the slow corner) and ``rtl`` (7 registers) were open,
the project's clock report failed on skew, and setup closed at +0.062 ns.
Runs R7 to R10 closed these classes on the outline fixed at RTL freeze
(1,825.92 by 1,217.16 um core, die 2,356,165 um2 against the locked
2,356,920 um2). All ran ``make`` at 8 threads. R7 and R8 ran in scratch
checkouts from the placement onward, R9 and R10 ran ``make signoff`` from a
fresh clone of main with an empty ``build/``. R7 and R8 were signed off
outside the project folder, so their ``lock`` check was not applicable.

1. Runs
=======

The runs are listed below. Timing is sign-off's, in ``func`` at the slow
corner for setup and the worst over both modes at the fast corner for hold.
Skew is the project's clock report on the routed and extracted database.

+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+
| Run  | Change                                    | Setup    | Hold    | Electrical  | ``clk``     | Area      |
|      |                                           | (ns)     | (ns)    | (slow)      | skew (ns)   | (um2)     |
+======+===========================================+==========+=========+=============+=============+===========+
| R6   | first routed block                        | +0.062   | +0.080  | 17 pins     | 0.426       | 678,177   |
+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+
| R7   | error base, per-lane copies, fixed        | -0.075   | +0.081  | 1 cap,      | 0.520       | 690,559   |
|      | outline, bank registers at pins, ECO      |          |         | 1 slew      |             |           |
|      | sizing on extracted loads                 |          |         |             |             |           |
+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+
| R8   | global-route capacitance calibrated, ECO  | +0.251   | +0.077  | 0           | 0.563       | 695,002   |
|      | without repair_design                     |          |         |             |             |           |
+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+
| R9   | gated branches balanced in the tree step  | +0.295   | +0.076  | 0           | 0.370       | 691,887   |
+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+
| R10  | finer balance, ``aclk`` aimed later       | +0.171   | +0.083  | 0           | 0.381       | 685,682   |
+------+-------------------------------------------+----------+---------+-------------+-------------+-----------+

2. Capacitance
==============

R6's misses had two causes. The placer had left bank 0's output registers
up to 60 um from the SRAM, whose ``A_DOUT`` pins may drive only 64 fF, and
the long buses from the bank output registers and the placement buffers
were left to the routed block's ECO, whose ``repair_design`` judged them by
estimate (``EST-0027``) and so never saw them.

From R7 each output register bit is placed at its ``A_DOUT`` pin in the pin
channel (Specification, section 8.3), and the slice report lists the 384
registers with the lanes. In R7 the ECO sized drivers on their extracted
loads but still ran ``repair_design``. Sign-off then found one new buffer
(``fanout10161``, 361.7 fF) and bank 0's ``A_MEN`` at 0.776 ns against
0.595 ns. Both came from the ECO's own estimated repair. It had split a net
whose fanout rose over 8 only through antenna diodes, which sign-off does
not count, and the ``A_MEN`` driver had been pushed away from the macro by
the new register rows. R7 also showed that global-route parasitics read long
nets low: over 394 nets above 100 fF the extracted wire capacitance was 1.24
times the global-route estimate (median, and 1.238 in sum).

From R8 global route takes each layer's capacitance at the corner's scale
times 1.24, with 15% capacitance and slew margins, the ECO no longer runs
``repair_design``, sizes drivers on extracted loads and slews at the slow,
typical and fast corners, and buffers the ports in its first round only. The
worst loads of ``make electrical-report`` are given below.

+----------------------------------+---------------+---------------+---------------+
| Figure                           | R6            | R9            | R10           |
+==================================+===============+===============+===============+
| Pins over capacitance, slow      | 17            | 0             | 0             |
+----------------------------------+---------------+---------------+---------------+
| Worst ``A_DOUT`` load, slow      | 81.4 fF       | 8.4 fF        | 8.4 fF        |
+----------------------------------+---------------+---------------+---------------+
| Worst ``A_DOUT`` load, typical   | 73.3 fF       | 8.0 fF        | 8.0 fF        |
+----------------------------------+---------------+---------------+---------------+
| Worst ``A_DOUT`` load, fast      | 65.2 fF       | 7.6 fF        | 7.6 fF        |
+----------------------------------+---------------+---------------+---------------+
| Worst load against 300 fF, slow  | 335.5 fF      | 276.2 fF      | 249.6 fF      |
+----------------------------------+---------------+---------------+---------------+

The ``A_DOUT`` loads are the flow's own extraction with sign-off's corner
scaling. Sign-off's ``electrical`` check agreed with the worst R6 figure
(335.5 fF).

3. RTL
======

The sign-off ``rtl`` report of R6 named 7 of 4,395 registers, all behind
bit 9 of the peak fit's error base, a bit that holds one value once loaded.
The register now holds bits 15 to 10 (Specification, section 11.4). From
R7 the ``rtl`` check passes. The testbench, coverage and mutants passed on
the changed RTL before the run (``signoff run --only
lock,design,bench,mutants,coverage``).

4. Setup
========

R6's worst paths left the single live-bin register that synthesis had
merged from the eight per-lane copies. From R7 the copies are kept
(``keep`` on the registers, and word reduction left off registers) and
stand in their lane columns. R7's worst path then became the clock-gate
enable of the bank request gates (-0.075 ns), because the ECO's new cells
were timed by estimate and read 0.2 ns better than sign-off. From R8 the
ECO keeps 0.20 ns of setup margin, and global route sees the long wires at
their extracted capacitance. The ten worst setup paths at the slow corner
after routing, from ``make electrical-report``, are given below.

Each path is listed with its start and end register and its slack in ns,
the clock group ``clk`` only.

::

    R6                                                               slack
    u_stream_in.lane_real_q[89]   -> g_lane[4].partial_sum_q[8]      0.062
    g_lane[0].bin_odd (merged)    -> g_lane[2].partial_sum_q[8]      0.064
    g_lane[0].bin_odd (merged)    -> g_lane[2].partial_sum_q[6]      0.081
    g_lane[0].bin_odd (merged)    -> g_lane[1].partial_carry_q[17]   0.100
    g_lane[0].bin_odd (merged)    -> g_lane[5].partial_sum_q[11]     0.105
    u_stream_in.lane_real_q[89]   -> g_lane[4].partial_carry_q[9]    0.105
    g_lane[0].bin_odd (merged)    -> g_lane[2].partial_sum_q[15]     0.112
    g_lane[0].bin_odd (merged)    -> g_lane[7].partial_carry_q[11]   0.115
    g_lane[0].bin_odd (merged)    -> g_lane[6].partial_sum_q[6]      0.122
    g_lane[0].bin_odd (merged)    -> g_lane[1].partial_carry_q[16]   0.122

    R10                                                              slack
    u_stream_in.beat_index_q[5]   -> g_bank[5] request gate enable   0.171
    u_stream_in.beat_index_q[5]   -> g_bank[0] request gate enable   0.200
    u_stream_in.beat_index_q[5]   -> g_bank[5] write gate enable     0.229
    u_stream_in.beat_index_q[5]   -> g_bank[0] write gate enable     0.392
    g_lane[6].bin_odd             -> g_lane[6].partial_sum_q[10]     0.404
    g_lane[6].bin_odd             -> g_lane[6].partial_sum_q[6]      0.439
    u_stream_in.beat_index_q[5]   -> g_bank[0].request_valid_q       0.458
    u_stream_in.beat_index_q[5]   -> g_bank[7] request gate enable   0.475
    g_lane[0].bin_odd             -> g_lane[0].partial_sum_q[10]     0.488
    u_stream_in.beat_index_q[5]   -> g_bank[0].request_address_q[7]  0.497

The lane paths now start at the lane's own copy and gained about 0.34 ns.
The worst paths are the bank clock-gate enables, decoded from the stream
unit's beat index and carried to the banks at both edges of the core. They
are checked against the gate's clock pin, which the balance places early in
the tree. The slacks are the flow's own extraction with sign-off's corner
scaling, and the worst of them equals sign-off's (+0.171 ns).

5. Clock skew
=============

The tree builder hangs the clock gates on a tree of their own and does not
see the depth below each gate, so in R6 the gated registers arrived up to
0.43 ns after the ungated ones. From R9 the tree step balances every gate's
branch and every sink group after the build, and from R10 it counts only
gate shifts that were made, legalizes after every round and holds the tree
in place during repair. On R8's placement the tree-stage skew fell from
0.168 to 0.115 ns.

Once routed, the branches moved apart again. On R9's final database each
branch's mean arrival moved by its own amount between the placement
estimate and the extraction (from -0.24 to 0 ns, standard deviation 0.05 ns
over 84 branches), so a tree balanced on estimates did not stay within
0.15 ns. Lowering the estimate's clock wire resistance from 2.49 to 0.54 or
1.0 ohm/um moved the mean of that shift to +0.04 or +0.01 ns but left its
spread at 0.23 ns, so no estimate setting cures it. ``aclk``'s gates, which
the balance hangs near the root, moved the most, and from R10 ``aclk`` is
aimed 0.12 ns later.

The skew and insertion delay of each branch after routing, from ``make
clock-report`` on the final database with its extracted parasitics, are
given below for R6 and R10 (min / mean / max in ns). The gated rows give the
range over all gate branches of a clock.

+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| Branch                      | R6, slow            | R10, slow           | R6, fast            | R10, fast           |
+=============================+=====================+=====================+=====================+=====================+
| ``clk`` ungated registers   | 2.078/2.231/2.341   | 2.071/2.167/2.258   | 0.946/1.018/1.084   | 0.946/0.980/1.025   |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``clk`` SRAM clock pins     | 2.238/2.290/2.355   | 2.112/2.241/2.445   | 1.028/1.057/1.096   | 0.954/1.041/1.182   |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``clk`` gated branches (66) | 2.018 to 2.443      | 2.063 to 2.267      | 0.922 to 1.134      | 0.951 to 1.081      |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``clk`` skew, all sinks     | 0.426               | 0.381               | 0.212               | 0.236               |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``clk`` skew, registers     | 0.425               | 0.204               | 0.212               | 0.135               |
| only                        |                     |                     |                     |                     |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``aclk`` skew               | 0.117               | 0.226               | 0.075               | 0.097               |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+
| ``aclk`` less ``clk``, mean | -0.073              | -0.017              | -0.051              | -0.036              |
| insertion delay             |                     |                     |                     |                     |
+-----------------------------+---------------------+---------------------+---------------------+---------------------+

The registers' skew at the slow corner fell from 0.425 to 0.204 ns, and the
``aclk``/``clk`` match now holds. The SRAM clock pins set the rest: each has
a leaf buffer of its own, and once routed their arrivals spread over
0.33 ns. ``clk`` skew of 0.381 ns and ``aclk`` skew of 0.226 ns at the slow
corner stay over the 0.15 ns of Specification 11.1 and are listed in
``signoff/pending``. Three attempts were made (the tree step's balance in
R9, its finer balance in R10, and a search for an estimate setting that
would hold the balance through routing, on R9's database). A balance on the
extracted arrivals of the routed block, with the clock nets routed again,
is the next step.

6. Antennas
===========

The stricter antenna deck of ``signoff help closing`` was run on R6's GDS
and found no antenna over a ratio of 200 (worst 193.9, on a Metal3 net into
a bank's request register). It now runs in ``make signoff``
(``make antenna-strict``). On R10's GDS it found one antenna over 200 and
none over 220: a ratio of 202.8 on the ``scan_in[0]`` input net into a hold
buffer, which the deck's tolerance up to 220 lets stand. No net into an SRAM
input is over 200 (R9 had one, ``A_BIST_BM[31]`` of bank 0 at 206.7).

7. Not checked
==============

The DRC density rules were not run. The SRAM fast view is at -55 C against
the cells' -40 C. Skew after routing was measured only with the project's
own report.
