.. ----------------------------------------------------------------------------
.. interface.rst  Westbury-ZDR ports, protocols and registers
.. ----------------------------------------------------------------------------

======================
Westbury-ZDR Interface
======================

1. Ports
========

Westbury-ZDR takes imaged planes on an AXI4-Stream input, sends focus codes on
a valid/ready link, and is configured through an AXI4-Lite slave. Its ports are
listed below with the core edge on which each is placed. Each data port is
synchronous to the clock named, and the rising edge is the active one.

+----------------------+-------+--------+--------+----------+--------------------------------------+
| Port                 | Dir   | Width  | Edge   | Clock    | Description                          |
+======================+=======+========+========+==========+======================================+
| ``clk``              | in    | 1      | south  |          | Core clock, 137.5 MHz                |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``aclk``             | in    | 1      | south  |          | AXI4-Lite clock, 68.75 MHz, ``clk``  |
|                      |       |        |        |          | divided by two                       |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``rst_n``            | in    | 1      | south  |          | Core reset, active low, asynchronous |
|                      |       |        |        |          | at the pin                           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``aresetn``          | in    | 1      | south  |          | AXI4-Lite reset, active low,         |
|                      |       |        |        |          | asynchronous at the pin              |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axis_tvalid``    | in    | 1      | west   | clk      | Beat valid                           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axis_tready``    | out   | 1      | west   | clk      | Beat accepted when high with         |
|                      |       |        |        |          | ``s_axis_tvalid``                    |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axis_tlast``     | in    | 1      | west   | clk      | Last beat of a plane                 |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axis_tdata``     | in    | 32     | west   | clk      | One complex bin (section 2.1)        |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axis_tuser``     | in    | 6      | west   | clk      | Depth and window base on a plane's   |
|                      |       |        |        |          | first beat                           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``m_focus_valid``    | out   | 1      | east   | clk      | Focus code valid                     |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``m_focus_ready``    | in    | 1      | east   | clk      | Focus code taken when high with      |
|                      |       |        |        |          | ``m_focus_valid``                    |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``m_focus_code``     | out   | 16     | east   | clk      | Focus code, unsigned                 |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``m_focus_depth``    | out   | 2      | east   | clk      | Imaging depth of the code            |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_awvalid``   | in    | 1      | north  | aclk     | Write address valid                  |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_awready``   | out   | 1      | north  | aclk     | Write address ready                  |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_awaddr``    | in    | 8      | north  | aclk     | Write byte address                   |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_wvalid``    | in    | 1      | north  | aclk     | Write data valid                     |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_wready``    | out   | 1      | north  | aclk     | Write data ready                     |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_wdata``     | in    | 32     | north  | aclk     | Write data                           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_wstrb``     | in    | 4      | north  | aclk     | Write byte strobes                   |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_bvalid``    | out   | 1      | north  | aclk     | Write response valid                 |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_bready``    | in    | 1      | north  | aclk     | Write response ready                 |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_bresp``     | out   | 2      | north  | aclk     | Write response, always OKAY          |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_arvalid``   | in    | 1      | north  | aclk     | Read address valid                   |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_arready``   | out   | 1      | north  | aclk     | Read address ready                   |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_araddr``    | in    | 8      | north  | aclk     | Read byte address                    |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_rvalid``    | out   | 1      | north  | aclk     | Read data valid                      |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_rready``    | in    | 1      | north  | aclk     | Read data ready                      |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_rdata``     | out   | 32     | north  | aclk     | Read data                            |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``s_axil_rresp``     | out   | 2      | north  | aclk     | Read response, always OKAY           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``scan_en``          | in    | 1      | south  |          | Scan shift enable, 0 in functional   |
|                      |       |        |        |          | mode                                 |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``test_mode``        | in    | 1      | south  |          | Test mode, 0 in functional mode      |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``scan_in``          | in    | 8      | south  | both     | Chain inputs, bits 0 to 6 on         |
|                      |       |        |        |          | ``clk``, bit 7 on ``aclk``           |
+----------------------+-------+--------+--------+----------+--------------------------------------+
| ``scan_out``         | out   | 8      | south  | both     | Chain outputs, as ``scan_in``.       |
|                      |       |        |        |          | Defined in shift mode only           |
+----------------------+-------+--------+--------+----------+--------------------------------------+

