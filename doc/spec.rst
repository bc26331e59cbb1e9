.. ============================================================================
.. spec.rst  Leonid-TXP implementation specification
.. ============================================================================

=======================================
Leonid-TXP Implementation Specification
=======================================

1 Design
========

Leonid-TXP transposes and re-lays tensors between two regions of one memory stack of an AI training accelerator.
It is built in ASAP7 as two levels. The top, ``txp_top``, is on the always-on supply VDD. Four copies of one
hardened partition, ``txp_slice`` (``u_slice0`` to ``u_slice3``), are on the switched supply VDD_SW. Both levels
share VSS. The clock ``clk_core`` runs at 1.000 GHz at the slow corner (SS, 0.63 V, 100 C). What software sees at
the ports is specified in the Leonid-TXP Interface. This document covers the implementation.

The scheduler takes one descriptor at a time from the command queue. The source generator walks the source
tensor in tiles of 64 x 64 units and issues AXI4 reads. Tile n goes to slice n mod 4, and each slice holds one
tile at a time. The slice writes the tile into its transpose buffer and returns it as sub-lines of 16 units,
each half a destination line. The coalescer pairs the two sub-lines of each destination line and passes the
line to the write port.

1.1 Units
---------

The units are listed in the following table with their estimated size.

=====  ==================  =============================  ===================================================  ======
Level  Unit                Module (instance)              Contents                                             Cells
=====  ==================  =============================  ===================================================  ======
top    command receiver    txp_cmd_rx                     packet decoder, configuration registers              1,500
top    descriptor store    txp_desc_store                 64 x 256 command queue (fakeram7_64x256)             600
top    scheduler           txp_sched                      queue head, descriptor checks, completion            1,500
top    source generator    txp_agen (u_agen_src)          4-D walk, read addresses, line placement             2,000
top    dest. generator     txp_agen (u_agen_dst)          4-D walk, drain requests, write addresses            2,000
top    read port           txp_rd_port                    AR issue, R skid buffer, fill bus, slice credits     2,000
top    coalescer           txp_coalescer                  64 line slots, tags in flops, 8 x fakeregfile_64x64  6,000
top    write port          txp_wr_port                    AW, W and B channels, outstanding writes             1,000
top    power sequencer     txp_pwr_seq                    clock stop, isolation, rail request, slice reset     200
top    isolation           txp_iso_clamp                  one AND2 cell for each slice output bit              1,200
slice  fill queue          txp_fill_queue                 four-line input queue, credit return                 2,500
slice  lane mapper         txp_lane_map                   unit position to bank, word and half                 2,500
slice  crossbars           txp_xbar (u_xbar_fill,         16 lanes of 16 bits on each side of the banks        9,000
                           u_xbar_drain)
slice  bank arbiter        txp_bank_arb                   one word for each bank in a cycle, replay            3,500
slice  transpose buffer    txp_tbuf                       8 x fakeregfile_128x64 (two-port, masked)            3,500
slice  drain output        txp_drain_out                  sub-line register, unit mask, tag                    3,000
=====  ==================  =============================  ===================================================  ======

The sizing parameter is ``LANES`` on ``txp_slice``, 16 in this design. The top is built for 16 lanes, which is the
width of one sub-line. SRAMs, clock gates, isolation cells and synchronizers are instantiated only inside the
wrappers ``txp_sram_128x64``, ``txp_sram_64x64``, ``txp_sram_64x256``, ``txp_clock_gate``, ``txp_iso_clamp`` and
``txp_sync``.

2 Transpose Buffer
==================

2.1 Organization
----------------

Each 64-bit word of the buffer holds a 2 x 2 block of units: block row i and block column j (both 0 to 31) hold
tile rows 2i and 2i + 1 and tile units 2j and 2j + 1. The block is stored in bank (3i + j) mod 8 at word
4i + j div 8. Within the word, unit (2i + a, 2j + b) occupies bits 16(2a + b) + 15 to 16(2a + b). Word bit 6 is
i div 16, the row half of the tile.

With this mapping, the blocks of any aligned 1 x 16, 2 x 8, 4 x 4, 8 x 2 or 16 x 1 group of units (rows x units)
lie in different banks,
and so do eight adjacent blocks in one block row or one block column. Every fill and drain access of section 2.2
and 2.3 therefore touches each bank at most once in a cycle.

2.2 Fill
--------

