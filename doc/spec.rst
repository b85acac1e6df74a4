.. ----------------------------------------------------------------------------
.. spec.rst  Westbury-ZDR specification, floorplan and clocking
.. ----------------------------------------------------------------------------

==========================
Westbury-ZDR Specification
==========================

1. Design
=========

Westbury-ZDR measures the axial drift of a two-photon microscope and closes its
focus servo. The chip's transform block streams each imaged plane as 256 complex
bins of its low-frequency half-band. The block correlates the plane against a
window of reference planes held in eight SRAM banks, refines the best match to a
fraction of a plane with a parabola fit, and turns that offset into a 16-bit
focus code for the actuator DAC interface. Configuration and status use
AXI4-Lite, and the ports and registers are specified in the Westbury-ZDR
Interface document.

The block scores one plane per 256 core cycles, back to back. Its focus code is
valid at most 30 core cycles after the plane's last beat is accepted, without
backpressure. The results are bit-exact to the reference model
(``tb/zdr_model.sv``), which implements section 2.

The block is hardened flat on IHP SG13G2 as one level, and its top module is
``westbury_zdr``. The parameter ``LANES`` is the number of correlation lanes and
so the width of the window. Values from 5 to 8 are legal, and ``LANES`` is 8. The outline follows the lane count through the cell area
(section 8.1).

The plan was 7 lanes and about 32,000 logic cells. Trial synthesis of the full
RTL with the project's flow gave 28,941 logic cells at ``LANES`` 7 and 31,802 at
8 (buffers and ties aside), so ``LANES`` is set to 8, the value nearest the
planned size.

The RTL units are listed below, one module per file.

+----------------------+-----------+----------------------------------------------------+
| Module               | Count     | Contents                                           |
+======================+===========+====================================================+
| ``zdr_stream_in``    | 1         | Input register, framing, capture packing, plane    |
|                      |           | context, bank requests, live-bin delay line        |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_bank``         | 8         | Request and write data registers, SRAM wrapper,    |
|                      |           | output register                                    |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_sram_256x48``  | 8         | Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist``     |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_rotate``       | 1         | 8-to-LANES rotation of 48-bit words in two         |
|                      |           | register stages                                    |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_lane``         | LANES     | Two 12 x 12 signed products (radix-4 Booth,        |
|                      |           | compressor tree), 40-bit accumulator, score        |
|                      |           | register                                           |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_peak_fit``     | 1         | Best lane, edge flag, parabola vertex divider,     |
|                      |           | servo error                                        |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_servo``        | 1         | Four-depth PI state, saturation, slew limit, focus |
|                      |           | output register                                    |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_regs``         | 1         | AXI4-Lite slave and register file on ``aclk``      |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_reset_sync``   | 2         | Two-flop reset synchronizer, one for each clock    |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_clock_gate``   | per group | Wrapper of ``sg13g2_slgcp_1``                      |
+----------------------+-----------+----------------------------------------------------+
| ``zdr_pkg``          |           | Plane context type and register addresses          |
+----------------------+-----------+----------------------------------------------------+
| ``westbury_zdr``     | 1         | Top level with the bank and lane instances         |
+----------------------+-----------+----------------------------------------------------+

2. Function
===========

2.1 Number formats
------------------

The formats and ranges of the values that the datapath carries are given below.
Each width holds the full range of its value, and only the integrator and the
code saturate (section 2.6).

+------------------------------+--------------------------------+--------------------------------+
| Quantity                     | Format                         | Range                          |
+==============================+================================+================================+
| Live and reference bin part  | 12-bit two's complement        | -2,048 to 2,047                |
+------------------------------+--------------------------------+--------------------------------+
| Term re x re + im x im       | 25-bit signed                  | -8,384,512 to 8,388,608        |
+------------------------------+--------------------------------+--------------------------------+
| Lane accumulator             | 40-bit signed                  | wider than the score range     |
+------------------------------+--------------------------------+--------------------------------+
| Score C[k]                   | 33-bit signed                  | -2,146,435,072 to              |
|                              |                                | 2,147,483,648                  |
+------------------------------+--------------------------------+--------------------------------+
| Margins a and b              | 35-bit signed                  | 0 to 4,293,918,720             |
+------------------------------+--------------------------------+--------------------------------+
| Divisor a + b                | 35-bit signed                  | 1 to 8,587,837,440             |
+------------------------------+--------------------------------+--------------------------------+
| Offset d                     | Q1.10, 11-bit signed           | -512 to 512 (-0.5 to 0.5       |
|                              |                                | plane)                         |
+------------------------------+--------------------------------+--------------------------------+
| Servo error e                | 16-bit signed, 1/1024 plane    | -10,752 to 3,584 at LANES 8    |
+------------------------------+--------------------------------+--------------------------------+
| Gains KP and KI              | Q2.14, 16-bit signed           | -2.0 to 1.99994                |
+------------------------------+--------------------------------+--------------------------------+
| Integrator I                 | 24-bit signed, 8 fraction bits | -8,388,608 to 8,388,607        |
|                              | of a code                      |                                |
+------------------------------+--------------------------------+--------------------------------+
| BASE_CODE, SLEW, focus code  | 16-bit unsigned                | 0 to 65,535                    |
+------------------------------+--------------------------------+--------------------------------+

2.2 Reference stack
-------------------

The stack holds 16 reference planes of 256 bins. Plane p (0 to 15) is stored in
bank p mod 8 at word address {p[3], bin[7:1]}, two bins to a word, with the
layout below.

+--------------+------------------------------------------+
| Word bits    | Content                                  |
+==============+==========================================+
| [11:0]       | Real part of the even bin                |
+--------------+------------------------------------------+
| [23:12]      | Imaginary part of the even bin           |
+--------------+------------------------------------------+
| [35:24]      | Real part of the odd bin                 |
+--------------+------------------------------------------+
| [47:36]      | Imaginary part of the odd bin            |
+--------------+------------------------------------------+

The stack is captured from the stream at session start. A capture is requested
through the COMMAND register and takes the next 16 good planes as planes 0 to 15
in arrival order (the first plane taken is defined in Interface, section 6). A
word is written when its odd bin is accepted. A plane that the framing rule
drops is taken again, into the same slot, from the next plane. When plane 15 is
complete, at the ``clk`` edge after the one that accepts its last beat, the
stack is marked valid and CAPTURE_BUSY clears. The plane that follows is scored
even when it comes back to back. Captured planes are not scored.

The SRAM contents survive a core reset, but the stack is marked invalid until a
new capture completes.

2.3 Window and clamp
--------------------

The first beat of a plane gives its depth and its requested window base
(Interface, section 2.1). The
base used is the requested base limited to 16 - LANES, and the plane is marked
clamped when the requested base is larger. Lane k (0 to LANES - 1) scores the
plane against stack plane base_used + k, which it reads from bank
(base_used + k) mod 8 at address {(base_used + k)[3], bin[7:1]}. The rotation
network gives lane k the word of that bank, selected by base_used[2:0]. A bank
outside the window is not enabled.

2.4 Scores
----------

Each lane forms the real part of the live bin times the conjugate of the
reference bin, summed over the plane without rounding::

    C[k] = sum over n = 0..255 of  re_live[n] * re_ref[n] + im_live[n] * im_ref[n]

The 40-bit accumulator is cleared by the first bin of a plane. The score
register keeps 33 bits, and the best-lane compare uses all of them.

2.5 Peak and fit
----------------

The best lane m is the lane with the largest score, and the lowest index on a
tie. When m is 0 or LANES - 1 the peak lies at the window edge. The fit is then
skipped, the offset d is 0 and the result is flagged as an edge peak. Otherwise
the offset is::

    a = C[m] - C[m-1]
    b = C[m] - C[m+1]
    d = round(512 * (a - b) / (a + b))

where round goes to the nearest integer, with ties away from zero. d is the
parabola vertex (a - b) / (2(a + b)) in Q1.10. Because ties go to the lower
index, a is above 0 for an interior peak and b is not negative, so a + b is never
0 and d lies in [-512, 512].