2. Stream input
===============

2.1 Beat format
---------------

A beat is accepted at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Each beat carries one bin, with the fields
below.

+------------+--------------------+----------------------------------------------+
| Field      | Bits               | Meaning                                      |
+============+====================+==============================================+
| real       | ``tdata[11:0]``    | Real part, two's complement                  |
+------------+--------------------+----------------------------------------------+
| imag       | ``tdata[27:16]``   | Imaginary part, two's complement             |
+------------+--------------------+----------------------------------------------+
|            | ``tdata[15:12]``,  | Ignored                                      |
|            | ``tdata[31:28]``   |                                              |
+------------+--------------------+----------------------------------------------+
| depth      | ``tuser[1:0]``     | Imaging depth, read on the first beat only   |
+------------+--------------------+----------------------------------------------+
| base       | ``tuser[5:2]``     | Requested window base, read on the first     |
|            |                    | beat only                                    |
+------------+--------------------+----------------------------------------------+

A plane is 256 beats, bins 0 to 255 in order. ``s_axis_tvalid`` may fall
between any two beats, including between the even and the odd bin of a pair.

2.2 Framing
-----------

Beats are counted from 0 within a plane, starting after a core reset and after
the end of each plane. The outcomes of the framing rule are listed below.

+--------------------------------------+----------------------------------------------+
| Case                                 | Outcome                                      |
+======================================+==============================================+
| ``s_axis_tlast`` on beat 255 and on  | Good plane. The next beat is beat 0.         |
| no earlier beat                      |                                              |
+--------------------------------------+----------------------------------------------+
| ``s_axis_tlast`` on beat k, k below  | Plane dropped, FRAMING_ERROR set. The next   |
| 255                                  | beat is beat 0.                              |
+--------------------------------------+----------------------------------------------+
| No ``s_axis_tlast`` on beat 255      | Plane dropped, FRAMING_ERROR set by          |
|                                      | beat 255. Later beats are discarded up to    |
|                                      | and including the next beat with             |
|                                      | ``s_axis_tlast``, and the beat after it is   |
|                                      | beat 0.                                      |
+--------------------------------------+----------------------------------------------+
| Core reset in mid-plane              | The count restarts at beat 0. The remainder  |
|                                      | of the cut plane ends with an early          |
|                                      | ``s_axis_tlast``, so it is dropped as above. |
+--------------------------------------+----------------------------------------------+

A dropped plane has no effect. It gives no score, no servo update, no code, no
change to RESULT or PLANES and no NO_STACK, and a capture does not advance.

2.3 Plane kinds
---------------

What happens to a plane is fixed when its first beat is taken, as below.

+------------------------------------+------------------------------------------------+
| State when the first beat is taken | Plane                                          |
+====================================+================================================+
| Capture busy                       | Captured into the next slot of the stack. No   |
|                                    | code.                                          |
+------------------------------------+------------------------------------------------+
| Stack valid, no capture            | Scored. One focus code, RESULT and PLANES      |
|                                    | updated.                                       |
+------------------------------------+------------------------------------------------+
| Stack invalid, no capture          | Discarded. No code, no servo update, RESULT    |
|                                    | and PLANES unchanged. NO_STACK is set when the |
|                                    | plane ends good.                               |
+------------------------------------+------------------------------------------------+

2.4 Ready rule
--------------

``s_axis_tready`` is 0 while the core is in reset. Otherwise it is 0 only when
the next beat is beat 255 of a scored plane and two scored planes are
outstanding. A scored plane is outstanding from the acceptance of its last beat
until its code is taken (``m_focus_valid`` and ``m_focus_ready`` high at one
edge). ``s_axis_tready`` does not depend on ``s_axis_tvalid`` or
``s_axis_tlast`` in the same cycle. When a code is taken while a last beat
waits, ``s_axis_tready`` rises in the next cycle. Without backpressure on the
focus link it stays high, and planes are scored back to back.

3. Focus link
=============

The focus link sends one code for each scored plane, in plane order. A code is
taken at a rising edge of ``clk`` at which ``m_focus_valid`` and
``m_focus_ready`` are both high. Once ``m_focus_valid`` is high,
``m_focus_code`` and ``m_focus_depth`` hold until the code is taken. They
change only when a new code is loaded, or by a core reset.
``m_focus_valid`` does not depend on ``m_focus_ready`` in the same cycle, and
``m_focus_ready`` may stay low for any time. The code's value and its latency
are given in the Westbury-ZDR Specification, sections 2.6 and 3.1.