A line arrives with its placement (``fill_info``): the tile row and tile unit of its first unit, the source
layout's line_rows (LH = 2^line_rows), its swizzle key and the element type. Physical chunk p of the line (units
8p to 8p + 7) holds logical chunk p XOR key. Logical unit u of the line is tile unit (row0 + u div LW,
col0 + u mod LW), with LW = 32 / LH and both coordinates taken modulo 64. The source walk gives only placements
aligned to the line shape, but the slice writes any placement correctly.

The lane mapper turns each unit into a bank, word and half-word position, and these are registered. The line is
then written in two cycles of 16 lanes, physical units 0 to 15 and then 16 to 31. Because an XOR of aligned
chunk indices keeps each half of the line together, each cycle writes one logical half, which is an aligned group
of section 2.1. The bank arbiter grants one word in each bank for each cycle and replays the other lanes in the
next cycle. For every shape that the descriptor checks allow, no cycle has a conflict, so each line takes exactly
two cycles. The arbiter's replay serves any placement that the lane mapper can be given.

Unit pairs of one word in one cycle are merged into one masked write. The SRAM write mask is per bit, and each
unit sets 16 mask bits.

2.3 Drain
---------

A drain request names a rectangle of the tile and returns it as one sub-line of 16 units in destination order.
With the destination layout's line_rows s (DLH = 2^s) and DLW = 32 / DLH, a destination line holds DLH
destination rows (source units) and DLW destination units (source rows). A sub-line is half of a destination
line, its first DLH / 2 rows (or its first 16 units where DLH is 1).

For BF16 the sub-line covers k = max(DLH / 2, 1) source unit columns and m = 16 / k source rows, and sub-line
position p holds tile unit (row0 + p mod m, col0 + p div m). For FP32 it covers k = max(DLH / 2, 1) element
columns and m = 8 / k source rows, and position p holds tile unit (row0 + q mod m, col0 + 2(q div m) + p mod 2)
with q = p div 2.

The destination walk gives only rectangles aligned to their own size, and the slice's result for any other
request is not specified. Each such rectangle is one aligned group of section 2.1, so a drain read touches each bank at most once and
passes no arbiter. The unit mask bit of position p is 1 where the unit's tile row is below the request's row
count and its tile unit below the unit count.

2.4 Halves
----------

Each slice fills one row half of its buffer while the other half drains. A source line never spans both halves,
since LH is at most 32, and a destination line lies within one half, since DLW is at most 32. The top drains a
half only after it has received the fill credit of the half's last line. A credit is set when a line
moves from the fill queue to the lane mapper (edge E), and the line's two halves reach the SRAM at edges E + 2 and
E + 3. A drain read issued by the top on the credit reaches the SRAM no earlier than edge E + 4 (top capture, drain
request register, slice capture, SRAM), so it always reads the written data. The margin is exactly one edge, so the
top must not shorten this path. A line with conflicts is written later than E + 3, so this rule holds only for the
aligned placements that the source walk gives.

3 Slice Ports
=============

The slice's ports are listed in the following table. All are on its south edge and registered inside the slice,
in both directions.

==================  =====  =====  ===================================================================
Port                Dir    Width  Function
==================  =====  =====  ===================================================================
clk_core            in     1      Slice clock, from its clock gate in the top
rst_n               in     1      Slice reset, synchronous, active low
fill_valid          in     1      Line on fill_data is for this slice
fill_data           in     512    Line, shared by all four slices
fill_info           in     18     Placement, table below
fill_credit         out    1      One pulse for each line that leaves the fill queue
drain_req_valid     in     1      Drain request
drain_req_info      in     37     Drain request, table below
drain_valid         out    1      Sub-line valid
drain_data          out    256    Sub-line, 16 units in destination order
drain_mask          out    16     1 for units inside the tensor
drain_tag           out    7      Tag of the request
scan_en             in     1      Scan shift enable
scan_in             in     4      Scan chain inputs
scan_out            out    4      Scan chain outputs
==================  =====  =====  ===================================================================

The fields of ``fill_info`` are listed in the following table.

=======  ============  ========================================================
Bits     Field         Meaning
=======  ============  ========================================================
5:0      row           Tile row of the line's first unit
11:6     col           Tile unit of the line's first unit
14:12    line_rows     Source line_rows (LH = 2^line_rows)
16:15    key           Swizzle key (0 without the swizzle)
17       fp32          Element type
=======  ============  ========================================================

The fields of ``drain_req_info`` are listed in the following table.