2.6 Servo
---------

The servo error is the vertex position relative to the centre of the requested
window, in 1/1024 of a plane::

    e = 1024 * (base_used + m - base_requested) - 512 * (LANES - 1) + d

Each of the four depths has an integrator I and a last code L, with a
flag that marks L as set. For a plane of depth j, with KP, KI, SLEW and
BASE_CODE from the plane's context (section 3.2), the servo computes::

    P     = (KP * e) >>> 14
    I[j]  = sat24(I[j] + ((KI * e) >>> 6))
    raw   = sat16u(BASE_CODE + P + (I[j] >>> 8))
    start = L[j] if set, else BASE_CODE
    code  = start + clamp(raw - start, -SLEW, +SLEW)
    L[j]  = code, marked set

The shift ``>>>`` is arithmetic and rounds toward minus infinity. sat24 limits
to the 24-bit signed range, sat16u to 0 to 65,535, and the raw code uses the
updated integrator. An edge peak updates the servo with d = 0. The code is sent
on the focus link with the plane's depth.

A core reset clears the integrators to 0 and marks the last codes unset, so a
depth's first code after the reset stays within SLEW of its BASE_CODE. Note that
a SLEW of 0 holds each depth at its start value.

3. Pipeline and latency
=======================

3.1 Pipeline
------------

The datapath does not stall inside a plane, and each stage carries a valid bit.
The read of bins 2j and 2j+1 is issued when bin 2j is accepted, so a bank is read
at most once every two cycles. The live bin waits in a five-stage delay line
that matches the reference path. The register stages are listed below against
the clock edge, counted from the edge that accepts the plane's last beat
(edge 0).

+-----------+------------------------------------------------+--------------------+
| Edge      | Register stage                                 | Unit               |
+===========+================================================+====================+
| 0         | Input register (last beat accepted)            | ``zdr_stream_in``  |
+-----------+------------------------------------------------+--------------------+
| 1         | Bank address register                          | ``zdr_bank``       |
+-----------+------------------------------------------------+--------------------+
| 2         | SRAM read                                      | ``zdr_bank``       |
+-----------+------------------------------------------------+--------------------+
| 3         | Bank output register                           | ``zdr_bank``       |
+-----------+------------------------------------------------+--------------------+
| 4         | Rotation stage 1                               | ``zdr_rotate``     |
+-----------+------------------------------------------------+--------------------+
| 5         | Rotation stage 2, lane word (live bin from the | ``zdr_rotate``     |
|           | delay line)                                    |                    |
+-----------+------------------------------------------------+--------------------+
| 6         | Partial products compressed to sum and carry   | ``zdr_lane``       |
+-----------+------------------------------------------------+--------------------+
| 7         | Final add                                      | ``zdr_lane``       |
+-----------+------------------------------------------------+--------------------+
| 8         | Accumulate, 40-bit add with clear              | ``zdr_lane``       |
+-----------+------------------------------------------------+--------------------+
| 9         | Score register                                 | ``zdr_lane``       |
+-----------+------------------------------------------------+--------------------+
| 10        | Best-lane select                               | ``zdr_peak_fit``   |
+-----------+------------------------------------------------+--------------------+
| 11        | Neighbour gather                               | ``zdr_peak_fit``   |
+-----------+------------------------------------------------+--------------------+
| 12        | a, b, numerator and denominator                | ``zdr_peak_fit``   |
+-----------+------------------------------------------------+--------------------+
| 13 to 18  | Divide, two quotient bits a cycle              | ``zdr_peak_fit``   |
+-----------+------------------------------------------------+--------------------+
| 19        | Round, servo error                             | ``zdr_peak_fit``   |
+-----------+------------------------------------------------+--------------------+
| 20 to 23  | Gain products, integrator, code and slew clamp | ``zdr_servo``      |
+-----------+------------------------------------------------+--------------------+
| 24        | Focus output register, ``m_focus_valid`` high  | ``zdr_servo``      |
+-----------+------------------------------------------------+--------------------+

The focus code is valid 24 cycles after the last beat, which leaves 6 of the 30
allowed cycles for pipelining that placement may ask for. The RTL can place a
step a cycle earlier or later, so the bound that verification holds is the 30
cycles, which the testbench reports as ``focus_latency_cycles``. The figure
counts from the edge that accepts the last beat to the first edge at which
``m_focus_valid`` is seen high, which is edge 25. A plane takes
256 beats at one beat a cycle, and the next plane's first beat can be accepted
in the cycle after the last beat, so the interval between planes is 256 cycles
(``plane_interval_cycles``).

3.2 Plane context
-----------------

Two planes overlap in the pipeline for 24 cycles, so each plane carries a
context of its own. The context is latched at the plane's first beat and holds the depth,
the requested and used base, the clamp flag, KP, KI, SLEW and the BASE_CODE of
the plane's depth. At the last beat it is copied to a second register, which the
score stage and the servo read. The copy is needed because the next plane's
first beat can follow one cycle after the last beat, while the finished plane's
scores are taken nine cycles later. The rotation select travels with each read
request. No stage reads a configuration register directly.

3.3 Backpressure
----------------

A finished code waits in the focus output register until the link takes it. At
most two scored planes are outstanding, one in the focus output register and one
at the fit output. The last beat of the next scored plane then waits on
``s_axis_tready`` (Interface, section 2.4), so no result is overwritten.
Without backpressure the stream is not held.

4. Clocks and modes
===================

4.1 Clocks
----------

The block has two clocks, listed below.

+----------+--------------+--------------+----------------------------------------------+
| Clock    | Frequency    | Period       | Domain                                       |
+==========+==============+==============+==============================================+
| ``clk``  | 137.5 MHz    | 7.2727 ns    | Stream, banks, lanes, fit, servo, focus link |
+----------+--------------+--------------+----------------------------------------------+
| ``aclk`` | 68.75 MHz    | 14.5454 ns   | AXI4-Lite slave and register file            |
+----------+--------------+--------------+----------------------------------------------+

``aclk`` is made from the source of ``clk``, divided by two, and its rising
edges coincide with every other rising edge of ``clk``. The two clocks are timed
as one synchronous pair. Registers cross between them directly, without
synchronizers, as listed below.

+----------------+------------------------------------+----------------------------------------+
| Direction      | Signals                            | Rule                                   |
+================+====================================+========================================+
| aclk to clk    | KP, KI, SLEW, BASE_CODE0 to        | Read only when a plane's first beat is |
|                | BASE_CODE3                         | latched                                |
+----------------+------------------------------------+----------------------------------------+
| aclk to clk    | Capture request                    | Pulse of one aclk cycle, the core acts |
|                |                                    | on its rising edge                     |
+----------------+------------------------------------+----------------------------------------+
| clk to aclk    | Stack valid, capture busy, core    | Levels, sampled at the read handshake. |
|                | reset, RESULT, PLANES              | Core reset and capture busy are also   |
|                |                                    | sampled at every edge, for the write   |
|                |                                    | channel and CAPTURE_LOST               |
+----------------+------------------------------------+----------------------------------------+
| clk to aclk    | Edge peak, base clamped, framing   | Pulses held for two clk cycles, so an  |
|                | error, no stack                    | aclk edge samples each                 |
+----------------+------------------------------------+----------------------------------------+

Each clock has its own tree, and both trees are built to the same insertion
delay. The skew that the chip may add between the two clock pins is limited in
Integration Notes, section 1, and budgeted in section 10.4.

4.2 Modes
---------

The block is timed in the two modes below.

+----------+--------------+--------------+------------+--------------+--------------------------+
| Mode     | clk          | aclk         | scan_en    | test_mode    | Resets                   |
+==========+==============+==============+============+==============+==========================+
| func     | 7.2727 ns    | 14.5454 ns   | 0          | 0            | Through the              |
|          |              |              |            |              | synchronizers            |
+----------+--------------+--------------+------------+--------------+--------------------------+
| shift    | 50 ns        | 50 ns        | 1          | 1            | Held inactive            |
+----------+--------------+--------------+------------+--------------+--------------------------+

