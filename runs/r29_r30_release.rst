.. ----------------------------------------------------------------------------
.. r29_r30_release.rst  Write-channel assertion and slow-corner drop, runs R29 and R30
.. ----------------------------------------------------------------------------

===================================================================
Westbury-ZDR write-channel assertion and slow-corner drop, R29, R30
===================================================================

Version 1.3 was signed off by run R27 at commit 9049d61. Two things were
found wrong with it afterwards, neither of them in the logic or the layout.
The write-channel assertion stopped an integrator's simulation when the
AXI4-Lite master is reset with ``aresetn``, and power and static drop were
signed off at the typical corner while the drop target stands at the slow
corner. This record covers the fix, the test, and runs R29 and R30.

1. The assertion
================

``write_valids_held`` (then in ``rtl/zdr_regs.sv``) required both write
valids to stay high while the registered readies were high, and was disabled
only by ``axil_reset``, which follows the ``aresetn`` pin by two ``aclk``
edges. The AXI reset rule lets a master reset from the same pin drop its
valids as soon as the pin falls. With the pin falling between ``aclk`` edges
k and k+1 and the valids offered after edge k, the slave raises its readies
at k+1 and meets the dropped valids at k+2, two edges before its domain reset.

The testbench run ``master_reset`` builds exactly that sequence with a master
reset from ``aresetn`` as sampled at ``aclk`` edges, and checks that the
sequence happened, that the dropped write gets no response, and that the
first write and read after the reset are taken promptly. On the RTL of
commit 39e0f2e it stops at edge k+2 (``clk`` edge 95):

.. code-block:: text

   [687000] %Error: zdr_regs.sv:250: Assertion failed in westbury_zdr_tb.dut.u_regs.write_valids_held: 'assert' failed.

Commit cfa63b7 moves the assertion to ``rtl/westbury_zdr.sv``, where the pin
is at hand, and disables it by ``axil_reset | ~aresetn``. The other eight
assertions of the RTL read no port input. On commit d94baf8, which adds the
run, ``master_reset`` passes and the bench group passes with 12 runs (16
items).

Synthesis reads the RTL with ``--ignore-assertions``. The synthesized
netlist of cfa63b7 equals that of 39e0f2e byte for byte (sha256 8ed1c703...),
so the layout was rebuilt by the unchanged flow and no ECO patch was made.

2. Power corner
===============

``signoff/westbury_zdr.toml`` sets ``[power] corner = "slow_1p08V_125C"``.
The workload's power falls from 64.11 mW at the typical corner (R27) to
53.44 mW at the slow corner (leakage 0.045 mW), and the drop in percent of
the supply is the same at both corners.

+----------+---------------------+---------------------+------------------+------------------+
| Rail     | R27, typical        | R30, slow           | Limit, slow      | Left to the chip |
+==========+=====================+=====================+==================+==================+
| ``VDD``  | 4.40 mV (0.37%)     | 4.04 mV (0.374%)    | 32.4 mV (3%)     | 28.3 mV          |
+----------+---------------------+---------------------+------------------+------------------+
| ``VSS``  | 1.67 mV (0.14%)     | 1.55 mV (0.143%)    | 32.4 mV (3%)     | 30.8 mV          |
+----------+---------------------+---------------------+------------------+------------------+

The worst ``VDD`` node is R27's, ``delaybuf_10_clk`` at (1389.36, 691.23) on
the rail under bank 5 that has no via stacks (RW-4).

3. Runs
=======

R29 ran ``make signoff`` from a fresh clone of cfa63b7 (without the run
``master_reset``) with an empty ``build/`` at 7 threads. R30 ran it from a
fresh clone of d94baf8 the same way, started 27 minutes later, and
``signoff run --release`` on its database. Both sign-off runs ended
"SIGNOFF PASS westbury_zdr: 29 passed". Every database of R29 and R30
compared (``5_1_grt``, ``5_route``, ``5_6_eco`` and ``6_final.odb``, the
final netlist and DEF) is the same byte for byte.

R27's build folder was no longer at hand, so R30 was compared with R27 by
its records. The figures line of sign-off is R27's apart from
``power_mw``, and ``scripts/report_excerpts.py`` gives R27's excerpts apart
from the drop in mV. The clock balance targets are R27's (2.242, 2.260 and
2.259 ns).

R30's figures beside R27's are given below.

+----------------------------------+------------------------------+------------------------------+
| Figure                           | R27 (commit 9049d61)         | R30 (commit d94baf8)         |
+==================================+==============================+==============================+
| Sign-off verdict                 | PASS, 29 checks (release 30) | PASS, 29 checks (release 30) |
+----------------------------------+------------------------------+------------------------------+
| Bench runs                       | 11                           | 12 (``master_reset`` added)  |
+----------------------------------+------------------------------+------------------------------+
| Setup, ``func`` slow             | +0.217 ns                    | +0.217 ns                    |
+----------------------------------+------------------------------+------------------------------+
| Hold, worst                      | +0.065 ns (fast)             | +0.065 ns (fast)             |
+----------------------------------+------------------------------+------------------------------+
| Cell area                        | 613,752 um2 (33,814 cells)   | 613,752 um2 (33,814 cells)   |
+----------------------------------+------------------------------+------------------------------+
| ``clk`` skew, slow and fast      | 0.108 and 0.120 ns           | 0.108 and 0.120 ns           |
+----------------------------------+------------------------------+------------------------------+
| Power at the workload            | 64.11 mW (typical)           | 53.44 mW (slow)              |
+----------------------------------+------------------------------+------------------------------+
| Drop, ``VDD`` and ``VSS``        | 4.40 and 1.67 mV (typical)   | 4.04 and 1.55 mV (slow)      |
+----------------------------------+------------------------------+------------------------------+
| Read-back, largest difference    | +0.045, +0.017, +0.008 ns    | +0.045, +0.017, +0.008 ns    |
+----------------------------------+------------------------------+------------------------------+

``make clock-report``, ``make area-report`` and ``make electrical-report``
on R30's database print R27's reports line for line
(``r30_clock_report.txt``, ``r30_area.txt``, ``r30_electrical.txt``), and
the read-back's slacks, the scan chain lengths, the slice report and the
stricter antenna deck give R27's results. R30's own checks all passed
("make signoff: all steps passed"). The layout picture drawn from R30's
final image is R27's pixel for pixel.

On this machine the rebuild to GDS took 169 minutes at 7 threads beside R29
(R27: 95 minutes), and the sign-off run 30 minutes.
