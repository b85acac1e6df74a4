.. ----------------------------------------------------------------------------
.. integration.rst  Westbury-ZDR notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Westbury-ZDR Integration Notes
==============================

This is version 1.3 of the block, built and signed off from commit d94baf8.
Westbury-ZDR is delivered as a hard block of 1,820.64 x 1,232.28 um with its
origin at the lower left corner. Its signals are routed on Metal1 to Metal5, its
supply pins are TopMetal1 straps across the whole outline, and TopMetal2 is
left to the chip. Every signal pin lies on the outline, on Metal3 on the west
and east edges and on Metal4 on the north and south edges. ``make views``
writes the hand-off files listed in section 9 from the final database into
``build/westbury_zdr/views/``, and ``make readback`` reads them back at the
chip level (section 10). Figures that depend on the layout are those of run
R30, which signed off version 1.3, and are marked so.
Version 1.3 has the same ports, pin edges and interfaces as version 1.2, on an
outline 45.60 um narrower and 30.24 um lower (version 1.2: 1,866.24 x
1,262.52 um, commit 9283599).

1. Clocks
=========

The block has two clocks, supplied by the chip as below.

+----------+------------------+------------------+------------------------------------------+
| Clock    | func             | shift            | Source                                   |
+==========+==================+==================+==========================================+
| ``clk``  | 137.5 MHz        | 20 MHz           | Chip clock generator                     |
+----------+------------------+------------------+------------------------------------------+
| ``aclk`` | 68.75 MHz        | 20 MHz           | Source of ``clk`` divided by two in      |
|          |                  |                  | func, with a 50% duty cycle and rising   |
|          |                  |                  | edges on every other ``clk`` rising      |
|          |                  |                  | edge. In phase with ``clk`` in shift.    |
+----------+------------------+------------------+------------------------------------------+

The two clocks are timed as one synchronous pair, and registers cross between
them without synchronizers. The chip must therefore derive ``aclk`` from the
source of ``clk`` and deliver both to the block's pins within 150 ps of each
other, in either order. That limit is part of the block's inter-clock
uncertainty (Westbury-ZDR Specification, section 10.4), so a larger pin skew
is not covered by the block's timing.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins. The chip's registers on the block's ports must
therefore be clocked near that arrival, which the chip's clock tree must
balance to. The mean arrivals of run R30, measured from an ideal edge at the
block's clock pin with the extracted capacitance scaled to the corner, are
given below.

+----------+---------------------+---------------------+
| Clock    | Slow corner         | Fast corner         |
+==========+=====================+=====================+
| ``clk``  | 2.243 ns            | 0.977 ns            |
+----------+---------------------+---------------------+
| ``aclk`` | 2.267 ns            | 0.962 ns            |
+----------+---------------------+---------------------+

2. Outline and pins
===================

Each interface has an edge of its own, placed toward its neighbour in the chip
as below.

+----------+--------------------------+----------------------------------------------+
| Edge     | Ports                    | Neighbour                                    |
+==========+==========================+==============================================+
| west     | ``s_axis_*``             | Transform block, adjacent                    |
+----------+--------------------------+----------------------------------------------+
| east     | ``m_focus_*``            | Actuator DAC interface, across the die       |
+----------+--------------------------+----------------------------------------------+
| north    | ``s_axil_*``             | AXI4-Lite interconnect                       |
+----------+--------------------------+----------------------------------------------+
| south    | Clocks, resets,          | Clock generator, reset and test control      |
|          | ``scan_*``,              |                                              |
|          | ``test_mode``            |                                              |
+----------+--------------------------+----------------------------------------------+

The focus link's budget already allows for the distance across the die to the
DAC interface. The pin positions below are those of the hand-off abstract.
Positions are pin centres, measured from the block's origin along the edge.

.. include:: integration_pins.rst

The ports below are constant or unread in the block. Their pins are present,
but no timing arc reaches them.

+----------------------------------------------+------------------------------------------+
| Ports                                        | Reason                                   |
+==============================================+==========================================+
| ``s_axil_bresp``, ``s_axil_rresp``           | Tied to OKAY                             |
+----------------------------------------------+------------------------------------------+
| ``s_axil_rdata[24]``, ``[26]``, ``[29]``,    | Tied to 0, no register reaches them      |
| ``[31]``                                     |                                          |
+----------------------------------------------+------------------------------------------+
| ``s_axil_araddr[1:0]``,                      | Byte address bits of 32-bit registers    |
| ``s_axil_awaddr[1:0]``                       |                                          |
+----------------------------------------------+------------------------------------------+
| ``s_axil_wdata[31:16]``,                     | No writable field above bit 15           |
| ``s_axil_wstrb[3:2]``                        |                                          |
+----------------------------------------------+------------------------------------------+
| ``s_axis_tdata[15:12]``,                     | Outside the 12-bit real and imaginary    |
| ``s_axis_tdata[31:28]``                      | parts                                    |
+----------------------------------------------+------------------------------------------+