4.3 Clock gates
---------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``zdr_clock_gate``. They sit on
the bank request, write data and output registers, the rotation stages, the lane
pipeline registers, each depth's servo state, each byte of the configuration
registers and the read data register. The test enable of each gate is
``test_mode``. A gate in front of a register that has a reset also opens while
the reset is asserted, because the resets are synchronous and the register must
be clocked to clear.

5. Resets
=========

5.1 Scheme
----------

Each reset port passes a two-flop synchronizer on its clock, built from
plain flops. The domain reset is the inverted output of the second stage, and
every register of the domain that has a reset uses it synchronously. No flop in
the block has an asynchronous reset. A reset is therefore asserted and released
on an edge of its clock, and a register that the other clock reads changes
only on an edge. Data registers whose meaning is carried by a valid bit have no
reset.

While ``test_mode`` is 1 the domain reset is taken straight from the port, so
the tester controls it in capture cycles, whatever was shifted into the
synchronizer flops. During shift every flop loads its scan input, so no reset
can act there.

A domain is in reset while its domain reset is asserted. What its ports do then
and after release is given in Interface, section 7.

5.2 Effect
----------

Each reset acts on its domain alone, as listed below. When both are
asserted, each acts as listed, and their order of assertion and release is free.

+--------------+------------------------------------------+--------------------------------+
| Reset        | Returns to reset state                   | Keeps                          |
+==============+==========================================+================================+
| ``rst_n``    | Stream framing (next beat is beat 0),    | SRAM contents, configuration   |
|              | capture state (a requested or running    | registers, sticky STATUS bits, |
|              | capture is cancelled, and CAPTURE_LOST   | AXI4-Lite transactions         |
|              | set as in Interface, section 6), stack   |                                |
|              | valid flag, the datapath valid bits,     |                                |
|              | outstanding-result count, each depth's   |                                |
|              | integrator (0) and last-code flag        |                                |
|              | (unset), focus output register (valid 0, |                                |
|              | code 0, depth 0), RESULT and PLANES (0)  |                                |
+--------------+------------------------------------------+--------------------------------+
| ``aresetn``  | Configuration registers (reset values in | All core state, the context of |
|              | Interface, section 5), sticky STATUS     | planes already started         |
|              | bits, the pending write and read         |                                |
+--------------+------------------------------------------+--------------------------------+

After an AXI4-Lite reset alone the core keeps running. A plane in flight
finishes with the context it latched, and later planes take the reset values of
the configuration registers. An AXI4-Lite reset does not cancel a capture
request that has been accepted.

5.3 Minimum length
------------------

Each reset port must be held low for at least the time below.

+--------------+--------------------------+------------+
| Reset        | Minimum low time         | Time       |
+==============+==========================+============+
| ``rst_n``    | 8 cycles of ``clk``      | 58.2 ns    |
+--------------+--------------------------+------------+
| ``aresetn``  | 8 cycles of ``aclk``     | 116.4 ns   |
+--------------+--------------------------+------------+

The length follows from what the reset must clear:

* The synchronizer passes the port's fall after two edges, or three when the
  fall meets the first flop inside its setup and hold window. The domain reset
  then stays asserted for as many edges as the port stays low, give or take one.
* One edge with the domain reset asserted clears the domain's registers,
  including the gated ones.
* A core reset must outlast the capture request pulse of two ``clk`` cycles, so
  that a request accepted just before the reset is not acted on after it.
* The ``aclk`` side must sample a core reset at one edge at least, to show
  CORE_RESET and set CAPTURE_LOST, which takes two ``clk`` edges.

Three edges of the domain's clock are therefore enough. Eight cycles leave
at least seven asserted edges. A shorter pulse may be missed, or may clear the
core without the ``aclk`` side seeing it, and is outside this specification.

6. Test
=======

The block has full scan. Every flop is replaced by its scan twin from the
``sg13g2_sdfrbpq`` family at the floorplan, and the chains are stitched after
global placement by location. There are eight chains, each within one clock
domain, as below.

+------------+----------+----------------------+------------------------------------------+
| Chains     | Clock    | Ports                | Length                                   |
+============+==========+======================+==========================================+
| 0 to 6     | clk      | ``scan_in[6:0]``,    | Balanced to within 10% of each other     |
|            |          | ``scan_out[6:0]``    |                                          |
+------------+----------+----------------------+------------------------------------------+
| 7          | aclk     | ``scan_in[7]``,      | All ``aclk`` flops (about a tenth of the |
|            |          | ``scan_out[7]``      | flops of ``clk``)                        |
+------------+----------+----------------------+------------------------------------------+

The flops of a clock are cut into strips of equal count from west to east, one
strip a chain. A chain climbs the west half of its strip in rows of 20 um and
comes back down the east half, so it starts and ends near the scan pins on the
south edge. Each reset synchronizer leads its domain's first chain, first stage
ahead of second, so no chain ends on a first stage and a first stage feeds only
its own second stage. Each chain ends on a data register without a reset, so
``scan_out`` is defined in shift mode only.

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 20 MHz and
the resets are held inactive. ``test_mode`` opens the clock gates and takes
each domain reset straight from its port (section 5.1). ``scan_en`` forces the
SRAMs' ``A_MEN`` low, so shifting cannot write the stack. The SRAMs are not on
the chains, and their BIST ports are tied inactive. In functional mode
``scan_en`` and ``test_mode`` are 0.

7. Memories
===========

Each bank is one ``RM_IHPSG13_1P_256x48_c2_bm_bist``, a single-port macro of 256
words of 48 bits with a one-cycle access. It measures 596.48 by 118.78 um
(70,849.89 um2). In each bank the macro is the instance ``u_sram`` of the
``zdr_sram_256x48`` wrapper, and its pins are connected as below.

+------------------+----------------------------------------------------+
| Macro pin        | Connection                                         |
+==================+====================================================+
| ``A_CLK``        | ``clk``                                            |
+------------------+----------------------------------------------------+
| ``A_MEN``        | Request valid, forced low while ``scan_en`` is 1   |
+------------------+----------------------------------------------------+
| ``A_WEN``        | Request is a write                                 |
+------------------+----------------------------------------------------+
| ``A_REN``        | Request is a read                                  |
+------------------+----------------------------------------------------+
| ``A_ADDR``       | Address register                                   |
+------------------+----------------------------------------------------+
| ``A_DIN``        | Write data register                                |
+------------------+----------------------------------------------------+
| ``A_DOUT``       | Output register at the macro pins                  |
+------------------+----------------------------------------------------+
| ``A_BM``         | All ones                                           |
+------------------+----------------------------------------------------+
| ``A_DLY``        | 1, as the kit's datasheet recommends               |
+------------------+----------------------------------------------------+
| ``A_BIST_*``     | 0, including ``A_BIST_CLK`` and ``A_BIST_EN``      |
+------------------+----------------------------------------------------+

The macro's slow-corner clock-to-output is 5.26 to 5.57 ns, so its output goes
straight into a register placed at its pins, and the rotation network starts
from that register. A bank is read once for each pair of bins. A capture writes
one word for each pair of bins into one bank. Reads and writes do not meet on a
bank, because a plane is either scored or captured. The last read of a scored
plane reaches its SRAM two edges after the plane's beat 254 is accepted. The
first write of a following captured plane is made when its beat 1 is accepted,
and reaches the SRAM at least three edges after that read.

8. Floorplan
============

8.1 Outline
-----------

The outline is a 1.5:1 rectangle (width 1.5 times height) at 56% utilization,
where utilization is the placed standard-cell and macro area over the core
area. Version 1.3 takes it from the routed cell area of run R18, its release
run, which has 613,668 um2 of standard cells beside 566,799 um2 of SRAM::

    core area = (613,668 um2 + 8 * 70,849.89 um2) / 0.56 = 2,107,978 um2

