.. ============================================================================
.. interface.rst  Ports, packets and registers of Leonid-TXP
.. ============================================================================

===========================
Leonid-TXP Interface
===========================

1 Design
========

Leonid-TXP copies a two-dimensional tensor from a source region of memory to a destination region and transposes it
on the way. Software sends commands as packets on a 128-bit valid/ready command link and gets one completion for each
packet on a 64-bit completion link. Data moves on a 512-bit AXI4 read port and a 512-bit AXI4 write port. All ports
are synchronous to ``clk_core`` except the power handshake.

Element data is counted in units of 16 bits. A BF16 element is one unit and an FP32 element is two adjacent units,
which always move together. A line is 64 bytes (32 units) at an address that is a multiple of 64.

2 Ports
=======

The ports are listed in the following table. Direction is seen from the block.

=====================  =====  =========  ============================================================
Port                   Dir    Width      Function
=====================  =====  =========  ============================================================
clk_core               in     1          Clock, 1.0 GHz
rst_n                  in     1          Block reset, synchronous, active low, also AXI4 ARESETn
cmd_valid              in     1          Command beat valid
cmd_ready              out    1          Command beat accepted when valid and ready are both 1
cmd_data               in     128        Command beat
cmd_last               in     1          Last beat of a packet
cpl_valid              out    1          Completion valid
cpl_ready              in     1          Completion accepted
cpl_data               out    64         Completion word
pwr_off_req            out    1          Request to remove VDD_SW, from a register
pwr_off_ack            in     1          Power manager acknowledge, asynchronous
m_axi_ar*              out    see 8.1    AXI4 read address channel
m_axi_r*               in     see 8.1    AXI4 read data channel (m_axi_rready is an output)
m_axi_aw*, m_axi_w*    out    see 8.2    AXI4 write address and data channels (ready inputs)
m_axi_b*               in     see 8.2    AXI4 write response channel (m_axi_bready is an output)
scan_en                in     1          Scan shift enable
test_mode              in     1          Test mode, static during test
scan_in                in     20         Scan chain inputs
scan_out               out    20         Scan chain outputs
=====================  =====  =========  ============================================================

3 Clock and Reset
=================

Every port but ``pwr_off_ack`` is sampled or driven on the rising edge of ``clk_core``. ``rst_n`` is sampled like
any other input and must be 0 at 8 or more consecutive rising edges. Let edge 0 be the first rising edge that
samples ``rst_n`` at 1. From the edge after the first one that samples ``rst_n`` at 0, up to and including edge 0,
``cmd_ready``, ``cpl_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``,
``m_axi_bready`` and ``pwr_off_req`` are 0. A command beat that is held on the link from the end of reset is
accepted at edge 1 or edge 2.

Both links and both AXI4 ports follow the usual valid/ready rules: a sender holds its valid and payload unchanged
until the beat is accepted, and a beat is accepted at an edge where valid and ready are both 1.

``rst_n`` is also the ARESETn of both AXI4 ports. It must be asserted together with the reset of the AXI4
subordinate ports that the block is connected to, because every transaction in flight is abandoned by both ends,
as AXI4 requires. A reset also discards every queued command without a completion, returns the configuration
registers to their reset values and starts the power-up sequence of section 9.3.

4 Command Link
==============

4.1 Packets
-----------

A packet is one or more beats, and its last beat has ``cmd_last`` = 1. The first beat is the header, whose fields
are listed in the following table. Bits that the table does not name are ignored.

===========  =======================================================
Bits         Field
===========  =======================================================
7:0          Opcode
15:8         Tag, returned in the completion
23:16        Register address (CFG_WRITE, CFG_READ)
63:32        Write data (CFG_WRITE)
===========  =======================================================

The opcodes are listed in the following table.

