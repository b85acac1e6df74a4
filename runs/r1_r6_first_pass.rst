==================================================
Runs R1 to R6: first pass through routing and GDS
==================================================

1. Scan chains
==============

The first stitch ordered each strip by column before row, so consecutive flops
lay up to 1.4 mm apart. The chains then held 838 mm of wire, the placed setup
slack fell from +0.097 to -0.896 ns and the congestion estimate overflowed. The
sort keys were swapped (row first, then column in alternate directions), and
the chains fell to 68 mm of wire. The seven ``clk`` chains hold 557 to 559
flops and the ``aclk`` chain 149, and the floorplan check traces each of them
from ``scan_out`` back to ``scan_in``.

2. Global routing
=================

R1 built the clock trees on the first outline (80 um channels, growth factor
1.15) and repaired setup and hold at both corners with placement parasitics.
Global routing with layer adjustments of 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5 then stopped with overflow::

    Metal3          268049        116190           43.35%             3 /  0 / 37
    Metal5          425843        101982           23.95%             2 /  0 / 20
    Total          1221926        341477           27.95%             5 /  2 / 61

All 45 overflowing edges lay between x = 583 and 620 um and y = 820 and
950 um, at the mouth of the west upper channel, where the buses of banks 0
and 1, rotation stage 1 and the stream unit meet. The trees and repair had
grown the cell area to 670,103 um2, a factor of 1.195 over the synthesized
560,878 um2, so the growth factor became 1.20, which also sets the outline for
56% utilization. R2 on that outline with adjustments of 0.55, 0.35, 0.10 and
0.10 still overflowed at the same mouth by 15 edges. R3 widened each channel
from 80 to 90 um and took adjustments of 0.50, 0.30, 0.10 and 0.10, and routed
globally with no overflow.

3. Detailed routing and antennas
================================

R3 routed to zero violations in 13 minutes at 8 threads. The router's
antenna check then found 4 nets, and the first repair failed because the
filler cells left no site for a diode::

    [ERROR DPL-0036] Detailed placement failed.

The stage now saves the routed database first, takes the fill out for the
repair, puts it back and routes the changed nets again. R3 then ended with 5
diodes, no routing violation and no antenna violation.

4. First sign-off run
=====================

The full sign-off run on R3 found the following, besides the rows of
``signoff/pending`` that its results cleared.

+-------------+---------------------------------------------------------------+
| Check       | Finding                                                       |
+=============+===============================================================+
| lvs         | 188,956 faults where a wire touches a bank's own Metal1. The  |
|             | core rows, and so the Metal1 rails, ran under the banks.      |
+-------------+---------------------------------------------------------------+
| slack       | setup -0.634 ns at the slow corner (71 endpoints, -9.403 ns), |
|             | hold -0.061 ns slow, -0.038 ns typical, -0.028 ns fast in     |
|             | ``func`` and -0.010 ns fast in ``shift``                      |
+-------------+---------------------------------------------------------------+
| electrical  | 33 outputs over their capacitance limit at the slow corner    |
|             | (bank output registers driving the rotation stage, worst      |
|             | 379.5 fF against 300 fF), and 87 ports without a buffer       |
+-------------+---------------------------------------------------------------+
| rtl         | 7 registers unmatched, all behind the error base's bit 9,     |
|             | which synthesis replaces by a constant                        |
+-------------+---------------------------------------------------------------+
| structure   | 8 constant outputs and 30 unread inputs not listed            |
+-------------+---------------------------------------------------------------+

The flow's own extraction gave -0.282 ns on the same worst setup path, from
the merged live-bin register ``u_stream_in.lane_real_q[84]`` to lane 4's first
product stage. Sign-off scales the nominal rules' capacitance by 1.12 at its
slow corner, and the flow did not.

The fixes that R4 brought are these. The floorplan cuts the rows under the banks, so no
rail crosses a bank. A timing ECO stage on the routed database
(``flow/lib/timing_eco.tcl``) extracts the parasitics with the kit's rules and
per-cut resistances in a session of its own, scales their capacitance by 1.12
and 0.88 for the slow and the fast corner, buffers every switching port,
repairs capacitance, setup (margin 0.10 ns) and hold (margin 0.08 ns), and
routes only the nets whose pins changed. Extraction runs apart from the
repair, because in one session the router could not read the wires that the
extraction had left (``DRT-1010 Unsupported non-orthogonal wire`` on 38 nets
at the bank pins). The configuration lists the constant outputs, the unread
inputs and the constant register with their reasons.