On the site (0.48 um) and row (3.78 um) grids this is a core of 1,780.32 by
1,186.92 um (314 rows, 3,709 sites), inside a die of 1,820.64 by 1,232.28 um,
or 2,243,539 um2. Any cell area from 612,800 to 620,350 um2 gives the same
rows and sites. The core was first drawn from the 615,000 um2 that the area
recovery aimed at, and run R18 ran on it at 55.9% utilization. The locked limit on the die area is
2,356,920 um2. The core margins of 20.16 um (x) and 22.68 um (y) hold the
core ring and put the core's corner on the site, row and track grids.

Versions 1.0 to 1.2 had a core of 1,825.92 by 1,217.16 um (322 rows) in a die
of 2,356,165 um2, fixed at RTL freeze (section 11.4) from the 678,177 um2 of
standard cells of the first routed block, run R6. Version 1.3 recovers that
area at its causes: tie cells shared by nearby pins (section 11.5), logic
mapped for area under the delay target (section 11.6), repair at global route
without margins (section 11.2), fewer hold delay cells and downsizing on the
routed database (section 11.3), and a clock tree without dummy loads
(section 11.1). Runs R1 to R6 sized the core from the synthesized cell area
grown by a factor of 1.20. The first estimate of the plan took 32,000 cells
of about 17 um2 and a factor of 1.15, for a core of 1,787 by 1,191 um.

8.2 Arrangement
---------------

The floorplan follows the data flow from west to east, as sketched below.

::

    north: AXI4-Lite pins
    +-----------------+------------------------------+-----------------+
    | stream in,      | register file (aclk)         | peak and fit,   |
    | capture         | live-bin spine, west to east | servo, output   |
    |                 |                              |                 |
    | bank 0  (R0)    |                              | bank 4  (R0)    |
    |== pin channel ==|  LANES bit-sliced lane       |== pin channel ==|
    | bank 1  (MX)    |  columns, rotation stage 1   | bank 5  (MX)    |
    | bank 2  (R0)    |  at the channel mouths       | bank 6  (R0)    |
    |== pin channel ==|                              |== pin channel ==|
    | bank 3  (MX)    |                              | bank 7  (MX)    |
    +-----------------+------------------------------+-----------------+
    west: stream pins      south: clocks, resets, test      east: focus pins

The live-bin broadcast runs from the stream unit along the top of the lane
region and down each lane column to its two multipliers. The focus result
crosses above the east column to the output registers at the east edge. Signals
use Metal1 to Metal5 only. The pins are placed on the edges given in Interface,
section 1.

8.3 Bank columns
----------------

Each column holds four banks against its core edge as two face-to-face pairs.
In the west column bank 0 (R0) stands above bank 1 (MX), and bank 2 (R0) above
bank 3 (MX). Banks 4 to 7 stand likewise in the east column. The macro's pins
lie on its lower edge in R0, so both pin rows of a pair face the 90 um channel
between them.

A column is 4 x 118.78 + 2 x 90 = 655 um tall, against a core height of 1,187
um. The remaining 532 um of each side holds the stream and capture unit (west)
and the fit, servo and focus output (east). A channel holds the request, write
data and output registers of its two banks (216 scan flops, 13,700 um2), their
hold delay cells (about 2,800 um2, section 10.5) and their clock gates. That is
about 31% of the channel's 53,700 um2. Each bank's 48-bit bus leaves its channel
mouth on Metal3 and Metal5 toward the lanes, so no bank bus crosses an SRAM.
Rotation stage 1 is placed at the mouths. The channel was 80 um in the plan.
Global routing then overflowed at the mouth of the west upper channel, where the
bank buses, the rotation stage and the stream unit meet (runs R1 and R2), so the
channel is 90 um.

The SRAM's data outputs (``A_DOUT``) may drive at most 64 fF at every corner,
which leaves no room for a wire across the channel. Each bit of a bank's
output register (``read_word_q``) is therefore placed by
``scripts/slice_place.tcl`` right under its pin (R0 bank) or over it (MX
bank), in the two rows next to the keep-out, with even bits in the nearer row
and odd bits in the other. The pins stand 11.24 um apart and a scan flop is
16.8 um wide, so the two rows are needed. The 384 sites join the lane sites in
the slice report (section 8.4). In run R6, where the placer chose these
registers' places, bank 0's outputs drove up to 73.3 fF at the typical corner.

8.4 Lane columns
----------------

The lane region between the bank columns is 1,780.32 - 2 x 596.48 = 587.4 um
wide, or 567.4 um inside the macro halos. Lane k occupies column k, at a pitch
of the region's width over LANES, 70.9 um at LANES 8. A scan flop is 16.8 um
wide, so no more than four registers stand side by side (67.2 um), which
leaves the rest of the column for the Booth recoders, compressor tree and
adders.

The lane's registers are placed in tiers along its column, from top to bottom
in pipeline order. A tier holds up to four registers at fixed x offsets, with
bit i on row i of 3.78 um. The tiers of one lane are listed below.

+--------+------------------------------------------------------------+----------+
| Tier   | Registers (bits)                                           | Rows     |
+========+============================================================+==========+
| 1      | Lane word (48), live bin real (12) and imaginary (12),     | 48       |
|        | bin valid, odd, first and last (1 each, in one slot)       |          |
+--------+------------------------------------------------------------+----------+
| 2      | Partial sum (25), partial carry (21), product (25)         | 25       |
+--------+------------------------------------------------------------+----------+
| 3      | Accumulator (33), score (33)                               | 33       |
+--------+------------------------------------------------------------+----------+

The live bin and its control bits are held once per lane (``lane_*_q`` in the
stream unit), so that the broadcast along the top of the lane region is a
wire of its own cycle and each lane's multipliers start from registers in
their own column. Synthesis would merge the eight equal copies into one
register, so the flow marks them to be kept. In run R6, where they had been
merged, the worst setup path started at that single register.

The sites are placed by ``scripts/slice_place.tcl`` and fixed before global
placement, and the multiply and adder logic is placed around them.
``scripts/slice_report.tcl`` reports each register's distance from its site
in the routed database, for the lane registers and the bank output registers
apart, and none may exceed 5 um.

9. Power grid
=============

The grid uses Metal5 straps (horizontal) and TopMetal1 straps (vertical), with a
core ring on both layers and Metal1 rails along the cell rows. Over each SRAM,
Metal5 straps cross the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins,
and ``VDDARRAY!`` is joined to ``VDD``. The TopMetal1 straps are the block's
supply pins, and TopMetal2 is left to the chip. The static drop at the slow
corner (1.08 V, 125 C) must stay within 3% of the supply on each rail, together
with the chip's drop up to the supply pins, measured from those pins with the
activity of the sustained workload.

In runs R11 and R12 the ``VDD`` rail at the top of the rows under banks 1
and 5, 0.46 um below their keep-out, had no via stack across either bank
column, so about 600 um of 0.44 um rail on each side was fed from its two
ends only. In R12 the routed clock balance placed about 137 uW of clock
cells in the middle of the west span, and the drop on ``VDD`` rose from
0.20% to 0.43%, with its worst node on that rail. Version 1.3 builds the grid
with each bank's halo 1 um inside its 10 um keep-out, on the reading that
the generator drops a stack whose pad crosses a halo, but the rail (at
y = 691.74 um on the version 1.3 outline) still has no stack across the bank
columns. Rebuilding the grid of R18's floorplan database showed that the
halo is not the cause: with the banks' halos at 0, 5 or 9 um, without the
placement blockages, without ``-grid_over_boundary``, with the SRAM straps
10 um further up, or without the SRAM straps or either of the SRAM grid's
connections, the rail stays without stacks; without the SRAM grids, or
with banks 1 and 5 taken out, it gets a stack at each TopMetal1 strap. The
presence of the SRAM grids of banks 1 and 5 thus takes the stacks off the
rail, and why the generator does so was not found. The halo setting is
kept, since the grid of version 1.3 was built and signed off with it, and
has no effect on that rail. Read on R18's floorplan database, one other
rail of the bank columns has no stacks: the ``VSS`` rail at y = 189.00 um
under bank 7, at the same distance from its keep-out, while the same rail
under bank 3 has its stacks, as do the top rails of the rows under banks 0,
2, 4 and 6. The drop stays well within its limit (R30, slow corner: 0.37%
or 4.04 mV on ``VDD``, with its worst node on that rail under bank 5). The straps keep
their pitch on the smaller core of version 1.3, since 75.6 um is 20 rows.