3. Resets
=========

Each clock has an active-low reset, as below. The minimum lengths are those
of Westbury-ZDR Specification, section 5.3.

+--------------+-----------+-----------------------+------------------------------+-------------------------+
| Port         | Clock     | Minimum low time      | Assertion and release        | In test mode            |
+==============+===========+=======================+==============================+=========================+
| ``rst_n``    | ``clk``   | 8 ``clk`` cycles,     | Asynchronous at the pin,     | Acts directly, held     |
|              |           | 58.2 ns               | synchronized inside          | high during shift       |
+--------------+-----------+-----------------------+------------------------------+-------------------------+
| ``aresetn``  | ``aclk``  | 8 ``aclk`` cycles,    | Asynchronous at the pin,     | Acts directly, held     |
|              |           | 116.4 ns              | synchronized inside          | high during shift       |
+--------------+-----------+-----------------------+------------------------------+-------------------------+

Either reset may be asserted alone, and each acts on its own domain only
(Westbury-ZDR Specification, section 5.2). A reset of ``clk`` alone clears the
stream framing, any capture in progress, the stack valid flag, the servo
integrators and the focus output, and keeps the SRAM contents, the
configuration registers and AXI4-Lite transactions. A reset of ``aclk`` alone
returns the configuration registers to their reset values and drops a pending
AXI4-Lite transaction without a response, while the core keeps running. The
AXI4-Lite master should therefore be reset with ``aresetn``.

The block bounds the wire from each reset pin to its synchronizer to 5.0 ns,
without regard to clock latency, and checks no hold on it. The Liberty views
give each reset pin a setup arc equal to that inner delay plus the
synchronizer's setup, so that a chip constraint of the form
``set_max_delay -ignore_clock_latency`` from the chip's reset register to the
pin is timed as the block's own bound.

4. Timing views and constraints
===============================

4.1 Liberty
-----------

The Liberty views describe functional mode at the corners below. Each corner
has two libraries. The first serves setup and is read with
``read_liberty -max``. The second, named ``_min``, holds the shortest
clock-to-output path of each output and serves hold, read with
``read_liberty -min``. A single library would carry the longest path for both,
which made the hold slack of seven outputs up to 2.7 ns better than flat
timing in run R6 (``s_axil_arready``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_rvalid``, ``s_axis_tready`` and
``m_focus_valid``).

+----------+----------------------------+--------------------------+-----------------------------------+
| Corner   | Standard cells             | SRAM                     | Files                             |
+==========+============================+==========================+===================================+
| slow     | 1.08 V, 125 C              | 1.08 V, 125 C            | ``westbury_zdr_slow.lib``,        |
|          |                            |                          | ``westbury_zdr_slow_min.lib``     |
+----------+----------------------------+--------------------------+-----------------------------------+
| typical  | 1.20 V, 25 C               | 1.20 V, 25 C             | ``westbury_zdr_typ.lib``,         |
|          |                            |                          | ``westbury_zdr_typ_min.lib``      |
+----------+----------------------------+--------------------------+-----------------------------------+
| fast     | 1.32 V, -40 C              | 1.32 V, -55 C            | ``westbury_zdr_fast.lib``,        |
|          |                            |                          | ``westbury_zdr_fast_min.lib``     |
+----------+----------------------------+--------------------------+-----------------------------------+

The kit characterizes the SRAM's fast view at -55 C and the cells' at -40 C,
so the block's fast corner pairs the two, as its sign-off does. The chip's fast
corner should pair them the same way.

Each corner's views are written in an OpenROAD session of its own, because with
several corners loaded the fast view takes the slow corner's clock-to-output.
They are written with an ideal edge at ``clk`` and ``aclk`` and without the
SDC's driving cells. The setup and hold arcs of the inputs are taken from the
block's own timing with its 5% on-chip variation, so the chip must not derate
them again. They count from the first load behind each pin, with
``sg13g2_buf_4`` driving the pin. A weaker driver slows that load in a way
that the views do not show, so the chip should drive each input at least as
strongly. The clock-to-output arcs carry no derate, so the chip's own derates
apply to them. No arc carries clock uncertainty, which the chip adds.

4.2 SDC
-------