======  ==========  =====  =========================================================
Code    Name        Beats  Action
======  ==========  =====  =========================================================
0x01    CFG_WRITE   1      Write a configuration register
0x02    CFG_READ    1      Read a configuration register
0x03    DESC        3      Queue a transform; beats 2 and 3 hold descriptor bits 127:0 and 255:128
0x04    PWR_DOWN    1      Queue a power-down of the slices (VDD_SW off)
0x05    PWR_UP      1      Queue a power-up of the slices (VDD_SW on)
======  ==========  =====  =========================================================

A packet with any other opcode completes with status BAD_COMMAND. A packet whose ``cmd_last`` is not on the beat
that the table gives completes with status BAD_LENGTH and has no other effect. Its beats are consumed up to and
including the first beat with ``cmd_last`` = 1, so a short packet ends at its ``cmd_last`` and a long one at the
first ``cmd_last`` after its header.

CFG_WRITE and CFG_READ take effect when their header is accepted and complete at once. DESC, PWR_DOWN and PWR_UP
enter the command queue, which holds 64 entries, and run one at a time in the order received. A command holds its
entry until its completion is issued, so the running command counts. A DESC of the right length is always queued,
and is checked (section 4.4) when it reaches the head of the queue, so INVALID and zero-size descriptors complete in
queue order and count in STATUS. ``cmd_ready`` comes from a register and does not depend on the beat on the link. It
is 0 for every beat while the queue is full (64 entries, counting accepted commands that have not entered it yet) or
the completion buffer for configuration packets, which holds 4 completions besides the one shown on ``cpl_data``, is
full. Configuration packets are accepted while the slices are off, because the queue then drains (section 9.2).

A rejected packet (BAD_COMMAND or BAD_LENGTH) completes at its ``cmd_last`` beat. Where several faults meet, the
status is chosen in this order: BAD_LENGTH, then BAD_COMMAND. A packet of an unknown opcode that spans several beats
gets one BAD_COMMAND. A descriptor is checked in this order: INVALID, then zero size (OK), then SLICES_OFF.

4.2 Descriptor
--------------

A descriptor describes one transform of a source tensor of ``rows`` rows and ``cols`` columns of elements. The
fields are listed in the following table.

==========  ==============  ==============================================================
Bits        Field           Meaning
==========  ==============  ==============================================================
39:0        src_base        Source base address, a multiple of 64
79:40       dst_base        Destination base address, a multiple of 64
95:80       rows            Source rows, 0 to 65,535
111:96      cols            Source columns in elements, 0 to 65,535
112         fp32            0 for BF16 (one unit an element), 1 for FP32 (two units)
127:113     reserved        Must be 0
191:128     src_layout      Source layout, section 4.3
255:192     dst_layout      Destination layout, section 4.3
==========  ==============  ==============================================================

The destination tensor has ``cols`` rows and ``rows`` columns of elements, and element (c, r) of the destination
is element (r, c) of the source. With E units an element (1 or 2), destination unit (c, r*E + k) is source unit
(r, c*E + k) for k below E.

4.3 Layout
----------

A layout gives the byte address of every unit of a tensor. Its fields are listed in the following table.

==========  ==============  ==============================================================
Bits        Field           Meaning
==========  ==============  ==============================================================
23:0        pitch           Bytes from one block row to the next, a multiple of 64
26:24       line_rows       log2 of LH, the rows that one line holds (0 to 5)
29:27       block_rows      log2 of BH, the rows of a block (line_rows to 5)
32:30       block_units     log2 of BW, the units of a block row (5 - line_rows to 6)
33          swizzle         1 for the XOR swizzle
63:34       reserved        Must be 0
==========  ==============  ==============================================================

A line holds LH rows of LW = 32 / LH units. A block holds BH rows of BW units, which is BH x BW / 32 lines stored
in row-major order of lines, and blocks are stored in row-major order of blocks. With BB = 2 x BH x BW bytes
in a block, unit (r, c) of the tensor (row r, unit column c) is at the byte address

    A = base + (r div BH) x pitch + (c div BW) x BB
        + (((r mod BH) div LH) x (BW / LW) + (c mod BW) div LW) x 64
        + ((r mod LH) x LW + c mod LW) x 2