10. Timing budgets
==================

10.1 Corners
------------

The block is timed flat, because it is one level, so this timing is the
sign-off timing. Each mode is timed at the corners below, with 0.22 ns of setup
uncertainty, 50 ps of hold uncertainty and a 5% on-chip variation derate, early
and late, on cells and nets.

+----------+----------------------------+--------------------------+------------------+
| Corner   | Standard cells             | SRAM                     | Checks           |
+==========+============================+==========================+==================+
| slow     | 1.08 V, 125 C              | 1.08 V, 125 C            | Setup and hold   |
+----------+----------------------------+--------------------------+------------------+
| fast     | 1.32 V, -40 C              | 1.32 V, -55 C            | Hold             |
+----------+----------------------------+--------------------------+------------------+

The kit characterizes the SRAM's fast view at -55 C and the cells' at -40 C, so
the fast corner pairs the two.

10.2 Path budgets
-----------------

The budget of each path class at the slow corner is given below. Port budgets
count from the mean clock arrival at the block's registers, so the clock tree's
insertion delay is not part of them.

+--------------------------------+--------------------+------------------------------------------+
| Path                           | Budget             | Derivation                               |
+================================+====================+==========================================+
| Register to register in        | 7.05 ns            | 7.2727 - 0.22                            |
| ``clk``                        |                    |                                          |
+--------------------------------+--------------------+------------------------------------------+
| SRAM clock to output register  | 1.2 ns left        | Section 10.3                             |
|                                | (estimate)         |                                          |
+--------------------------------+--------------------+------------------------------------------+
| Bank output register to        | 7.05 ns            | Wire up to about 1 mm from the channel   |
| rotation stage 1               |                    | mouth                                    |
+--------------------------------+--------------------+------------------------------------------+
| Rotation stage 1 to lane word  | 7.05 ns            | Three levels of 2-to-1 choice on 48      |
|                                |                    | bits, spread over the lane region        |
+--------------------------------+--------------------+------------------------------------------+
| Lane accumulate                | 7.05 ns            | 40-bit add with clear, single-cycle loop |
+--------------------------------+--------------------+------------------------------------------+
| Between ``clk`` and ``aclk``   | 6.90 ns setup,     | Section 10.4                             |
|                                | 0.20 ns hold       |                                          |
+--------------------------------+--------------------+------------------------------------------+
| Stream inputs to first         | 4.15 ns            | 7.2727 - 2.9 outside - 0.22              |
| register                       |                    |                                          |
+--------------------------------+--------------------+------------------------------------------+
| ``s_axis_tready`` from clock   | 4.15 ns            | 7.2727 - 2.9 outside - 0.22              |
+--------------------------------+--------------------+------------------------------------------+
| Focus outputs from clock       | 3.05 ns            | 7.2727 - 4.0 outside - 0.22              |
+--------------------------------+--------------------+------------------------------------------+
| ``m_focus_ready`` to first     | 3.05 ns            | 7.2727 - 4.0 outside - 0.22              |
| register                       |                    |                                          |
+--------------------------------+--------------------+------------------------------------------+
| AXI4-Lite inputs and outputs   | 7.03 ns            | 14.5454 - 7.3 outside - 0.22             |
+--------------------------------+--------------------+------------------------------------------+
| Scan ports in func             | 0.6 x period -     | 40% of the period of the chain's clock   |
|                                | 0.22               | outside                                  |
+--------------------------------+--------------------+------------------------------------------+
| Ports in shift                 | 39.78 ns           | 50 - 10 outside - 0.22                   |
+--------------------------------+--------------------+------------------------------------------+
| Reset ports to first           | 5.0 ns             | Bound on an asynchronous input, no hold  |
| synchronizer flop              |                    | check                                    |
+--------------------------------+--------------------+------------------------------------------+

10.3 SRAM read
--------------

The Liberty gives the macro's clock-to-output at the slow corner as 5.26 to
5.57 ns over its slew and load table. With the 5% derate the worst case is
5.85 ns, and 7.2727 - 0.22 - 5.85 = 1.2 ns remains for the output register's
setup (about 0.3 ns), the wire from the pin and the skew between the macro's
clock pin and the register. These figures rest on the SRAM's Liberty and are
estimates until sign-off timing measures them. The macro's input setup times
are negative at the slow corner, so the paths into the SRAM are limited by hold
alone (section 10.5).

10.4 Clock-pin skew
-------------------

The chip may deliver ``clk`` and ``aclk`` up to 150 ps apart. That skew is added
to the uncertainty of the paths between the two clocks, in both directions,
which gives 0.22 + 0.15 = 0.37 ns for setup and 0.05 + 0.15 = 0.20 ns for hold.
Because the ``aclk`` edges coincide with every other ``clk`` edge, the tightest
setup relation between the clocks is one ``clk`` period, which leaves
7.2727 - 0.37 = 6.90 ns. Hold is checked at the shared edge with 0.20 ns.

10.5 Hold at the SRAM inputs
----------------------------

The macro's input hold times are large, as listed below.

+----------------+----------------------+----------------------+----------------------+
| Macro pin      | Slow, sharp edges    | Slow, 0.11 ns clock  | Fast, sharp edges    |
|                |                      | slew                 |                      |
+================+======================+======================+======================+
| ``A_ADDR``     | 0.85 ns              | 0.94 ns              | 0.34 ns              |
+----------------+----------------------+----------------------+----------------------+
| ``A_DIN``      | 1.08 ns              | 1.11 ns              | 0.42 ns              |
+----------------+----------------------+----------------------+----------------------+

A register at the channel launches in about 0.27 ns at the slow corner, so the
address paths fall short by about 0.7 ns and the data paths by about 0.9 ns,
with the hold uncertainty and the early derate. Each of the 448 address and data
paths (8 banks of 8 address and 48 data bits) therefore needs one or two delay
cells, and ``sg13g2_dlygate4sd3_1`` gives 0.54 to 0.66 ns at the slow corner.
``A_WEN``, ``A_REN`` and ``A_MEN`` hold for about 0.4 ns and need little or
none. The cells are reserved in the cell estimate and placed in the pin
channels. They cannot cost setup, because the input setup times are
negative. These figures rest on the SRAM's Liberty and are estimates until
sign-off timing measures them.

11. Implementation
==================

11.1 Clock trees
----------------

``clk`` and ``aclk`` each get a tree of their own from ``sg13g2_buf_16``,
``sg13g2_buf_8`` and ``sg13g2_buf_4`` cells, with leaf clusters of at most 8
sinks, because the kit's Liberty limits every net to a fanout of 8. The
builder adds no dummy loads, since the balance below evens the branches
(they took 284 cells and 3,400 um2 in run R15), and its leaf buffers are
``sg13g2_buf_8``, which drives 8 sinks within 60 um with room to spare. With
``sg13g2_buf_16`` leaves the tree of run R17 had 5,100 um2 more cell area and
arrived 0.04 ns later at the tree stage. The tree builder gives each gated branch its own subtree and hangs the clock gates on
a tree of their own, which does not see the depth of the subtree below each
gate. In run R6 this left the registers behind the gates up to 0.43 ns after
the ungated ones at the slow corner.