Each mode has one self-contained SDC, generated from ``constraints/`` and the
final database by ``scripts/handoff_sdc.tcl``. It holds the clocks, the
uncertainty with the 150 ps pin-skew allowance between ``clk`` and ``aclk``,
the 5% derates, the mode's case analysis, the drivers and loads assumed at the
ports, the port delays that the block was closed to and the reset exceptions
with their reasons. Port delays count from the clock arrival at a named
reference register, the one nearest the mean arrival of its clock at the slow
and fast corners, so the file is read on the block's netlist. The outside
delays are given below (Westbury-ZDR Specification, section 10.2).

+--------------------------------+----------------+----------------+---------------------------+
| Ports                          | Clock          | func           | shift                     |
+================================+================+================+===========================+
| ``s_axis_*``                   | ``clk``        | 2.9 ns         | 10 ns                     |
+--------------------------------+----------------+----------------+---------------------------+
| ``m_focus_*``                  | ``clk``        | 4.0 ns         | 10 ns                     |
+--------------------------------+----------------+----------------+---------------------------+
| ``s_axil_*``                   | ``aclk``       | 7.3 ns         | 10 ns                     |
+--------------------------------+----------------+----------------+---------------------------+
| ``scan_in``, ``scan_out``      | chain's clock  | 40% of period  | 10 ns                     |
+--------------------------------+----------------+----------------+---------------------------+
| ``rst_n``, ``aresetn``         | none           | 5.0 ns to the  | held inactive             |
|                                |                | synchronizer   |                           |
+--------------------------------+----------------+----------------+---------------------------+

Every minimum delay is 0. The timing views assume the drivers and loads below
at the ports.

+--------------------------------+------------------------------------------+
| Ports                          | Assumed in the SDC                       |
+================================+==========================================+
| ``clk``, ``aclk``              | Driven by ``sg13g2_buf_8``               |
+--------------------------------+------------------------------------------+
| Other inputs                   | Driven by ``sg13g2_buf_4``               |
+--------------------------------+------------------------------------------+
| ``m_focus_valid``,             | 20 fF load                               |
| ``m_focus_code``,              |                                          |
| ``m_focus_depth``              |                                          |
+--------------------------------+------------------------------------------+
| Other outputs                  | 10 fF load                               |
+--------------------------------+------------------------------------------+

4.3 SPEF
--------

The parasitics are extracted once with the kit's nominal rules. The slow
corner's capacitance is scaled by 1.12, the typical corner's by 1.0 and the
fast corner's by 0.88, as in the block's own timing. Resistance is left as
extracted. For flat timing at the chip level, each file is read with
``read_spef -path`` and the block's instance name. The wires of the port nets
are then annotated on the block's inner nets, so a flat run must also carry
them on the chip's nets (section 10).

5. Power
========

The supply pins are upright TopMetal1 shapes, 25 for ``VDD`` and 26 for
``VSS`` (23 and 24 straps and the two sides of the core ring), running across the whole
height of the outline. TopMetal1 carries nothing else, so the
abstract has no obstruction on it, and TopMetal2 is left to the chip, which
joins the straps from its own grid. The SRAM array supply is joined to ``VDD``
inside the block.

The limit of 3% static drop on each rail at the slow corner (1.08 V, 125 C)
covers the chip and the block together, because their drops add. The block's
own drop, measured from its TopMetal1 straps at the slow corner with the
activity of the sustained workload, is given below for run R30. The chip's
grid may therefore drop no more than the remainder up to the straps, at the
same corner.

+----------+--------------------+--------------------+------------------------+
| Rail     | Block drop, R30    | Limit, both levels | Left to the chip       |
+==========+====================+====================+========================+
| ``VDD``  | 4.04 mV (0.37%)    | 32.4 mV (3%)       | 28.3 mV (2.62%)        |
+----------+--------------------+--------------------+------------------------+
| ``VSS``  | 1.55 mV (0.14%)    | 32.4 mV (3%)       | 30.8 mV (2.85%)        |
+----------+--------------------+--------------------+------------------------+

The block's GDS contains no metal fill, and the block's DRC run leaves the
density rules out. Metal fill over the block and the density checks are left
to the chip, which must fill around the block's shapes.

6. Test
=======

The block has full scan in eight chains, each within one clock domain
(Westbury-ZDR Specification, section 6). The chain lengths of run R30 are
given below. The order of each chain is listed in
``westbury_zdr_scan_chains.tsv``.