With the swizzle, bits 5:4 of A are then replaced by their exclusive OR with bits 7:6 of A, so the four 16-byte
chunks of a line are permuted by the line's address. A row-major tensor has line_rows = 0, block_rows = 0 and
block_units = 5, which gives A = base + r x pitch + 2c. Addresses wrap at 2^40.

4.4 Descriptor Checks
---------------------

A descriptor completes with status INVALID and moves no data if any of the following holds:

- a base address or a pitch is not a multiple of 64;
- a layout field is outside the range of section 4.3;
- fp32 is 1 and a layout has line_rows = 5 (a line of one unit column cannot hold an FP32 element);
- a reserved bit is 1.

A descriptor with zero rows or zero columns completes with status OK and moves no data. The block does not check
that the pitch leaves room for a block row or that regions do not overlap. Where source units share an address the
same data is read for each, and where destination units share an address the value that remains is not specified.

5 Completion
============

Every packet gets exactly one completion. Its fields are listed in the following table.

===========  =======================================================
Bits         Field
===========  =======================================================
7:0          Opcode of the packet
15:8         Tag of the packet
19:16        Status
31:20        0
63:32        Read data (CFG_READ with status OK), else 0
===========  =======================================================

The status codes are listed in the following table.

====  ============  ============================================================================
Code  Name          Meaning
====  ============  ============================================================================
0     OK            Done
1     INVALID       Descriptor rejected by the checks of section 4.4; no data moved
2     SLICES_OFF    Descriptor reached the head of the queue with the slices off; no data moved
3     BAD_COMMAND   Unknown opcode, unknown register, or a write to a read-only register
4     BAD_LENGTH    Packet with the wrong number of beats; no effect
5     AXI_ERROR     Descriptor ran to its end, but a read or write response was not OKAY
====  ============  ============================================================================

Queued commands complete in the order received. Completions of CFG_WRITE, CFG_READ and rejected packets are
returned in the order received among themselves, and can overtake the completion of an earlier queued command.
Between the two groups the order is not specified, but when both wait they take turns, so neither waits behind
more than one completion of the other. A DESC completes only after the write response of its last destination line
has been received.

The latencies of an idle block with ``cpl_ready`` at 1 are listed in the following table in cycles of ``clk_core``.
Each is what the RTL does and carries no margin.

==============================================  =================================================================
Event                                           Latency
==============================================  =================================================================
Configuration or rejected packet                Completion shown 3 cycles after its last beat
PWR_UP with the slices on                       Completion shown 10 cycles after its beat
PWR_DOWN                                        ``pwr_off_req`` rises 12 cycles after its beat, and the completion
                                                is shown 6 cycles after ``pwr_off_ack`` rises
PWR_UP with the slices off                      ``pwr_off_req`` falls 9 cycles after its beat, and the completion is
                                                shown 23 cycles after ``pwr_off_ack`` falls
DESC                                            First read 17 to 16 + 2 x BH cycles after its last beat, where
                                                BH is the rows of a block of the source layout (section 4.3),
                                                so at most 80
==============================================  =================================================================

6 Configuration Registers
=========================

The registers are 32 bits wide and are listed in the following table.

=======  ==========  ====  ============  =========================================================
Address  Name        Type  Reset         Fields
=======  ==========  ====  ============  =========================================================
0x00     ID          RO    0x5458_5001   Block identifier
0x01     AXI_ATTR    RW    0x0000_0000   3:0 ARCACHE, 6:4 ARPROT, 11:8 AWCACHE, 14:12 AWPROT
0x02     STATUS      RO                  0 slices on, 1 busy, 8:2 queued commands (0 to 64)
0x03     SCRATCH     RW    0x0000_0000   Free for software
=======  ==========  ====  ============  =========================================================