4. AXI4-Lite slave
==================

The slave decodes an 8-bit byte address and ignores its two low bits. Data is
32 bits wide, and there are no protection signals. Both responses are always
OKAY. At most one write and one read are in progress, and the two proceed
independently.

A write takes its address and data together. ``s_axil_awready`` and
``s_axil_wready`` rise together for one cycle, in the cycle after
``s_axil_awvalid`` and ``s_axil_wvalid`` are both seen high at an edge at which
``s_axil_awready`` and ``s_axil_bvalid`` are low. The write takes effect at
that handshake, and ``s_axil_bvalid`` rises in the next cycle and holds until
``s_axil_bready``. In RW registers each byte is written only where its strobe
is 1. In COMMAND and STATUS only bits in strobed bytes act.

``s_axil_arready`` is high while the slave is out of reset and no read response
is pending. The read value is taken at the address handshake, and
``s_axil_rvalid`` rises in the next cycle and holds until ``s_axil_rready``.

A read of an unmapped address (0x30 to 0xFC) returns 0, and a write there is
ignored. Writes to read-only registers and bits are ignored.

5. Registers
============

The registers are listed below. They are 32 bits wide, unused bits read 0, and
"Reset by" names the reset that returns a register to its reset value.

+----------+--------------+-----------+---------------+--------------+
| Offset   | Name         | Access    | Reset         | Reset by     |
+==========+==============+===========+===============+==============+
| 0x00     | ID           | RO        | 0x5A44_01nn   | constant     |
+----------+--------------+-----------+---------------+--------------+
| 0x04     | COMMAND      | WO        | reads 0       |              |
+----------+--------------+-----------+---------------+--------------+
| 0x08     | STATUS       | RO, W1C   | 0x0000_0000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x0C     | KP           | RW        | 0x0000_0000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x10     | KI           | RW        | 0x0000_0000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x14     | SLEW         | RW        | 0x0000_0100   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x18     | RESULT       | RO        | 0x0000_0000   | ``rst_n``    |
+----------+--------------+-----------+---------------+--------------+
| 0x1C     | PLANES       | RO        | 0x0000_0000   | ``rst_n``    |
+----------+--------------+-----------+---------------+--------------+
| 0x20     | BASE_CODE0   | RW        | 0x0000_8000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x24     | BASE_CODE1   | RW        | 0x0000_8000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x28     | BASE_CODE2   | RW        | 0x0000_8000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+
| 0x2C     | BASE_CODE3   | RW        | 0x0000_8000   | ``aresetn``  |
+----------+--------------+-----------+---------------+--------------+

In the ID reset value, nn is LANES. STATUS bits 0 to 2 show the core's state at
every read, and the reset value applies to the sticky bits 8 to 12. A core reset
leaves the sticky bits as they are, apart from setting CAPTURE_LOST
(section 6). The fields are given below.