+------------+----------+---------------------------------+-----------------+
| Chain      | Clock    | Ports                           | Flops, R30      |
+============+==========+=================================+=================+
| 0          | ``clk``  | ``scan_in[0]``, ``scan_out[0]`` | 590             |
+------------+----------+---------------------------------+-----------------+
| 1          | ``clk``  | ``scan_in[1]``, ``scan_out[1]`` | 589             |
+------------+----------+---------------------------------+-----------------+
| 2          | ``clk``  | ``scan_in[2]``, ``scan_out[2]`` | 589             |
+------------+----------+---------------------------------+-----------------+
| 3          | ``clk``  | ``scan_in[3]``, ``scan_out[3]`` | 588             |
+------------+----------+---------------------------------+-----------------+
| 4          | ``clk``  | ``scan_in[4]``, ``scan_out[4]`` | 589             |
+------------+----------+---------------------------------+-----------------+
| 5          | ``clk``  | ``scan_in[5]``, ``scan_out[5]`` | 589             |
+------------+----------+---------------------------------+-----------------+
| 6          | ``clk``  | ``scan_in[6]``, ``scan_out[6]`` | 589             |
+------------+----------+---------------------------------+-----------------+
| 7          | ``aclk`` | ``scan_in[7]``, ``scan_out[7]`` | 149             |
+------------+----------+---------------------------------+-----------------+

The test ports are used as below.

+----------------+------------+------------+----------------------------------------------+
| Port           | func       | shift      | Use                                          |
+================+============+============+==============================================+
| ``scan_en``    | 0          | 1          | Selects the scan input of the flops, and     |
|                |            |            | keeps the SRAMs disabled                     |
+----------------+------------+------------+----------------------------------------------+
| ``test_mode``  | 0          | 1          | Opens the clock gates and takes each domain  |
|                |            |            | reset straight from its pin                  |
+----------------+------------+------------+----------------------------------------------+

In shift both clocks run at 20 MHz and both resets are held high. The SRAMs are
not on the chains, and their BIST ports are tied inactive inside the block, so
the chip has no memory test access through this block.

7. Slice placement
==================

The lane pipeline and accumulator registers and the bank output registers are
placed at scripted sites, one lane a column with bits in order. The views
folder carries ``slice/slice_place.tcl``, ``slice/slice_report.tcl``, the
block settings they read (``slice/westbury_zdr/setup.tcl``) and the site
table of the final database (``slice/slice_sites.tsv``). The placement script
is sourced in an OpenROAD session after the power grid and before global
placement, and writes the site table. The report is run on any later
database, with the commands below, and fails if a register is missing or lies
more than 5 um from its site.

.. code-block:: sh

   cd build/westbury_zdr/views
   FLOW_DIR=slice DESIGN=westbury_zdr LANES=8 PLACED_DB=DATABASE.odb \
       SLICE_SITES=slice/slice_sites.tsv openroad -exit slice/slice_report.tcl

Both scripts find the registers by their instance names in the block's
database. In run R30 the report, run from the views folder on the final
database, found all 2,088 registers (1,704 in the lanes and the 384 bank
output registers) on their sites (largest displacement 0.000 um).

8. Antennas
===========

The abstract carries no antenna values, so the chip's router and antenna
check cannot see the gate area behind the block's inputs. The chip should
place an ``sg13g2_antennanp`` diode beside each of the block's inputs and
beside each of its own gates that a block output drives, before global
routing, and check antennas on the merged GDS.

9. Hand-off files
=================

``make views`` writes the files below into ``build/westbury_zdr/views/``.

+----------------------------------------+------------------------------------------------------+
| File                                   | Content                                              |
+========================================+======================================================+
| ``westbury_zdr.gds``                   | Routed layout with the SRAM layouts merged, top cell |
|                                        | ``westbury_zdr``, nothing on TopMetal2               |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr.lef``                   | Abstract: outline, pins, obstructions over Metal1 to |
|                                        | Metal5, supply pins on TopMetal1                     |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr_CORNER.lib``,           | Liberty views at slow, typ and fast (section 4.1)    |
| ``westbury_zdr_CORNER_min.lib``        |                                                      |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr.v``                     | Final netlist                                        |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr_pg.v``                  | Final netlist with supply pins, for the chip's LVS   |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr_func.sdc``,             | Self-contained constraints of each mode              |
| ``westbury_zdr_shift.sdc``             | (section 4.2)                                        |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr_CORNER.spef``           | Parasitics at slow, typ and fast (section 4.3)       |
+----------------------------------------+------------------------------------------------------+
| ``westbury_zdr_scan_chains.tsv``       | Chain, clock, position and instance of each scan     |
|                                        | flop                                                 |
+----------------------------------------+------------------------------------------------------+
| ``slice/``                             | Slice placement and report (section 7)               |
+----------------------------------------+------------------------------------------------------+

10. Chip-level read-back
========================

