.. ----------------------------------------------------------------------------
.. integration.rst  Westbury-ZDR notes for chip integration
.. ----------------------------------------------------------------------------

==============================
Westbury-ZDR Integration Notes
==============================

1. Clocks
=========

Westbury-ZDR is a hardened block with two clocks, supplied by the chip as below.

+----------+------------------+------------------+------------------------------------------+
| Clock    | func             | shift            | Source                                   |
+==========+==================+==================+==========================================+
| ``clk``  | 137.5 MHz        | 20 MHz           | Chip clock generator                     |
+----------+------------------+------------------+------------------------------------------+
| ``aclk`` | 68.75 MHz        | 20 MHz           | Source of ``clk`` divided by two in      |
|          |                  |                  | func, rising edges on every other        |
|          |                  |                  | ``clk`` rising edge. In phase with       |
|          |                  |                  | ``clk`` in shift.                        |
+----------+------------------+------------------+------------------------------------------+

The two clocks are timed as one synchronous pair, and registers cross between
them without synchronizers. The chip must therefore derive ``aclk`` from the
source of ``clk`` and deliver both to the block's pins within 150 ps of each
other, in either order. That limit is part of the block's inter-clock
uncertainty (Westbury-ZDR Specification, section 10.4), so a larger pin skew
is not covered by the block's timing.

2. Resets
=========

Each clock has an active-low reset, as below.

+--------------+-----------+------------------------------+--------------------------------+
| Port         | Clock     | Assertion and release        | In test mode                   |
+==============+===========+==============================+================================+
| ``rst_n``    | ``clk``   | Asynchronous at the pin,     | Acts directly, held high       |
|              |           | synchronized inside          | during shift                   |
+--------------+-----------+------------------------------+--------------------------------+
| ``aresetn``  | ``aclk``  | Asynchronous at the pin,     | Acts directly, held high       |
|              |           | synchronized inside          | during shift                   |
+--------------+-----------+------------------------------+--------------------------------+

Each reset must be held low for its minimum length (Westbury-ZDR
Specification, section 5.3). Either reset may be asserted alone. A reset of
``aclk`` drops a pending AXI4-Lite transaction without a response, so the
AXI4-Lite master should be reset with ``aresetn``.

3. Placement and pins
=====================

Each interface has an edge of its own, placed toward its neighbour in the chip as
below. The port table in Westbury-ZDR Interface, section 1 gives each pin's
edge.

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
DAC interface. The block's signals use Metal1 to Metal5, and its grid uses
Metal5 and TopMetal1, so chip routing may cross the block on TopMetal2 only.

The port budgets that the chip must meet are given in Westbury-ZDR
Specification, section 10.2. The timing views assume the drivers and loads
below at the ports.

+--------------------------------+------------------------------------------+
| Ports                          | Assumed in the timing views              |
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

4. Power
========

The block's supply pins are its TopMetal1 straps for ``VDD`` and ``VSS``.
TopMetal2 over the block belongs to the chip, which joins the straps from its
TopMetal2 grid. The SRAM array supply is joined to ``VDD`` inside the
block. The block keeps its static drop within 3% of the supply, measured from
its TopMetal1 straps. The drop in the chip's grid up to those straps adds to
it and must be budgeted at the chip level.

5. Hand-off views
=================

The Makefile builds the views below from a clean checkout into
``build/westbury_zdr/``.

+------------------+--------------------------------------------------------------+
| View             | Content                                                      |
+==================+==============================================================+
| GDS              | Routed layout with the SRAM macros                           |
+------------------+--------------------------------------------------------------+
| LEF              | Abstract with signal pins on the core edges and supply pins  |
|                  | on TopMetal1                                                 |
+------------------+--------------------------------------------------------------+
| Liberty          | Timing model of functional mode at the slow (1.08 V, 125 C)  |
|                  | and fast (1.32 V, -40 C) corners                             |
+------------------+--------------------------------------------------------------+
| Netlist          | Routed gate-level Verilog with the scan chains stitched      |
+------------------+--------------------------------------------------------------+
| SDC              | ``constraints/westbury_zdr_func.sdc`` and                    |
|                  | ``constraints/westbury_zdr_shift.sdc``                       |
+------------------+--------------------------------------------------------------+
| SPEF             | Extracted parasitics at the slow and fast corners            |
+------------------+--------------------------------------------------------------+
| Slice placement  | ``scripts/slice_place.tcl`` with its site table, and         |
|                  | ``scripts/slice_report.tcl``                                 |
+------------------+--------------------------------------------------------------+

The slice placement script places the lane registers at fixed sites in bit
order, and the report script measures each register's distance from its site.
Any rebuild of the block's layout must run both, and no register may end more
than 5 um from its site.

6. Test
=======

The block has full scan in eight chains, each within one clock domain
(Westbury-ZDR Specification, section 6). The test ports are used as below.

+----------------+------------+------------+----------------------------------------------+
| Port           | func       | shift      | Use                                          |
+================+============+============+==============================================+
| ``scan_en``    | 0          | 1          | Selects the scan input of the flops, and     |
|                |            |            | keeps the SRAMs disabled                     |
+----------------+------------+------------+----------------------------------------------+
| ``test_mode``  | 0          | 1          | Opens the clock gates and bypasses the reset |
|                |            |            | synchronizers                                |
+----------------+------------+------------+----------------------------------------------+
| ``scan_in``    | any        | pattern    | Chains 0 to 6 on ``clk``, chain 7 on         |
|                |            |            | ``aclk``                                     |
+----------------+------------+------------+----------------------------------------------+
| ``scan_out``   |            | pattern    | As ``scan_in``                               |
+----------------+------------+------------+----------------------------------------------+

In shift both clocks run at 20 MHz and both resets are held high. The chains
are stitched after placement, so their order and lengths are read from the
hand-off netlist. The SRAMs are not on the chains, and their BIST ports are tied
inactive inside the block, so the chip has no memory test access through this
block.