+--------------+----------+------------------+----------+------------------------------------------+
| Register     | Bits     | Field            | Access   | Meaning                                  |
+==============+==========+==================+==========+==========================================+
| ID           | [31:16]  |                  | RO       | 0x5A44                                   |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [15:8]   | VERSION          | RO       | 0x01                                     |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [7:0]    | LANES            | RO       | Number of lanes (0x08 at LANES 8)        |
+--------------+----------+------------------+----------+------------------------------------------+
| COMMAND      | [0]      | CAPTURE_START    | WO       | Writing 1 requests a capture. Reads 0.   |
+--------------+----------+------------------+----------+------------------------------------------+
| STATUS       | [0]      | STACK_VALID      | RO       | The reference stack is captured and      |
|              |          |                  |          | valid                                    |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [1]      | CAPTURE_BUSY     | RO       | A capture is requested or running        |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [2]      | CORE_RESET       | RO       | The core is in reset                     |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [8]      | BASE_CLAMPED     | W1C      | A scored plane's requested base was      |
|              |          |                  |          | clamped                                  |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [9]      | EDGE_PEAK        | W1C      | A scored plane's peak was at a window    |
|              |          |                  |          | edge                                     |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [10]     | FRAMING_ERROR    | W1C      | A plane was dropped by the framing rule  |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [11]     | NO_STACK         | W1C      | A plane was discarded because the stack  |
|              |          |                  |          | was invalid                              |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [12]     | CAPTURE_LOST     | W1C      | A core reset cancelled a requested or    |
|              |          |                  |          | running capture, or came just after one  |
|              |          |                  |          | completed (section 6)                    |
+--------------+----------+------------------+----------+------------------------------------------+
| KP, KI       | [15:0]   |                  | RW       | Proportional and integral gain, signed   |
|              |          |                  |          | Q2.14                                    |
+--------------+----------+------------------+----------+------------------------------------------+
| SLEW         | [15:0]   |                  | RW       | Largest code step per plane of one       |
|              |          |                  |          | depth, unsigned                          |
+--------------+----------+------------------+----------+------------------------------------------+
| BASE_CODEn   | [15:0]   |                  | RW       | Actuator code at the window centre for   |
|              |          |                  |          | depth n, unsigned                        |
+--------------+----------+------------------+----------+------------------------------------------+
| RESULT       | [10:0]   | OFFSET           | RO       | Offset d, signed Q1.10                   |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [14:12]  | LANE             | RO       | Best lane m                              |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [16]     | EDGE             | RO       | Edge peak                                |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [17]     | CLAMPED          | RO       | Requested base was clamped               |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [19:18]  | DEPTH            | RO       | Imaging depth                            |
+--------------+----------+------------------+----------+------------------------------------------+
|              | [23:20]  | BASE             | RO       | Window base used                         |
+--------------+----------+------------------+----------+------------------------------------------+
| PLANES       | [15:0]   |                  | RO       | Planes scored since the core reset,      |
|              |          |                  |          | wrapping at 65,536                       |
+--------------+----------+------------------+----------+------------------------------------------+

6. Requests that meet
=====================

Requests can meet on one register, on the stack or on the focus link. The
outcome of each case is given below. An edge is a rising edge of the clock of
the port concerned.