Bits that the table does not name read as 0. ``slices on`` is 1 while the slices are powered, clocked, out of reset
and not isolated. ``busy`` is 1 while a queued command is running. A command that waits for the power-up of
section 9.3 is not running. A queued command is counted in ``queued commands`` from at most 4 cycles after its last
beat is accepted until its completion leaves the queue for the completion port, which can be while another
completion still waits on ``cpl_data``. The scheduler samples AXI_ATTR after the previous command's completion is
issued and before the descriptor's first request, so a write to it applies from the next descriptor on.

7 Operation
===========

7.1 Tiles
---------

A descriptor's source tensor is cut into tiles of 64 rows x 64 units, numbered in row-major order of tiles from
tile 0 at the origin, and tile n is held by slice n mod 4. A tile at the bottom or right edge of the tensor holds
fewer rows or units. Descriptors run strictly one at a time, and a descriptor's first read is issued only after
the previous descriptor has completed, so every descriptor reads the data that earlier ones wrote.

7.2 Reads
---------

Every source line that holds at least one unit of the tensor is read exactly once, and no other line is read. Where
lines of the tensor share an address (a pitch of 0, or smaller than a block row), the address is read once for each
line at it. The
two lines of a two-beat burst lie in one tile half (rows 0 to 31 or rows 32 to 63 of the tile). The order of
reads is not specified.

7.3 Writes
----------

Every destination line that holds at least one unit of the destination tensor is written exactly once, with the
byte strobes of units outside the destination tensor at 0, and no other line is written. After a read response
that is not OKAY, the data written for that descriptor is not specified. The order of writes is
not specified. Where the source and destination regions of one descriptor overlap, the result is not specified.

8 AXI4 Ports
============

8.1 Read Port
-------------

The read port's signals are listed in the following table.

=================  =====  =====  ====================================================
Signal             Dir    Width  Value
=================  =====  =====  ====================================================
m_axi_araddr       out    40     Line address
m_axi_arlen        out    8      0 or 1 (one or two beats)
m_axi_arsize       out    3      6 (64 bytes)
m_axi_arburst      out    2      1 (INCR)
m_axi_arid         out    4      0
m_axi_arcache      out    4      AXI_ATTR
m_axi_arprot       out    3      AXI_ATTR
m_axi_arvalid      out    1
m_axi_arready      in     1
m_axi_rdata        in     512
m_axi_rresp        in     2      OKAY expected; any other value gives AXI_ERROR
m_axi_rlast        in     1
m_axi_rid          in     4      0 expected
m_axi_rvalid       in     1
m_axi_rready       out    1
=================  =====  =====  ====================================================

A two-beat burst reads two lines at consecutive addresses of one tile half. A burst never crosses a 4 KB boundary:
a line at an address whose bits 11:6 are all 1 is read alone. At most 32 read bursts are outstanding.

8.2 Write Port
--------------

The write port's signals are listed in the following table.

=================  =====  =====  ====================================================
Signal             Dir    Width  Value
=================  =====  =====  ====================================================
m_axi_awaddr       out    40     Line address
m_axi_awlen        out    8      0 (one beat)
m_axi_awsize       out    3      6 (64 bytes)
m_axi_awburst      out    2      1 (INCR)
m_axi_awid         out    4      0
m_axi_awcache      out    4      AXI_ATTR
m_axi_awprot       out    3      AXI_ATTR
m_axi_awvalid      out    1
m_axi_awready      in     1
m_axi_wdata        out    512
m_axi_wstrb        out    64     Two bits for each unit
m_axi_wlast        out    1      1
m_axi_wvalid       out    1
m_axi_wready       in     1
m_axi_bresp        in     2      OKAY expected; any other value gives AXI_ERROR
m_axi_bid          in     4      0 expected
m_axi_bvalid       in     1
m_axi_bready       out    1
=================  =====  =====  ====================================================

Each destination line is one single-beat burst. W beats follow the order of their AW requests, and a W beat can
be sent before, with or after its AW request. A write is outstanding from its AW or W beat, whichever is accepted
first, until its B response, and at most 64 are outstanding.

9 Power Handshake
=================

9.1 Rules
---------

