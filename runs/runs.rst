=======================
Westbury-ZDR run record
=======================

1. Runs
========

Each run below was made with ``make place`` at 8 threads on the commit named,
from RTL to ``3_place.odb``. Timing is setup at the slow corner
(1.08 V, 125 C) in ``func`` mode with placement parasitics and ideal clocks.
Overflow is that of the congestion estimate made by a global route at the end
of placement. Area is placed standard-cell area (no macros).

+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+
| Run  | LANES   | Stage     | WNS (ns) | TNS    | Hold    | Overflow | DRC     | Area      | Utilization          |
+======+=========+===========+==========+========+=========+==========+=========+===========+======================+
| P1   | 7       | placement | +0.195   | 0      | not run | 0        | not run | 522,489   | 53.6% of 2.087 mm2   |
+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+
| P2   | 8       | placement | +0.097   | 0      | not run | 0        | not run | 595,330   | 53.6% of 2.167 mm2   |
+------+---------+-----------+----------+--------+---------+----------+---------+-----------+----------------------+

Runs R1 to R6 go on from P2 to routing and GDS with ``make signoff`` at 8
threads. Their timing is sign-off's where a sign-off run was made (R3, R4,
R6; R5 by ``--only electrical,rtl,slack``), with extracted parasitics at every
corner, and the flow's own figure otherwise. WNS and TNS are setup at the slow
corner in ``func``, hold is the worst over both modes and all corners, and area
is placed standard-cell area without fill.

+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| Run  | LANES   | Stage         | WNS (ns) | TNS     | Hold    | Overflow | DRC     | Area      | Utilization          |
+======+=========+===============+==========+=========+=========+==========+=========+===========+======================+
| R1   | 8       | global route  | +0.036   | 0       | +0.041  | 61       | not run | 670,103   | 57.1% of 2.167 mm2   |
|      |         | (failed)      | (trees)  |         | (trees) |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R2   | 8       | global route  | +0.046   | 0       | +0.048  | 15       | not run | 672,703   | 56.1% of 2.209 mm2   |
|      |         | (failed)      | (trees)  |         | (trees) |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R3   | 8       | GDS, sign-off | -0.634   | -9.403  | -0.061  | 0        | 114,216 | 672,161   | 56.1% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R4   | 8       | GDS, sign-off | +0.001   | 0       | +0.076  | 0        | 0       | 677,600   | 56.3% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R5   | 8       | GDS, partial  | -0.012   | -0.012  | +0.078  | 0        | not run | 677,566   | 56.3% of 2.209 mm2   |
|      |         | sign-off      |          |         |         |          |         |           |                      |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+
| R6   | 8       | GDS, sign-off | +0.062   | 0       | +0.080  | 0        | 0       | 678,177   | 56.4% of 2.209 mm2   |
+------+---------+---------------+----------+---------+---------+----------+---------+-----------+----------------------+

2. Records
==========

The record of each run that decided something is in its own file:

* ``p1_p2_placement.rst``: first placement, synthesis mapping, lane count.
* ``r1_r6_first_pass.rst``: scan stitching, global-route overflow, antennas, the first sign-off runs and the timing ECO (R1 to R6).