The tree step therefore balances the branches after the build. A sink group
is the set of register and SRAM clock pins on one net, and a branch is the
ungated part of a clock or the part below one gate. Each late gate is first
moved up its tree by its lateness. The latest group of the clock then sets
the target. Each gate's branch is brought onto the target by moving the gate
to a nearby net that arrives when it should, or by buffers in front of it,
and each group onto the target in the same way, or by a smaller leaf buffer
where less than a buffer delay is missing. The delays are those of the
placement parasitics at the slow corner without derates. No sink changes
its gate, and the step stops with an error if one would. The SRAM clock pins
are taken off the clock net while the trees are built and then each gets a
leaf buffer of its own on the ungated ``clk`` tree, so that no clock gate can
stop a bank and the macro pin's load slows no register leaf. The leaf hangs
on the nearest net that arrives early enough, and nearness, here and where
the balance moves a pin to another net, is counted along the way that a wire
can take: round a macro whose outline with its halo lies across every
L-shaped route between the net's driver and the pin. A point inside a halo,
such as the macro's own clock pin, is first moved out across the nearest
edge of the halo, the side its wire leaves by, and that step is counted. In
run R12 bank 4's leaf hung on a net on the far side of bank 4 itself,
because its pin lay inside the halo and the macro was not seen. In run R11 bank 5's
leaf hung on a net 457 um away on the far side of bank 6, which the router
took 1,000 um round it; that wire's 0.08 ns, nearly the same at both
corners, made bank 5 the latest sink at the fast corner. After the
balance, ``aclk`` is delayed at its root toward the mean arrival of ``clk``,
each clock is balanced again on the legal placement and aimed at the target
of ``clk``, with the placement legalized after every round, and the SDC is
read again, which moves the port budgets onto the mean arrival. Setup and
hold are then repaired at the slow and the fast corner together, with the
tree's cells held in place. Once routed, ``aclk``'s mean arrival read 0.13 ns
earlier against ``clk``'s than at the tree stage (run R9), because the
balance hangs its gates near the root on long wires, so ``aclk`` is aimed
0.12 ns later.

The balance rests on placement parasitics. Once routed and extracted, each
branch's arrival moves by its own amount, and in run R9 these moves spread
over 0.24 ns (standard deviation 0.05 ns over 84 branches) whatever
resistance the estimate took for the clock wires, so a tree that meets the
limits below at the tree stage need not meet them after routing.

The trees are therefore balanced again on the routed database, on extracted
arrivals, by a scripted stage between detailed routing and the timing ECO
(``flow/lib/clock_eco.tcl``, settings in ``flow/westbury_zdr/eco.tcl``). It
runs three rounds, each on the extraction of the round before. A node of a
tree is a buffer or gate whose output net does not just feed one more buffer;
its part is every clock pin below it, and its chain is the node with the
buffers and gates above it whose nets drive nothing else. Nodes above more
than 500 clock pins stay as built. Each part is measured by the middle of
its slow-corner arrivals and the mean of its fast-corner arrivals, without
derates. The target is first the arrival that most of ``clk``'s sink groups
lie within 0.035 ns of; every late part is brought earlier toward it, the
root first; then both clocks take as their target that arrival or the
latest group less 0.035 ns, whichever is later, and every part is brought
within 0.035 ns of it, earlier or later, in four passes. A part moves by
the size of a buffer in its chain, one step at a time, judged by the timer
on the extracted wires, which a change of size keeps; or by a pad put in
front of its chain or a placed pad taken out, judged by a model (a pad's
delay as measured on like buffers in the tree, a removal's as the delay
from the pad's input to its load's), because a buffer put in or taken out
leaves its nets without their extracted wires until the next extraction.
No edit may move a pin of the part outside the window on the far side, or
raise a sink's slew above 0.12 ns or a chain's above 0.25 ns. The edits of
a round may together move the arrival of a net that feeds other parts, the
net above a chain, by at most 0.010 ns through its load, and a pad is timed
for this by a change of size of the chain's top cell that gives the net the
same load. In run R12 the pads put on one such net for the SRAM leaves of
banks 6 and 7 made bank 7's request branch, which hangs on the same net,
0.04 ns later once routed, and that branch set each next round's target
(2.335, 2.381 and 2.409 ns). Only the nets whose pins changed are routed
again.

The tree builder gives its nets non-default rules (double width and
spacing). Read back from the routed database, their wires break those
rules' spacing next to the Metal1 rails at a few hundred places: a detailed
route with nothing changed met 322 such violations in its first iteration
(trial T11, ``runs/r27_clock_routing.rst``), and the router rerouted the
clock nets around them, which moved sink arrivals by up to 0.009 ns, though
no pin of theirs had changed. The rules are therefore taken off in the first
routing after the tree (``flow/lib/eco_route.tcl``): the wires keep their
width, a net that an edit routes again gets the default rule, and the same
detailed route then finds no violation.

Up to run R25 the target rose from round to round (R18 and R25: 2.242,
2.273 and 2.276 ns). Two findings bear on it (``runs/r24_r26_clock_trim.rst``):

* The first round took out pads that repeat a long wire. Their input slew
  is well over their output slew, and taken out, their load inherits the
  wire's slow edge, which the removal's model does not see. In R18 and R25
  the first round took out four such pads (input slew 0.13 to 0.14 ns,
  output 0.03 to 0.04 ns), bank 4's request branch came out at 2.304 ns
  where 2.219 ns was foretold, and the second round's target rose by
  0.031 ns. Every placed pad whose input slew exceeds its output slew by
  more than 0.05 ns at the start of a round is therefore kept, found once
  before the round's first edit (run R20 judged such a rule at each trial,
  after earlier edits had sharpened those edges, and three went through).
  In release run R27 the targets were 2.242, 2.260 and 2.259 ns. The
  second round's rose by 0.018 ns, set by the sink group under
  ``clk_balance_leaf_4``, which came out 0.018 ns later than the edge of
  the window that the first round had put it in; why was not traced. The
  third round's did not rise.
* The target cannot be held at the first round's. A pad delays a part by
  about 0.11 ns at the slow corner, more than the window is wide
  (0.07 ns), so a part that is early by less than about 0.04 ns can take a
  pad only once the target has moved up. In a trial on R18's first-round
  database whose second and third rounds kept the first round's target, 69
  sink groups were left up to 0.05 ns early and the slow spread ended at
  0.154 ns, against R18's 0.145 ns (trial T5).

What the three rounds leave is taken out by a last round that has no
target, after the first two rounds of the timing ECO (section 11.3).

The last round (``flow/lib/clock_trim.tcl``) changes sizes only. A change
of size keeps each net's pins, so the timer reads it on the extracted wires
around the cell, and the round judges each change by every sink whose
arrival it moves, at both corners, siblings on shared nets included: all
sinks below the cell that drives the changed cell's input. Its candidates
are the buffers above the sinks within 0.015 ns of either end of a clock's
spread at either corner, below any node that serves more than 500 clock
pins, and the other buffers on their input nets, each one size up or down
(the leaf sizes for a buffer that drives sinks, the chain sizes otherwise).
The change that lowers the score most is kept, and the ends are found
again. The score adds the spread of ``clk`` at the slow and at the fast
corner, and a tenth of ``aclk``'s, each counted no lower than its corner's
goal, 0.10 ns at slow and 0.12 ns at fast, so that a corner already under
its goal is not traded for more, and, for a spread over its goal, a
tie-break of 0.02 times how far the sinks within 0.015 ns of either end lie
into that band, since an end moves only once every sink at it has moved. A
change is refused if it widens a spread of ``clk`` that is over its goal or
lifts it over its goal, takes ``aclk``'s
spread over its start and 0.12 ns, takes ``aclk``'s mean arrival more than
0.035 ns from ``clk``'s, or raises the slew at the sinks it moves above
0.15 ns or above their slew before. The round stops when no change lowers
the score by 0.0005 or after 60 changes. On R18's third-round database it
made 16 changes and foretold a ``clk`` spread of 0.109 ns at slow and
0.100 ns at fast, and the routed and extracted database read 0.109 and
0.102 ns (``scripts/clock_report.tcl``), against 0.136 and 0.132 ns before
it; run R25, where the round ran before the timing ECO, made the same 16
changes. Without the 0.10 ns floor the
fast spread fell to 0.107 ns and the slow one only to 0.124 ns, and a
tie-break that could widen a spread took the slow spread from 0.112 back to
0.118 ns, since an end that moves out leaves the sinks behind it out of the
band.

The goal was 0.10 ns at both corners up to run R26. On the third round of
trial T13 (``runs/r27_clock_routing.rst``) the round then stopped at 0.122
ns slow and 0.097 ns fast, because every change left that lowered the slow
spread lifted the fast one over 0.10 ns; with 0.12 ns at fast it foretold
0.107 and 0.116 ns (trial T14). The limit below is the same at both
corners, and 0.03 ns of margin is sought at each, so the fast goal is that
margin's edge.