5. Timing ECO
=============

A trial of the ECO on R3's routed database read, before any repair, exactly
sign-off's R3 figures (setup -0.634 ns, hold -0.061 ns at the slow corner), so
the scaled extraction stands in for sign-off's. R4 ran the ECO once on its own
routed database, which read -0.394 ns before repair. It buffered 97 ports,
resized 46 cells and swapped 7 pins for setup, added 64 hold buffers, and
routed 873 nets again. Sign-off on R4 then found:

+-------------+---------------------------------------------------------------+
| Check       | R4                                                            |
+=============+===============================================================+
| slack       | setup +0.001 ns, hold +0.076 ns, every mode and corner        |
+-------------+---------------------------------------------------------------+
| drc, lvs    | clean                                                         |
+-------------+---------------------------------------------------------------+
| electrical  | 20 pins over their capacitance limit at the slow corner       |
|             | (worst ``place12294/X`` 352.3 fF against 300 fF), and bank    |
|             | 0's ``A_DOUT[5]`` at 73.0 fF against the SRAM's 64 fF at the  |
|             | typical corner                                                |
+-------------+---------------------------------------------------------------+
| rtl         | 7 registers unmatched (section 4)                             |
+-------------+---------------------------------------------------------------+

R5 loaded the typical corner in the ECO as well and repaired capacitance with
a margin of 15%. A partial sign-off run (``--only electrical,rtl,slack``) still
found 4 pins over at the typical corner and a setup miss of -0.012 ns into the
enable of bank 2's request clock gate. The nets over their limit were ones
that the ECO itself had split and so could only estimate (the repair warns
``EST-0027 no estimated parasitics``). R6 therefore runs the ECO twice: the
second round extracts the first round's routed wires and repairs what they
show.

The ``rtl`` check compares registers from random start states. Bit 9 of
``u_peak_fit.error_base_q`` is 1 whenever the register has been loaded, and
synthesis replaces it by a tie, so the seven result bits behind it differ from
the RTL until the first plane is scored. Listing the register under
``[[retimed]]`` did not serve, since its random runs then saw no change behind
it. The item stays pending for the next RTL or synthesis change.

6. Run R6
=========

R6 is the first run of the whole ``make signoff``. The second ECO round read
setup -0.012 ns before repair, exactly sign-off's R5 figure, resized 4 cells,
added 6 hold buffers and routed 270 nets again. Sign-off then reads:

+------------------------------+------------------+------------------+
| Figure                       | R3               | R6               |
+==============================+==================+==================+
| Setup, slow, ``func``        | -0.634 ns        | +0.062 ns        |
+------------------------------+------------------+------------------+
| Hold, worst (fast)           | -0.061 ns (slow) | +0.080 ns        |
+------------------------------+------------------+------------------+
| DRC markers                  | 114,216          | 0                |
+------------------------------+------------------+------------------+
| LVS                          | 188,956 faults   | clean            |
+------------------------------+------------------+------------------+
| Pins over capacitance (slow) | 33               | 17               |
+------------------------------+------------------+------------------+
| Standard-cell area           | 672,161 um2      | 678,177 um2      |
+------------------------------+------------------+------------------+
| Utilization                  | 56.1%            | 56.4%            |
+------------------------------+------------------+------------------+
| Static IR drop               | 0.29%            | 0.30%            |
+------------------------------+------------------+------------------+
| Power (workload, typical)    | 67.0 mW          | 66.9 mW          |
+------------------------------+------------------+------------------+

The verdict is SIGNOFF OPEN with ``electrical`` and ``rtl`` pending
(``runs/r6_signoff.txt``). The capacitance misses remain because the ECO's
``repair_design`` judges nets by estimate (``EST-0027``), not by their
extracted wires: the worst, ``g_bank[6].u_bank.read_word_q[37]/Q`` at
335.5 fF, is a bank output register driving its bus toward the rotation stage,
and bank 0's ``A_DOUT[5]`` carries 73.3 fF at the typical corner against the
SRAM's 64 fF. The project's own checks all pass except the clock skew report,
whose ``clk`` skew of 0.426 ns at the slow corner is over its 0.30 ns. The
registers behind the clock gates arrive up to 0.43 ns after the ungated ones,
so the gated branches want balancing in the tree step. Not run in R6: the
DRC deck's density rules (the sign-off deck run leaves them out), and the
stricter antenna deck.