=======  ============  ========================================================
Bits     Field         Meaning
=======  ============  ========================================================
5:0      row           Tile row of the sub-line's first unit
11:6     col           Tile unit of the sub-line's first unit
14:12    line_rows     Destination line_rows
15       fp32          Element type
22:16    row_count     Rows of the tile inside the tensor (1 to 64)
29:23    unit_count    Units of the tile inside the tensor (1 to 64)
36:30    tag           Coalescer slot (bits 5:0) and sub-line half (bit 6)
=======  ============  ========================================================

``drain_valid`` rises exactly 3 cycles after the slice samples ``drain_req_valid``, and the slice accepts a
request every cycle. ``fill_credit`` pulses once for each line, and the fill queue holds four lines, so the top
starts with four credits for each slice.

3.1 Drain Latency
-----------------

The drain pipeline is shown in the following table, with edge 0 at the top's request register.

=====  ==============================================================
Edge   Register
=====  ==============================================================
0      drain request, top
1      request capture, slice input
2      SRAM read (address and enable decoded from the request)
3      SRAM data through the 2 x 2 unit select and first crossbar stage
4      slice output register, after the second crossbar stage
5      return register in the top, beside the slice and after isolation
6      coalescer capture register
=====  ==============================================================

The return register gives the wire from a slice to the coalescer a whole cycle. A drain read therefore returns
6 cycles after the top issues it, inside the 7 allowed without contention, and it never meets contention because
drain reads pass no arbiter. An assertion in the coalescer checks that every captured sub-line arrives exactly
6 cycles after its request.

4 Data Rates and Schedule
=========================

4.1 Rates
---------

The rates in the following table are in lines of 512 bits a cycle. The target is one 64 x 64 BF16 tile every
128 cycles, which is one line a cycle on each AXI4 port. The rate holds for FP32 tiles of 64 rows x 64 units
(128 lines) as well, for every source and destination layout.

======================================  ======  ==================
Path                                    Peak    Needed on average
======================================  ======  ==================
AXI4 read and write ports               1       1
fill crossbar of one slice (16 lanes)   0.5     0.25
drain crossbar of one slice (16 lanes)  0.5     0.25
coalescer store, each half              1       0.5
coalescer store read port               1       1
======================================  ======  ==================

4.2 Source Walk
---------------

The source generator walks the tiles of a descriptor in row-major order. In each tile half it walks the lines in
the layout's memory order: block row, block, line row in the block, line in the block, which are the four
dimensions of its mixed-radix counter. Because a block row of a tile is contiguous in memory and holds an even
number of lines, lines 2k and 2k + 1 of the walk are at consecutive addresses, and the read port reads them in one
two-beat burst. A burst has one beat where the second line lies outside the tensor or where the first line is
the last of its 4 KB page. Lines outside the tensor are skipped.

Two tiles are open at a time, half a tile apart. The walk interleaves the second half of tile n with the first
half of tile n + 1, one burst at a time, on one AXI4 ID, so each filling slice receives half a line a cycle. The
generator therefore holds the walk over tiles and two in-tile contexts, which it serves in turn. It starts a half
only when that half of its slice has been drained.

4.3 Destination Walk
--------------------

The destination generator pairs the first half of tile n with the second half of tile n - 1, and starts a pair
once both halves are filled. In each half it walks the destination lines that hold a unit of the destination
tensor (64 lines for a full half) and issues two drain requests for each, the first and then the second
sub-line. The two contexts issue in the same cycles and in opposite phase, so that in any cycle at most one first
and one second sub-line return. Each context takes its half of the next pair in the cycle of its own last sub-line, so a pair boundary costs no
cycle. The only cause of a stall is the lack of a free coalescer slot, and a stall holds both contexts. Each half fills in 128 cycles and drains in 128, and
it is not needed again for another 256, which is the slack for bubbles.

4.4 Coalescer
-------------

The coalescer has 64 line slots. A slot is reserved when the first drain request of its line issues, and holds the
line's address, unit mask and a valid bit for each half in flops. The line data is kept in eight fakeregfile_64x64
macros: banks 0 to 3 hold first sub-lines and banks 4 to 7 second sub-lines, 64 bits of each at the slot's address.
A first and a second sub-line can therefore be written in the same cycle. When both halves of a slot are written,
the slot is read (one line a cycle), swizzled for the destination layout and passed to the write port with its
strobes, and the slot is freed.

5 Single-Cycle Loops
====================

The conflict grant on the fill side is a loop from the pending lane mask through the grant back to the mask. Bank
numbers and the same-word matrix of the pending lanes are registered a stage earlier, so the loop holds only a
find-first over 16 lanes for each bank from a rotating pointer.