Up to run R26 the round ran before the timing ECO, and the ECO moved its
result again: in R25 the slow ``clk`` spread went from 0.109 ns after the
round to 0.119 ns on the final database, and in trial T13, with the
non-default rules taken off and the ECO's legalizing holding every
unchanged cell (section 11.3), from 0.124 to 0.139 ns. The ECO's first
round routes about 800 nets again, and the router's repair of the
violations among them and their neighbours reroutes clock nets in their
way: in T13 the input wire of the latest leaf, whose pins and cells had not
changed, came out with a slower edge, and its sinks 0.014 ns later. The
round therefore runs after the ECO's first two rounds, on their routed
wires, and a third ECO round mends the hold and setup that it moves. In run
R27 it made 8 changes and foretold 0.123 and 0.117 ns on a spread of 0.139
and 0.123 ns; routed, the database read 0.108 and 0.120 ns, 0.015 ns better
than foretold at slow, because the nets of the cells it resized are routed
again and their new wires differ from the extracted ones it judged them on
(the latest sink before the round, below a pad that it took from
``sg13g2_buf_16`` to ``sg13g2_buf_4``, came out at 2.298 ns, where the
round foretold a latest arrival of 2.310 ns). The third ECO
round put in 9 hold cells and routed 26 nets, and the final database reads
0.108 and 0.120 ns.

On run R10's routed database the first versions of this stage showed what
it must not do. Trials that put a buffer in and took it out again left the
net without its extracted wire (0.06 to 0.08 ns read as none), so every
arrival was read 0.155 ns early on average and the routed result was worse
than the start; and resizing buffers near the root, with legalization that
held every other cell, moved cells by up to 180 um. Sizes are therefore
tried in place, pads are decided on the model and made at the end, nodes
near the root stay, and legalization leaves neighbouring cells free.

The trees must meet the limits below at each corner, with the OCV derates
off and the extracted capacitance scaled to the corner as in sign-off
timing (1.12 slow, 0.88 fast). Skew is the spread of the clock arrival over
every register and SRAM clock pin of a clock, and the insertion delay is the
mean of those arrivals. ``scripts/clock_report.tcl`` checks them per clock
and reports each branch. Up to version 1.2 the report read the extracted
capacitance unscaled at both corners, and gave R12's ``clk`` skew at the
slow corner as 0.142 ns where sign-off's timing gives 0.123 ns.

+--------------------------------------+-------------+-------------+
| Quantity                             | Slow        | Fast        |
+======================================+=============+=============+
| Skew of ``clk`` and of ``aclk``      | 0.15 ns     | 0.15 ns     |
+--------------------------------------+-------------+-------------+
| Insertion delay of each clock        | 2.50 ns     | 1.25 ns     |
+--------------------------------------+-------------+-------------+
| Insertion delay of ``aclk`` less     | 0.05 ns     | 0.05 ns     |
| that of ``clk``, either sign         |             |             |
+--------------------------------------+-------------+-------------+

The skew and the slow insertion delay follow from the SRAM read path of
section 10.3, which keeps 1.2 ns after the macro's clock-to-output and the
0.22 ns setup uncertainty. The output register's setup time takes 0.43 ns
at the slow data slew and the buffered wire from the macro pin 0.36 ns, as
timed in run R6, which leaves 0.41 ns for the clock. The macro's clock pin
and its output register share nothing below the root, because one hangs on
the ungated tree and the other behind the bank's read gate. The 5% early and
late derates therefore act on both insertion delays and cost 0.10 times the
insertion delay, 0.25 ns at 2.50 ns. The remaining 0.16 ns bounds the skew
between the macro pin and its register, and the limit of 0.15 ns holds it
for every pair of sinks. The fast limit is half the slow one, the ratio of
the tree's delays between the corners in run R6 (1.034 over 2.267 ns).

The chip may deliver ``clk`` and ``aclk`` up to 150 ps apart, and the SDC
adds that skew to the uncertainty of the paths between the clocks
(section 10.4). The block must not add more to it than the 50 ps of hold
uncertainty, so the two insertion delays match within 0.05 ns.

11.2 Buffering at global route
------------------------------

The long buses, from the bank output registers toward the rotation stage and
from the stream unit along the lane region, are buffered at global route,
before detailed routing, so that the ECO on the routed database only trims.
The global-route parasitics take each layer's capacitance scaled to the
corner as the extracted parasitics are (1.12 at the slow corner, 0.88 at the
fast), and ``repair_design`` works to the Liberty limits without margin.

Versions 1.1 and 1.2 raised that capacitance by a further 1.24, the median
ratio of extracted to global-route capacitance on nets over 100 fF (run R7),
and kept 15% of each capacitance and slew limit in hand. Judged at global
route, a repair without the factor passes by construction, so run R14 routed
the block without either and extracted it. The table below gives the pins
over their limits on that routed database (``flow/lib/electrical_report.tcl``
on R14's ``5_route.odb`` and its extraction).

+------------+----------------------------+-----------------------+
| Corner     | Pins over capacitance      | Pins over slew        |
+============+============================+=======================+
| slow       | 5 (worst 340.0 of 300 fF)  | 0                     |
+------------+----------------------------+-----------------------+
| typical    | 1 (307.7 of 300 fF)        | 0                     |
+------------+----------------------------+-----------------------+
| fast       | 0                          | 0                     |
+------------+----------------------------+-----------------------+

The ECO's size-up on extracted wires (section 11.3) mends such drivers one
drive strength at a time. In run R18 it sized up 69 drivers (68 for load and
one for slew, all at the slow corner) for 134 um2, against the 5,400 um2 of
buffers that the factor and margins had added at global
route in R12 over what R14 added, so neither is kept. In run R6, which
repaired at global route with nominal capacitance and no margin while the
ECO still judged routed nets by estimate, 17 pins ended over their limit.

11.3 Closure on the routed database
-----------------------------------

The last setup, hold and capacitance misses are repaired on the routed
database by a scripted ECO stage. The parasitics are extracted with the kit's
rules in a session of their own, and their capacitance is scaled by 1.12 for
the slow corner and by 0.88 for the fast corner. A driver whose extracted load
is within 15% of its limit, or over it, is first sized up one drive strength
at a time, judged on the extracted wire at each of the slow, typical and fast
corners, because ``repair_design`` sees routed nets by estimate only
(EST-0027). Every port that switches gets a buffer, and only the nets whose
pins or cells changed are routed again.

The first round then downsizes data-path cells whose paths keep the ECO's
0.20 ns setup margin (``repair_timing -recover_power`` on the extracted
wires). Clock-tree cells, clock gates, delay cells, ties and flops keep their
sizes, because the tree's sizes are the routed balance's steps and a smaller
delay cell gives hold back. A smaller cell stays only where its extracted
load is under 85% of its own capacitance limit, which is lower than the
larger cell's, and every slew on its net is within its limit, at each of the
slow, typical and fast corners. Otherwise it is put back. Most data-path
cells are already the smallest of their kind, so the gain is small
(96 cells and 426 um2 in run R18, with 68 put back by the guard).

Most delay cells are put in by the hold repair after the tree stage, on
placement parasitics and before the routed balance has moved the clock
arrivals. Run R18's census counted 197 of its 1,232 delay cells whose every
path kept +0.05 ns of hold at the slow and fast corner without them (160 of
them from the tree stage); moving the register paths' repair from the tree
stage to this ECO (run R20) did not lower the count, because the ECO puts in
whole cells of 0.2 to 0.55 ns for shortfalls of a few picoseconds. The
first round therefore takes out each data-path delay cell (not on a clock
net, not at a port) whose worst hold path through it, found at each of the
slow, typical and fast corners, keeps the 0.065 ns hold margin and 0.03 ns
more once the cell's own delay on that path is taken off. The cells are
tried from the most hold slack down, each on the timing left by those taken
out before it, so that a chain gives up only what its path can spare. The
nets joined are timed without a wire until the second round extracts them,
which reads their paths faster, the safe side for hold, and the 0.03 ns
allows for their wires' effect on setup and for the routing. A cell next
to a port stays, so that every port keeps a cell of its own between it and
the logic, and so does one whose loads would take its driver over the
kit's fanout limit of 8. In run R25 the round took out 67 of 1,075 such
cells (1,094 um2) and in release run R27 50 (816 um2), since R27's first
ECO round runs on the third clock round's database, before the last clock
round; R27's final database has 1,170 delay cells (R25: 1,143; R18:
1,232).

