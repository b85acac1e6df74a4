==============================================
Runs P1 and P2: first placement and lane count
==============================================

1. Synthesis mapping
====================

The first synthesis used Yosys's stock ``synth`` and ABC scripts. The adders and
subtracters came out as ripple chains, and the divider in ``zdr_peak_fit``
missed the 7.27 ns clock by about 5.4 ns before placement, with the lane
accumulators close behind. The flow now maps carries onto a Sklansky prefix
tree (``-extra-map +/choices/sklansky.v``), skips the generic ABC pass that
turned the trees back into chains, and maps with a delay-driven ABC script
(``flow/westbury_zdr/setup.tcl``). Every path then met with about 1.3 ns to
spare before placement, for 19% more cell area before the ABC buffers are
removed.

2. Lane count
=============

The cell count of the first full synthesis set the lane count. Buffers and tie
cells are left out of the count.

+--------+---------------+--------+-------------------+
| LANES  | Logic cells   | Flops  | Difference to plan|
+========+===============+========+===================+
| 7      | 28,941        | 3,853  | -3,059            |
+--------+---------------+--------+-------------------+
| 8      | 31,802        | 4,054  | -198              |
+--------+---------------+--------+-------------------+

``LANES`` is therefore 8.

3. Placement
============

P1 (LANES 7) placed with a worst setup slack of +0.195 ns. P2 (LANES 8, the
rotation network with per-lane one-hot selects) placed with +0.097 ns and no
global-route overflow. The worst paths of P2 start at one register of the
live-bin delay line and end in the lanes' first product stage::

    Startpoint: u_stream_in.lane_real_q[92]
    Endpoint: g_lane[3].u_lane.partial_carry_q[12]
                                         0.097   slack (MET)

The RTL keeps one copy of the last live-bin stage per lane, but Yosys merges
the identical registers into one, which then drives all eight lane columns.
That costs about 1.2 ns on this path. Keeping the copies apart in synthesis is
the next change for this path. The other near paths are the core reset
synchronizer's fanout to the synchronous-reset valid bits (about 700 loads
over the whole die, +0.19 to +0.7 ns), the SRAM read into the bank output
registers (+0.73 ns, of which 5.65 ns is the macro's clock-to-output) and the
divider remainder (+0.61 ns).

Before the scan enable was freed for repair, ``scan_en`` kept its 3,812 loads
unbuffered because case analysis holds it, an SRAM ``A_MEN`` pin saw a 7.2 ns
slew, and the design read -2.98 ns. The flow now frees ``scan_en`` during
placement and repair.

4. Not run
==========

Clock trees, hold repair, routing, extraction and the sign-off timing are not
run yet. The figures above rest on placement parasitics and ideal clocks. The
SRAM figures rest on the kit's Liberty views.