The generators' update is a loop through the four counters and the address. Each dimension's wrap flag and its
step delta are prepared a cycle ahead, so the loop is a 4-way select and one 40-bit add. The XOR swizzle and the
AXI4 formatting follow in the next stage.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The clocks are listed in the following table. Both use the port ``clk_core``, which is also the name of the
slice's clock port.

=========  =========  ==============  ==============
Clock      Period     Modes           Source
=========  =========  ==============  ==============
clk_core   1.000 ns   func, func_off  port clk_core
scan_clk   10.000 ns  shift           port clk_core
=========  =========  ==============  ==============

Each slice's clock comes from its own ``txp_clock_gate`` in the top, enabled by the sequencer, with its test enable
tied to ``scan_en``. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5% derates on cells
and nets and 10% on the SRAM macros, which have only a typical view. Setup is signed off at SS, and hold at SS and
FF.

6.2 Modes
---------

The modes are listed in the following table.

=========  ======  =============================================================================
Mode       Level   Held by case analysis
=========  ======  =============================================================================
func       both    scan_en = 0, test_mode = 0
func_off   top     as func, and the sequencer's isolation enables = 1 and slice clock enables = 0
shift      both    test_mode = 1 (top)
=========  ======  =============================================================================

``scan_en`` is left free in shift, because it switches between shift and capture there. Its paths to the SE pins
of every scan flop and clock gate at both levels, and both inputs of every scan mux, are timed for setup and hold
at ``scan_clk``. The slice's timing views keep the setup and hold of its ``scan_en`` pin for the same reason.

In func and func_off the scan inputs reach only the SI pins of scan flops whose SE pins ``scan_en`` holds at 0,
so the top times their setup in shift alone. Their hold stays timed in every mode in which their flops are clocked. ``make scan-in-proof`` shows this on the final
netlists of both levels, from each flop's next-state function in its Liberty view.

6.3 Resets
----------

The block reset ``rst_n`` is synchronous and active low, with a minimum length of 8 cycles. The slice reset is
the slice port ``rst_n``, driven from a register in the sequencer and held for 16 cycles with the slice clock
running, which is longer than the slice's deepest pipeline (fill queue to buffer, 6 stages). The top's fill
credits and slice tile state are reset with the slice. Every ASAP7 scan flop lacks an asynchronous reset, so no
register uses one. No port accepts a transfer while the logic behind it is in reset.

6.4 Power Sequencer
-------------------

The sequencer's states are listed in the following table.

============  ============================================  ========================================
State         Outputs                                       Leaves when
============  ============================================  ========================================
RESET_WAIT    request 0, isolation, slice reset, clock off  256 cycles have passed
UP_WAIT       request 0, isolation, slice reset, clock off  synchronized acknowledge is 0
UP_RESET      isolation, slice reset, clock on              16 cycles have passed
UP_ISO        slice reset, clock on                         next cycle
ON            clock on                                      PWR_DOWN runs
DOWN_STOP     clock off                                     next cycle
DOWN_ISO      isolation, clock off                          next cycle
DOWN_RESET    isolation, slice reset, clock off             next cycle
DOWN_WAIT     request 1, isolation, slice reset, clock off  synchronized acknowledge is 1
OFF           request 1, isolation, slice reset, clock off  PWR_UP runs (to UP_WAIT)
============  ============================================  ========================================

A block reset enters RESET_WAIT. ``pwr_off_ack`` passes through a two-flop ``txp_sync``. The isolation enable is
held in four registers of equal value, one for each slice (``slice_isolate_q[3:0]``), so each can be placed
beside the clamps of its own slice. While ``test_mode`` is 1, ``pwr_off_req`` is forced to 0 on the always-on side
and the isolation enable follows ``pwr_off_ack``.

7 Floorplan
===========

The floorplan follows the data flow. The plan's slice of 83 x 141 um placed at 60.6% utilization after the first
synthesis (28,618 logic cells against 24,000 estimated), so the slice was widened by whole sites to hold the 54%
target. The plan's strip of 56 um could not be routed: in the placed top, about 2,300 nets crossed the vertical
line at x = 320 um (fill bus, drain return of slice 3, coalescer read data and write data), against about 1,800
horizontal tracks on M2, M4 and M6 beside the coalescer banks, which block M1 to M4 over 28 um of the strip's
height. The strip was therefore raised to 84 um, which adds about 1,200 tracks at every point along it. The die
becomes 1.80:1. The sizes are listed in the following table.