The new and resized cells are legalized with every other cell held in
place (``LOCKED`` through ``detailed_placement``), except the cells under a
fixed bank or port register that the round sized up, which grows in place
(21 such registers in trial T9). With every cell free, legalizing had moved
57 cells on clock nets in run R24b's first round, 19 of them tree buffers
and pads.

Hold is repaired last with 0.065 ns of margin,
the 0.05 ns target and a little more. At 0.08 ns the repair met shortfalls
of a few picoseconds with whole delay cells, which add 0.55 ns at the slow
corner. Global route repairs setup only and leaves hold to this stage.
Before the routed balance the clock skew reads up to 0.26 ns, and in run R16
the hold repair at global route put in 220 delay cells (95 on scan data
inputs between clock-gate branches, 74 on register data inputs) against skew
that the balance then took out. The stage runs twice, so that the
second round sees the extracted wires of the nets that the first round routed
again, which the first could only estimate, and then a third time after the
last round of the clock balance (section 11.1), for the hold and setup that
that round moves; the third round buffers no port, downsizes nothing and
takes out no delay cell. ``make electrical-report`` lists
the worst extracted loads and slews against their limits at each corner, and
the ten worst setup paths of each clock, from the final database.

11.4 RTL freeze
---------------

The RTL is frozen from the commit that lands the first routed block, run R6
(the README names it). From then on an RTL change needs a reason from a report, a
review or a failing test. The outline of section 8.1 is fixed with it.

One change was made after the freeze. The sign-off ``rtl`` report of run R6
found 7 of 4,395 registers that differ from the RTL, all behind bit 9 of the
peak fit's error base (``error_base_q``). That bit, like bits 0 to 8, holds the
same value whenever it is loaded, because the error base is a whole number of
planes less the constant ``ERROR_CENTRE`` (``512 * (LANES - 1)``), so synthesis
tied it while the check starts both designs from random states. The register
now holds bits 15 to 10 only, and the constant low bits are added where the
error is formed. The function is unchanged, and the testbench, the model
comparison and the mutants pass on the changed RTL.

Version 1.3 made a second change, with the tree stage of run R16 as its
reason. The first stage of the rotation network had one clock gate for the
440 registers at the channel mouths of both bank columns. Its branch spanned
1,307 um, the tree builder gave it one more level than in R12 (7 to 8
buffers from gate to leaf), and delayed the rest of ``clk`` to match, so the
tree-stage balance target rose from 2.228 ns (R12) to 2.407 ns and ``clk``
read 2.469 ns of insertion delay after the first routed balance round,
against the 2.50 ns limit of section 11.1. Stage 1 now has a gate for each
column (``u_stage_gate_west`` for banks 0 to 3, ``u_stage_gate_east`` for
banks 4 to 7), both on the same enable. The same tree step on R16's placement
then gave a target of 2.082 ns. The testbench, coverage and the mutants pass
on the changed RTL, with the same two surviving mutants.

11.5 Tie cells
--------------

Every register resets synchronously, so the asynchronous ``RESET_B`` of each
scan flop is held high, and the SRAMs' ``A_BM``, ``A_DLY`` and BIST inputs are
tied as well. Synthesis gives each tied pin a tie cell of its own (5,536 in
version 1.2, 40,178 um2). After global placement ``flow/lib/tie_share.tcl``
gathers the tied pins of each polarity into groups, taking each group's
first pin row by row from the south-west and adding the nearest free pins,
and drives each group from one tie cell at its median. A tie drives at most
8 pins, each within 40 um (Manhattan) of the group's first pin, so every
load lies within about 80 um of its tie once the tie is legalized (80.0 um
at most in run R18, 827 ties). Ports that are constant keep a tie
of their own, because their pins are on the die edge. ``make area-report``
gives the number of ties and their largest load and spread.

The limits rest on the tie's output and the kit's rules:

* Fanout. The Liberty's default fanout limit of 8 binds every net.
* Load. Eight ``RESET_B`` pins (4.8 fF each) and the wire of such a group
  take well under a quarter of the 300 fF limit. The net never switches.
* Antenna. The tie's output carries 0.39 um2 of diffusion, above the 0.16
  um2 at which the kit's rule counts a diode, and joins the net on Metal1,
  so every layer of the net is protected whatever gate area it carries.
* ESD. No gate is tied straight to a rail. Each reaches the supply through
  the tie's transistor, which limits the current into the gate oxide during
  an event, and the short net on the lower metals keeps the noise coupled
  onto the tied gates small.

11.6 Synthesis
--------------

The logic is mapped by ABC for area under a delay target of 5.0 ns
(``&nf``, with its structural choices), followed by ABC's buffering and gate
sizing. Carries use a Sklansky prefix tree. ABC's buffers are removed at the
floorplan, and placement buffers on the placed wires. Versions 1.0 to 1.2
mapped for delay (``map -B 0.9``), which met every path by 1.3 ns before
placement for 19% more area. On the same outline the area mapping placed
23,900 um2 less standard-cell area (runs R14 and R15, 572,518 and 548,611
um2 at placement). The only path that the area mapping made worse is the
peak fit's divider step (-0.20 ns at placement, against +0.04 ns), which the
repair after the clock tree closes.

12. Chip-level read-back tolerance
==================================

The chip-level read-back (Integration Notes, section 10) times a wrapper with
a register on every port twice, once with the block's abstract and Liberty
views and once flat with its netlist and parasitics. For every port register,
the setup and the hold slack of the two must agree within 0.10 ns at each
corner of the views, and a register that is timed in one and not in the
other fails.

The views are written from the same netlist, parasitics and derates as the
flat timing, so the two differ only through the conditions at the pins that a
view cannot carry. The terms are listed below at the slow corner, where the
cells respond most to a transition.

+-------------------------+------------------------------------------------------------+------------+
| Term                    | Cause                                                      | Bound      |
+=========================+============================================================+============+
| Clock pin transition    | The views are written with an ideal edge at ``clk`` and    | 0.07 ns    |
|                         | ``aclk``. The first buffer of each tree (``sg13g2_buf_16`` |            |
|                         | on ``clk``, ``sg13g2_buf_8`` on ``aclk``) slows by 0.56 ns |            |
|                         | per ns of input transition between 0.019 and 0.097 ns.     |            |
|                         | The wrapper's ``sg13g2_buf_8`` gives it 0.12 ns (run R6).  |            |
|                         | The error has one sign for all inputs and the opposite     |            |
|                         | sign for all outputs.                                      |            |
+-------------------------+------------------------------------------------------------+------------+
| Input wire              | The input arcs count from the first load of each port,     | 0.02 ns    |
|                         | behind ``sg13g2_buf_4``, which the wrapper also uses. The  |            |
|                         | wire from the pin to that load is left out of the arc. On  |            |
|                         | ``s_axis_tuser[3]``, one of the longest input nets at      |            |
|                         | 66 fF, it took 0.011 ns at the slow corner in run R6.      |            |
+-------------------------+------------------------------------------------------------+------------+
| Output tables           | Clock-to-output arcs are tables over seven loads from      | 0.01 ns    |
|                         | 1 to 300 fF and are interpolated between them.             |            |
+-------------------------+------------------------------------------------------------+------------+

The sum is 0.10 ns. At the typical and fast corners the cells respond less
to a transition, so the same bound holds with margin. A wider difference means
that a view lost or misplaced an arc, as the comparison's self-test shows by
removing one.
