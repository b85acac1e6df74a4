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

Hold, DRC and routing are not run yet; the flow ends at detailed placement.

2. Records
==========

The record of each run that decided something is in its own file:

* ``p1_p2_placement.rst``: first placement, synthesis mapping, lane count.