============  ========================================================
Item          Size
============  ========================================================
slice         93.096 x 140.94 um, 54% utilization
slice row     four slices along the north edge, 10.0 um channels
top strip     full width below the slices, 84 um tall with its halo
die           410.5 x 227.5 um, 1.80:1
============  ========================================================

The macros are listed in the following table. Each has all its signal pins on its left edge on M4 and supply pins
on M4 across its width. Only a typical timing view exists (read data 218 ps after the clock, 50 ps setup and
hold), so every figure that rests on a macro's timing is an estimate.

==================  ================  ====================
Macro               Size              Count
==================  ================  ====================
fakeregfile_128x64  8.36 x 33.60 um   8 in each slice
fakeregfile_64x64   8.36 x 28.00 um   8 in the top
fakeram7_64x256     33.25 x 46.80 um  1 in the top
==================  ================  ====================

In each slice the SRAMs stand in two columns of four along the west and east edges, 6 um above the south edge,
with their pin edges facing the logic in the middle (west column MY). The fill queue and drain output sit along the
south pin edge, and the crossbars and arbiter between the SRAM columns.

The top strip runs west to east as follows. The command receiver, scheduler, sequencer and descriptor store are at
the west end, beside the west-edge pins. The read port and source generator follow, over the AXI4 read pins. The
coalescer with its eight SRAMs in a row, the destination generator and the write port are east of the middle, over
the AXI4 write pins. Under each slice the strip's north band holds that slice's isolation gates, clock gate and
fill bus taps.

The clock enters at the southwest corner. A trunk on M6 and M7 runs along the strip to its middle, where it splits
symmetrically into an H to the four slices' clock gates, so every slice pin sees the same wire and buffer depth.
Each arm of the H carries one repeater halfway along it, since the row under the slices is crowded and an arm
without one was routed round it with a slow edge.
The top's register groups are tapped from the same tree and padded to the latency of a slice register. The
budget at SS is 250 ps to a slice pin and 250 ps inside a slice, against the cap of 595 ps and a skew limit of
100 ps over every register of both levels.

7.1 Boundary Budget
-------------------

Of the 1,000 ps period, 30 ps of uncertainty, 100 ps of skew and about 45 ps of derate on the unshared clock
paths are kept back at the slice boundary, which leaves 825 ps. The slice gets 300 ps between each registered
port and its pin, and the top the remaining 525 ps, in both directions. The slice's own constraints therefore set
700 ps of external delay on its ports, and flat timing of both levels with propagated clocks decides.

8 Power
=======

Slices route signals on M1 to M6, and their grid is M1 and M2 rails, M5 and M6 straps and M7 straps that are the
slice's supply pins. The top routes signals on M1 to M7. M8 and M9 carry only power, fed from bumps at a 50 um
pitch for each rail, VDD_SW and VSS over the slice row and VDD and VSS over the strip. M8 is a mesh of 2 um straps
at a 3 um pitch, alternating ground with VDD over the strip and VDD_SW over the slice row, and each bump column of
M9 is a group of seven such straps of the bump's own net. Every SRAM's M4 supply pins are crossed by M5 straps.

The slice's timing views take its input checks with a sharp edge, so every slice input pin carries the edge limit
of the cells behind it (320 ps), which the top's repair and sign-off then hold.

The drop limit is 3% at 1.25 times peak power. Static drop is proportional to current, so it is 2.4% at the peak
power of the sustained workload. It is shared as 1.6% in the top and 0.8% in the slice. SRAM power is 1.8 mW for
each 128 x 64, 1.2 mW for each 64 x 64 and 2.5 mW for the 64 x 256. The first estimate is 45 mW for each slice
and 35 mW in the top. A slice then draws 45 mW / (93.1 x 140.9 um) = 3.4 W/mm2 on average and 6.4 W/mm2 over its SRAM
columns, which sets its strap pitch.

The slices are isolated on the always-on side by ``txp_iso_clamp``, an AND2 cell for each slice output bit, which
clamps the output to 0 while the isolation enable is 1. The power intent is in the UPF: PD_TOP on VDD, PD_SLICE on
VDD_SW for the four slice instances, and a shared VSS.

9 Test
======

Every register is a scan flop (SDFHx1 and larger), swapped and stitched by the project's own script. The slice has
four chains, and the top four more, so the block has twenty. Each chain ends on a plain flop, never on a
synchronizer stage. The top registers each slice chain output beside its ``scan_out`` pin, after the clamp, so
every slice chain is one flop longer at the block ports. That flop takes its scan input from its own D. Clock
gates are ICG cells with their SE pin on ``scan_en``.