``pwr_off_req`` and ``pwr_off_ack`` form a four-phase handshake with the chip's power manager. The block raises
``pwr_off_req`` to ask for VDD_SW off and lowers it to ask for VDD_SW on. The power manager must follow these
rules:

- It raises ``pwr_off_ack`` within 200 cycles of ``clk_core`` after ``pwr_off_req`` rises and before it starts to
  remove VDD_SW.
- It may remove VDD_SW only while ``pwr_off_ack`` is 1.
- Once ``pwr_off_req`` is 0 it restores VDD_SW, and it lowers ``pwr_off_ack`` only when VDD_SW has settled on.
- If ``pwr_off_req`` falls before ``pwr_off_ack`` rises, it either leaves the acknowledge low and the rail on, or
  raises the acknowledge and then follows the rule above.

``pwr_off_ack`` = 0 therefore always means that VDD_SW is on. The block changes ``pwr_off_req`` only while the
synchronized acknowledge equals it, except at a block reset, and every wait is on a level.

9.2 Power-Down and Power-Up
---------------------------

PWR_DOWN runs when it reaches the head of the queue, so every earlier descriptor has completed and no later one
has started. It also waits until no tile is in any slice and no drain read or AXI4 transaction is outstanding. The block then stops the slice clocks, isolates the slice outputs, asserts the slice reset, raises
``pwr_off_req`` and waits until the acknowledge is 1. PWR_UP lowers ``pwr_off_req``, waits until the acknowledge is
0, runs the slice clocks with the slice reset held for 16 cycles, releases the isolation and then the slice reset.
Each completes when its sequence ends. A PWR_DOWN while the slices are off, or a PWR_UP while they are on,
completes at once with status OK. A DESC that passes the checks of section 4.4, has a nonzero size and reaches the head of
the queue while the slices are off completes with status SLICES_OFF and moves no data, so the queue never fills
with commands that wait for power.

9.3 Block Reset
---------------

A block reset drives ``pwr_off_req`` to 0 and holds the slices isolated and in reset. The block then waits 256
cycles, which covers the power manager's response time, and then until the acknowledge is 0. It then runs the
power-up sequence of section 9.2. Queued commands wait while this sequence runs. ``STATUS`` bit 0 rises when it
ends.

9.4 Test Mode
-------------

While ``test_mode`` is 1, ``pwr_off_req`` is held at 0, so VDD_SW stays on during test, and the slice isolation
follows ``pwr_off_ack`` directly. Slice scan outputs therefore reach ``scan_out`` only while the rail is on.
Test mode breaks the rule that the request changes only while the acknowledge equals it, so a block reset must
follow every period of test mode before functional operation.

10 Test Ports
=============

The block has 20 scan chains, four in the top and four in each slice, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 3 are in the top, and chains 4s + 4 to 4s + 7 are in slice s (slice 0 holds chains 4 to 7). With
``scan_en`` = 1 every register shifts on ``clk_core`` at up to 100 MHz. ``scan_en`` and ``test_mode`` are 0 in
functional operation.

11 Requests That Meet
=====================

The cases where two requests can meet on one address or resource are listed in the following table with their
outcome.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
Two descriptors on overlapping memory              In order: the second reads what the first wrote
Source and destination of one descriptor overlap   Not specified
Two destination units of one descriptor alias      The value that remains is not specified
CFG_WRITE to AXI_ATTR while a descriptor runs      Applies from the next descriptor
CFG_READ of STATUS while a command runs            The value of the cycle in which the header is accepted
PWR_DOWN or PWR_UP queued behind descriptors       Runs after every earlier descriptor has completed
DESC queued behind PWR_DOWN                        Completes with SLICES_OFF unless a PWR_UP comes between
PWR_DOWN while off, PWR_UP while on                Completes at once with OK, no effect
Queue at 64 entries                                ``cmd_ready`` is 0 for every beat
``cpl_ready`` held at 0                            Packets are accepted until the completion buffer is full
Block reset during a power sequence                Section 9.3
Block reset during AXI4 traffic                    Transactions abandoned by both ends
=================================================  ==============================================================