+------------------------------------+------------------------------------------------------+
| Requests that meet                 | Outcome                                              |
+====================================+======================================================+
| AXI4-Lite read and write of one    | The read returns the value before the write.         |
| register with handshakes at one    |                                                      |
| edge                               |                                                      |
+------------------------------------+------------------------------------------------------+
| Write of 1 to a W1C bit at the     | The set wins, and the bit reads 1.                   |
| edge where a new event sets it     |                                                      |
+------------------------------------+------------------------------------------------------+
| Several events at one edge         | Each sets its bit.                                   |
+------------------------------------+------------------------------------------------------+
| Configuration write during a plane | A plane uses the configuration held after the edge   |
|                                    | that accepts its first beat. A write whose handshake |
|                                    | is at that edge or earlier is used, and a later      |
|                                    | write applies from the next plane.                   |
+------------------------------------+------------------------------------------------------+
| Capture request while a plane is   | The plane in flight finishes as it began, and is     |
| in flight                          | scored if it was being scored. The capture takes the |
|                                    | first 16 good planes whose first beat is accepted    |
|                                    | after the edge of the COMMAND write's handshake.     |
|                                    | Reads accepted after that edge and before the        |
|                                    | capture ends return STACK_VALID 0 and CAPTURE_BUSY   |
|                                    | 1.                                                   |
+------------------------------------+------------------------------------------------------+
| Capture request while CAPTURE_BUSY | Ignored. The running capture continues unchanged.    |
| is 1                               |                                                      |
+------------------------------------+------------------------------------------------------+
| Capture request while CORE_RESET   | A COMMAND write with bit 0 and ``wstrb[0]`` set that |
| is 1                               | is seen while CORE_RESET reads 1 is not accepted     |
|                                    | until CORE_RESET is 0, and the capture then starts.  |
|                                    | Reads are answered meanwhile. One seen while         |
|                                    | CORE_RESET reads 0 is accepted in the next ``aclk``  |
|                                    | cycle even if the core reset begins in that cycle.   |
|                                    | Its capture is then cancelled, and CAPTURE_LOST      |
|                                    | reads 1 in reads accepted two ``aclk`` cycles or     |
|                                    | more after the handshake.                            |
+------------------------------------+------------------------------------------------------+
| Core reset while a capture is      | The capture is cancelled, CAPTURE_BUSY clears and    |
| requested or running               | the stack stays invalid. CAPTURE_LOST reads 1        |
|                                    | from the second ``aclk`` edge at which CORE_RESET    |
|                                    | reads 1. A core reset whose first asserted edge      |
|                                    | comes at most three ``clk`` edges after the edge     |
|                                    | that accepts the capture's last beat may also set    |
|                                    | it. That reset leaves the stack invalid as well.     |
|                                    | When an AXI4-Lite reset covers the start of a        |
|                                    | core reset, CAPTURE_LOST may stay 0.                 |
+------------------------------------+------------------------------------------------------+
| Backpressure on the focus link     | Code and depth hold. Planes are still accepted until |
|                                    | two scored planes are outstanding (section 2.4), and |
|                                    | no result is lost or reordered. Captured and         |
|                                    | discarded planes are not held.                       |
+------------------------------------+------------------------------------------------------+
| Read of RESULT, PLANES, EDGE_PEAK  | RESULT and PLANES change two ``clk`` edges before    |
| or BASE_CLAMPED against a new      | the edge where ``m_focus_valid`` rises for a scored  |
| result                             | plane. They describe that plane in reads accepted at |
|                                    | or after that edge, and do not change while its code |
|                                    | waits. EDGE_PEAK and BASE_CLAMPED read 1 in reads    |
|                                    | accepted after that edge. A plane whose code a core  |
|                                    | reset discards may still set them.                   |
+------------------------------------+------------------------------------------------------+
| Read of FRAMING_ERROR or NO_STACK  | The bit reads 1 in reads accepted two ``aclk``       |
| against the beat that sets it      | cycles or more after the edge that accepts that      |
|                                    | beat.                                                |
+------------------------------------+------------------------------------------------------+
| Framing error                      | The plane has no effect (section 2.2). During a      |
|                                    | capture its slot is taken again from the next plane. |
+------------------------------------+------------------------------------------------------+
| Planes while the stack is invalid  | Accepted at full rate with ``s_axis_tready`` high,   |
|                                    | and discarded as in section 2.3.                     |
+------------------------------------+------------------------------------------------------+

7. Resets
=========

A domain is in reset while its reset, as synchronized inside the block, is
asserted. No port of that domain accepts a transfer then, and its valid outputs
are 0. The effect of each reset and its minimum length are given in the
Westbury-ZDR Specification, section 5. The ports behave as below.

+------------------+------------------------------------+--------------------------------------+
| Reset            | While asserted                     | After release                        |
+==================+====================================+======================================+
| Core alone       | ``s_axis_tready`` and              | The first beat taken is beat 0 of a  |
|                  | ``m_focus_valid`` are 0, and a     | plane. The stack is invalid, so      |
|                  | code still waiting is lost. The    | planes are discarded until a capture |
|                  | AXI4-Lite slave answers,           | completes. Each depth's first code   |
|                  | CORE_RESET reads 1 and a capture   | starts from its BASE_CODE.           |
|                  | request seen in reset is held off. |                                      |
+------------------+------------------------------------+--------------------------------------+
| AXI4-Lite alone  | ``awready``, ``wready``,           | Registers read their reset values.   |
|                  | ``arready``, ``bvalid`` and        | STATUS bits 0 to 2 show the core's   |
|                  | ``rvalid`` are 0, and a pending    | state.                               |
|                  | write or read is dropped without a |                                      |
|                  | response. The core keeps scoring   |                                      |
|                  | and sending codes.                 |                                      |
+------------------+------------------------------------+--------------------------------------+
| Both             | Each domain as above.              | Each domain as above, in either      |
|                  |                                    | order of release.                    |
+------------------+------------------------------------+--------------------------------------+

The first transfer after a reset can be accepted at the first edge after the
domain reset falls. That is the third edge of the domain's clock after the port
rises, or the fourth when the rise meets the synchronizer inside its setup and
hold window. An AXI4-Lite write is accepted one cycle later, because
``s_axil_awready`` and ``s_axil_wready`` follow the valids (section 4). A
COMMAND write that starts a capture is accepted once CORE_RESET reads 0.