``make readback`` reads the views as the chip will. The wrapper
``tests/cases/chip_wrapper.v`` instantiates the block with a register on
every port, clocked from one source at twice the core clock through two
dividers of one cell type, so that ``clk`` and ``aclk`` reach the block's pins
together. A chain of buffers stands in for the chip's tree and clocks the
port registers near the block's mean clock arrival, and each input is driven
through ``sg13g2_buf_4``. ``chip_wrapper.sdc``
constrains it as a chip would. The steps are listed below.

+----------------------------------+-----------------------------------------------------------+
| Step                             | Check                                                     |
+==================================+===========================================================+
| Liberty read-back                | OpenROAD reads the kit's LEF and Liberty and the block's  |
|                                  | abstract and Liberty, links the wrapper and times it at   |
|                                  | the slow, typical and fast corners, with no warning or    |
|                                  | error                                                     |
+----------------------------------+-----------------------------------------------------------+
| Flat read-back                   | sta times the same wrapper with the block's netlist and   |
|                                  | SPEF, and with the port nets' wires moved onto the        |
|                                  | wrapper's nets by ``scripts/readback_spef.tcl``           |
+----------------------------------+-----------------------------------------------------------+
| Comparison                       | Every port register's setup and hold slack agrees between |
|                                  | the two within the tolerance of Westbury-ZDR              |
|                                  | Specification, section 12                                 |
+----------------------------------+-----------------------------------------------------------+
| Hand-off SDC                     | Each mode's SDC is read alone on the block's netlist and  |
|                                  | SPEF, with nothing of the sign-off installation, at each  |
|                                  | corner, with no warning or error                          |
+----------------------------------+-----------------------------------------------------------+
| Abstract against GDS             | Every LEF pin has a shape and a label of its name on the  |
|                                  | same layer in the GDS, the boundaries agree, nothing lies |
|                                  | on TopMetal2, and every TopMetal1 shape is a supply pin   |
+----------------------------------+-----------------------------------------------------------+
| Slice report                     | Run from the views folder (section 7)                     |
+----------------------------------+-----------------------------------------------------------+

The comparison and the abstract check each have a self-test
(``make readback-selftest``, ``make lef-gds-check-selftest``), which must see
them fail on a view with one clock-to-output arc removed and on an abstract
with one pin moved. The results of run R30 at the three corners are given
below.
Slacks are the worst over the 139 timed port registers, and differences are
Liberty less flat.

+---------------------------------------+----------------+----------------+----------------+
| Figure, run R30                       | Slow corner    | Typical corner | Fast corner    |
+=======================================+================+================+================+
| Worst port setup slack, Liberty       | 2.963 ns       | 3.788 ns       | 4.256 ns       |
+---------------------------------------+----------------+----------------+----------------+
| Worst port setup slack, flat          | 2.919 ns       | 3.787 ns       | 4.256 ns       |
+---------------------------------------+----------------+----------------+----------------+
| Worst port hold slack, Liberty        | 0.336 ns       | 0.187 ns       | 0.075 ns       |
+---------------------------------------+----------------+----------------+----------------+
| Worst port hold slack, flat           | 0.375 ns       | 0.201 ns       | 0.081 ns       |
+---------------------------------------+----------------+----------------+----------------+
| Largest setup difference              | +0.045 ns      | +0.017 ns      | +0.008 ns      |
+---------------------------------------+----------------+----------------+----------------+
| Largest hold difference               | +0.045 ns      | +0.016 ns      | +0.007 ns      |
+---------------------------------------+----------------+----------------+----------------+
| Block setup and hold slack, hand-off  | +0.217 ns,     | +1.382 ns,     | +2.022 ns,     |
| SDC alone (func)                      | +0.088 ns      | +0.098 ns      | +0.065 ns      |
+---------------------------------------+----------------+----------------+----------------+

The abstract check found the 181 signal pins and both supply pins in the GDS,
the outline equal to the GDS boundary, and no shape on TopMetal2.

11. Not covered
===============

The items below were not run or are not part of the views.

* The Liberty views describe functional mode only. Shift mode is given by its
  SDC and is timed on the netlist.
* The views carry no power data. The block's power is that of its own
  sign-off run.
* The hand-off SDC takes one reference register for all corners, where the
  block's sign-off picks the register nearest the mean at each corner. The
  two differ by a few picoseconds of clock arrival.
* No chip-level LVS was run with ``westbury_zdr_pg.v``, and no chip-level
  antenna or density check was run.
* The wrapper is not a chip. Its clock buffers stand in for a chip tree, and
  the chip's own wires to the block's pins are not modelled.
