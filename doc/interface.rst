=====================
Drizzle stacker ports
=====================

``drz_top`` stacks 16 registered frames of four spectral bands into a 64 x 32
output tile at twice the input sampling and drains the tile as normalized
16-bit pixels. This page gives what is seen at its ports and registers, which
is all that a testbench may rely on. Timing is counted in rising edges of
``clk`` unless a line says ``clk_ring``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - south
     - Core clock, 115 MHz (8.695 ns), or 130 MHz (7.692 ns) in release 1.2.
   * - ``rst_n``
     - in
     - south
     - Core reset, active low, asserted asynchronously.
   * - ``clk_ring``
     - in
     - south
     - Ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``rst_ring_n``
     - in
     - south
     - Ring reset, active low, asserted asynchronously.
   * - ``s_axis_tdata[63:0]``
     - in
     - west
     - Four 16-bit lanes. Lane b is ``s_axis_tdata[16b+15:16b]``.
   * - ``s_axis_tvalid``
     - in
     - west
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - west
     - Last pixel beat of a frame.
   * - ``s_axis_tuser``
     - in
     - west
     - First header beat of a frame.
   * - ``s_axis_tready``
     - out
     - west
     - Beat accepted on a rising edge of ``clk`` when it and ``s_axis_tvalid`` are high. Driven by a register.
   * - ``m_axis_tvalid``
     - out
     - east
     - Output beat valid. There is no ready.
   * - ``m_axis_tdata[255:0]``
     - out
     - east
     - Band b's 2 x 2 quad in bits 64b+63:64b.
   * - ``m_axis_tuser[15:0]``
     - out
     - east
     - Hole flags, one per output pixel.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - north
     - Register ring, byte stream from the previous node, on ``clk_ring``.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - north
     - Register ring, byte stream to the next node, on ``clk_ring``.
   * - ``scan_en``
     - in
     - south
     - Scan shift enable. Low in functional operation.
   * - ``test_mode``
     - in
     - south
     - Bypasses the reset synchronizers for scan. Low in functional operation.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - south
     - Scan chains. Bit 8b+c is chain c of band b, bits 34:32 the top's
       ``clk`` chains and bit 35 its ``clk_ring`` chain.

All outputs except the scan outputs are driven straight from registers.
``m_axis_tdata`` and ``m_axis_tuser`` load only with a valid beat and hold
their value otherwise. They are 0 after ``rst_n``. ``ring_out_data`` is 0
whenever ``ring_out_valid`` is low.

Input stream
============

A frame is seven header beats followed by W x H pixel beats in raster order
(W = 34, H = 18 after reset). ``s_axis_tuser`` is high on the first header
beat and ``s_axis_tlast`` on the last pixel beat, and both are low on every
other beat. Every beat carries one word in each lane, for band b in lane b.

Header word n of a lane, in beat order:

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - n
     - Word
     - Format
   * - 0
     - X0
     - Signed 16 bits, 8 fraction bits, in output cells. Origin of the frame's
       first drop.
   * - 1
     - Y0
     - As X0.
   * - 2
     - dX/dcol
     - Signed 16 bits, 13 fraction bits. Step along a row.
   * - 3
     - dY/dcol
     - As dX/dcol.
   * - 4
     - dX/drow
     - Signed 16 bits, 13 fraction bits. Step from one row to the next.
   * - 5
     - dY/drow
     - As dX/drow.
   * - 6
     - fw
     - Frame weight in bits 5:0, unsigned, 63 for full weight. Bit 15 of lane
       0 marks the first frame of a tile. Bits 14:6, and bit 15 of lanes 1 to
       3, are ignored.

A pixel word holds the pixel in bits 11:0 and the bad-pixel flag in bit 12.
Bits 15:13 are ignored.

Arithmetic
==========

Each band is computed alone from its own lane, and every result below is
exact. F is the overlap fraction width, 10 in this design.

Coordinates are signed 24-bit numbers with 13 fraction bits, wrapping modulo
2^24. For pixel (c, r) of a frame, counting from 0::

    X = X0 * 2^5 + c * dXdcol + r * dXdrow
    Y = Y0 * 2^5 + c * dYdcol + r * dYdrow

The drop is one output cell wide, and its lower-left corner is (X, Y). Let
Xi = floor(X / 2^13) and fx the top F bits of the 13 fraction bits of X, and
likewise Yi and fy. The drop covers the cells (Xi+q, Yi+p) for p, q in {0, 1}
with the weights::

    ax0 = 2^F - fx      ax1 = fx
    ay0 = 2^F - fy      ay1 = fy
    area(p, q) = ay_p * ax_q
    w(p, q)    = floor((fw * area(p, q) + 2^(2F-1)) / 2^(2F))
    v(p, q)    = pixel * w(p, q)

w is forced to 0 when the cell lies outside 0 <= x <= 63, 0 <= y <= 31, or
when the bad-pixel flag is set. Note that w resolves an area to 1/fw, so a
small frame weight loses small overlaps: with fw = 1 a drop centred on a cell
corner gives w = 0 in all four cells.

Each cell holds a value sum of 22 bits and a weight sum of 10 bits, both 0 at
the start of a tile. A cell with w > 0 adds v and w to its sums. Each sum
saturates at all ones, and an addition whose true result would exceed all
ones sets the band's overflow bit in STATUS (a sum that lands exactly on all
ones does not). With at most 16 frames and at most one drop per cell and frame
neither sum can saturate (16 x 4095 x 63 < 2^22, 16 x 63 < 2^10), but a frame
whose drops overlap, at a scale far from 2, can put several drops in a cell.

At the drain each cell gives::

    hole  = (weight sum == 0)
    pixel = 0                                          if hole
            min(floor(16 * value sum / weight sum), 65535)   otherwise

Tiles
=====

The sequencer counts frames into tiles of N frames (N = 16 after reset). A
tile starts with a frame whose fw word has the tile-start bit, and each
following frame of the tile must not have it. When the last pixel beat of
the tile's last frame is accepted, ``s_axis_tready`` falls (it is low in the
next cycle), and the tile is drained: 512 output beats, one per cycle, in
quad raster order. ``s_axis_tready`` is high again 512 cycles after it fell,
so a source that holds ``s_axis_tvalid`` high sees a tile period of
N x (7 + W x H) + 512 cycles. For 16 frames of 34 x 18 that is 10,416
cycles, against the specification's limit of 10,432.

Output beat k, for k = 0 to 511 with k = {j[3:0], i[4:0]}, holds the quad of
cells (2i+q, 2j+p), p and q in {0, 1}. Band b's pixel of cell (2i+q, 2j+p) is
in ``m_axis_tdata[64b+16(2p+q)+15 : 64b+16(2p+q)]``, and its hole flag in
``m_axis_tuser[4b+2p+q]``. Beat 0 is valid 19 cycles after the edge that
accepted the tile's last pixel beat (the beat that was accepted on edge E
gives ``m_axis_tvalid`` high from edge E+19 to E+531). Each cell is cleared
as it is drained, so the next tile starts from zero.

Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Limit of the specification
   * - Beat captured at the west pins to the write of its sums
     - 11
     - 13
   * - Drain read sampled by the memory to the beat at the east pins
     - 9
     - 11

Framing
=======

Between tiles the sequencer is in step search. It drops beats until one with
``s_axis_tuser``, takes that beat and the next six as a header, and starts a
tile if the seventh has the tile-start bit. Otherwise it drops the frame's
pixels and searches again. In step search ``s_axis_tlast`` is ignored, and a
beat with ``s_axis_tuser`` always restarts the header. No error is flagged.
The fw beat that starts a tile is taken in step search, so ``s_axis_tlast``
is ignored on it. The sequencer is in step search after ``rst_n`` and after
every drain.

Within a tile, a beat breaks the framing when

- ``s_axis_tuser`` is low on a frame's first header beat, or high on any other
  beat,
- ``s_axis_tlast`` is high on any beat but the last pixel beat of a frame, or
  low on that beat,
- the fw word of the tile's second or later frame has the tile-start bit.

Such a beat is dropped, the framing error bit in STATUS is set, and the tile
is aborted: ``s_axis_tready`` falls (it is low in the next cycle, as after
a tile's last pixel beat), the four bands are cleared without output over
the next 512 cycles, and ``s_axis_tready`` is high again 512 cycles after it
fell, in step search. The frame that exposed the error never starts the next tile, even
when it has the tile-start bit. Pixels accepted before the error are added to
the banks and then cleared, so nothing of an aborted tile reaches the output
or the next tile.

Register ring
=============

The ring carries packets of seven bytes, one byte per ``clk_ring`` cycle
with ``ring_in_valid`` high, and at least one cycle with ``ring_in_valid``
low between packets.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - Node address. This node answers 0x3A.
   * - 1
     - Bit 7 is 1 for a write and 0 for a read. Bits 6:0 are the register
       address.
   * - 2 to 5
     - Data, least significant byte first. A read's data bytes are replaced by
       the register's value when the read is done.
   * - 6
     - Status. The master sends 0. The node sets bit 0 when the access was
       done and bit 1 when it was not. Other bits pass unchanged.

Every byte leaves ``ring_out`` exactly 6 ``clk_ring`` cycles after it
arrived, whether the packet is for this node or not: a byte sampled on edge t
is on ``ring_out_data`` after edge t+6. A packet for another node passes
unchanged.

An access is done only when its reply carries bit 0. A reply with bit 1 means
that the access had no effect: either it was not performed, or the core was
reset after it, which also restores the register. The node answers with
bit 1 when

- the core was in reset, as the node sees it through its synchronizer, at
  any time from the request until the reply is decided, one ``clk_ring``
  cycle before the reply byte leaves (a later reset is simply a reset after
  the access),
- the core's acknowledge had not arrived by the byte that carries the reply
  (byte 2 for a read, byte 6 for a write),
- the previous access to this node had not finished its handshake (see
  spacing below).

The node's view of the core reset is set on the first ``clk_ring`` edge
after ``rst_n`` falls and cleared on the third ``clk_ring`` edge after
``rst_n`` rises.

A read's request is raised on the ``clk_ring`` edge that samples byte 2,
and a write's on the edge that samples byte 6, so a write packet that ends
before byte 6 performs nothing. A read packet that ends early may still be
performed, which has no effect, and its reply is lost with the packet. Extra
bytes after byte 6 pass unchanged. Registers 10 to 127 (8 to 127 in releases
1.1 to 1.4, 7 to 127 in release 1.0) read 0 and ignore writes, and such
accesses are done. Writes to the read-only registers and to read-only bits
are ignored and done. Unused bits read 0. A refused read leaves its data
bytes as sent.

Two accesses to this node must start at least 16 ``clk_ring`` cycles apart
(byte 0 to byte 0). A closer access may be answered with bit 1, and then has
no effect. The spacing comes from the handshake: a write is acknowledged
about three cycles after its byte 6, the request falls, and the node must see
the acknowledge low, through two more synchronizer stages, before it raises
a new request.

Registers
=========

All registers are 32 bits, in the ``clk`` domain, and reset by ``rst_n``.
Writes to CONTROL, FRAME_SIZE and FRAMES take effect at once while no tile is
in progress, and otherwise when the current tile's last pixel beat is
accepted or the tile is aborted. A tile is in progress from the beat that
starts it (the fw header beat of its first frame) to its last pixel beat.
Ring accesses are served during the drain and the clear sweeps too. Reads
return the value as stored. A read of CONTROL, FRAME_SIZE or FRAMES returns
the value stored by the last write, also while the tile in progress still
uses the old one. The edges on which STATUS and the counters change are
given below and in the table, and the order of an event and a read that
meet is free.

A read returns the registers' values as they stand after the second
``clk`` edge that follows the ``clk_ring`` edge that sampled its byte 2, or
after the third when the request synchronizer resolves late. So for a value
that changes on edge C, a read whose byte 2 was sampled after edge C-2
returns the new value, a read whose byte 2 was sampled before edge C-3
returns the old one, and a read between the two may return either. A write
takes effect on one ``clk`` edge after the edge that sampled its byte 6 and
before its status byte leaves.

A framing error sets STATUS[0] and counts in ABORT_COUNT on edge E+1, the
first ``clk`` edge after edge E that accepted the beat which broke the
framing. So a read whose byte 2 was sampled after edge E-1 returns the new
values, and one whose byte 2 was sampled before edge E-2 the old ones.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 16 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ID
     - RO
     - 0x445A0003
     - [31:16] block identifier 0x445A, [15:0] release: 1 for release 1.0,
       2 for releases 1.1 and 1.2, 3 for release 1.3. Software reads it to
       learn whether ABORT_COUNT is present and whether it saturates.
   * - 1
     - CONTROL
     - RW
     - 0x00000001
     - [0] enable. While disabled, ``s_axis_tready`` stays low in step
       search. A tile in progress is finished first. In step search
       ``s_axis_tready`` follows it on the second ``clk`` edge after the
       write takes effect. A header that step search has begun goes on
       when the block is enabled again.
   * - 2
     - FRAME_SIZE
     - RW
     - 0x00001222
     - [7:0] width W, [15:8] height H, each 1 to 255. A field written as 0
       is stored as 1.
   * - 3
     - FRAMES
     - RW
     - 0x00000010
     - [4:0] frames per tile N, 1 to 16. 0 is stored as 1, and 17 to 31 as
       16.
   * - 4
     - STATUS
     - RO, W1C
     - 0x00000000
     - [0] framing error, [7:4] overflow of bands 3 to 0, both sticky and
       cleared by writing 1. [8] tile in progress, read only. An event in
       the cycle of the clearing write sets the bit. An overflow bit is set
       on edge E+14 for the pixel beat accepted on edge E whose addition
       overflowed (its sums are written on E+11). [8] rises on the edge
       that accepts the fw beat starting a tile and falls on the edge that
       accepts the tile's last pixel beat or the beat that breaks the
       framing.
   * - 5
     - TILE_COUNT
     - RO
     - 0
     - [15:0] tiles drained since reset, wrapping. Counts on edge E+513
       for a tile whose last pixel beat was accepted on edge E, one edge
       after its last drain operation is issued to the bands. Aborted tiles
       are not counted.
   * - 6
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames whose last pixel beat was accepted in a tile, wrapping.
       Counts on the edge after the one that accepted that beat. Frames of
       a tile that is aborted later are counted.
   * - 7
     - ABORT_COUNT
     - RO
     - 0
     - [15:0] tiles aborted by a framing error since ``rst_n``, held at
       0xFFFF: an abort while it reads 0xFFFF leaves it at 0xFFFF. Counts on
       the same event that sets STATUS[0], so each aborted tile counts once.
       A drained tile never counts. From release 1.1 on; releases 1.1 and
       1.2 wrap from 0xFFFF to 0.

Resets
======

Each reset clears only its own clock domain and may come at any time, alone
or together with the other, in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Least length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core: sequencer, registers, pipelines and output.
       ``s_axis_tready`` and ``m_axis_tvalid`` fall at once. After release the
       four bands are cleared without output (the memories power up with
       random contents). ``s_axis_tready`` stays low for at least 512 and at
       most 530 cycles after ``rst_n`` rises. The sequencer then searches for a tile start.
       Ring accesses during this reset are answered with status bit 1.
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - Clears the ring node. ``ring_out_valid`` falls at once and packets in
       flight are lost. The node leaves reset on edge L, the second
       ``clk_ring`` edge after ``rst_ring_n`` rises. It then ignores
       ``ring_in`` bytes, and forwards nothing, until it has sampled
       ``ring_in_valid`` low on an edge after L, and handles a packet whose
       byte 0 comes on any later edge, at the earliest L+2. An access cut by
       this reset may or may not have been performed, and the spacing rule
       does not count it. The core keeps stacking, and its registers keep
       their values.

A reset is released through a two-stage synchronizer in its domain, and
``test_mode`` bypasses the synchronizers. A reset's assertion is not
synchronized, so the outputs of its domain fall mid-cycle. A neighbouring
block should therefore see the domain's outputs as invalid from the
assertion, and reset a domain while its neighbours are idle.

The least lengths leave each synchronizer at least two edges of its clock in
reset. The ring node watches ``rst_n`` through a synchronizer that the
reset sets at once, so a pulse of any length is seen there. The core acts
only on a ring request that it has seen low since its own reset ended, so a
request raised before the reset is never performed after it.

Order of competing events
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - Drops of consecutive pixels on one cell, in any pattern of hits
     - Every drop is added exactly once, in stream order. The banks forward
       the writes of the last two cycles to a later read of the same cell.
   * - A cell's drain read against its clear
     - The clear is written after the read, and the drained value is the sum
       of every drop of the tile.
   * - The next tile's first drops against the last clears
     - The next tile sees zero in every cell. Its pixels may follow the last
       output beat's read at once.
   * - Header beats against pixels of the previous frame still in the
       pipeline
     - Every pixel uses the header of its own frame.
   * - Configuration write in mid-tile
     - Takes effect when the tile ends (last pixel beat accepted, or abort).
   * - Configuration write while no tile is in progress
     - Takes effect at once. A write that meets the beat which starts a tile
       may apply to that tile or to the next one; the order is free.
   * - Ring access while the core stacks or drains
     - Served normally. Reads see the registers' current values.
   * - Ring access against ``rst_n``
     - Answered with status bit 1, with no effect, if the reset meets the
       access at any point from request to reply. Otherwise done.
   * - Two ring accesses to this node closer than 16 ``clk_ring`` cycles
     - The second may be answered with status bit 1, with no effect.
   * - Overflow or framing event in the cycle of a W1C write to STATUS
     - The bit stays set.
   * - Abort in the cycle of a read of ABORT_COUNT
     - The order is free, as for the other counters. The read returns the
       count before or after the abort, as the edge that sampled its byte 2
       decides (see Registers).
   * - ``rst_n`` alone
     - ABORT_COUNT reads 0 after the reset, whatever it held.
   * - ``rst_ring_n`` alone
     - ABORT_COUNT keeps its value, and aborts during the ring reset are
       counted, up to 0xFFFF.
   * - Abort while ABORT_COUNT reads 0xFFFF
     - ABORT_COUNT stays at 0xFFFF, and STATUS[0] is set as for any abort.
       In releases 1.1 and 1.2 the count wraps to 0.
   * - Write to ABORT_COUNT
     - Ignored, and answered as done.

Releases
========

Release 1.1 adds ABORT_COUNT (register 7) and moves the release field of ID
from 1 to 2. Nothing else is changed. The ports, the stream, the tile
period, both latencies, the ring's timing and every other register behave
exactly as in release 1.0. In release 1.0, ID reads 0x445A0001 and register
7 reads 0 and ignores writes, like registers 8 to 127.

Release 1.2 is release 1.1 at a core clock of 130 MHz (7.692 ns). Its
registers, ID included, and every cycle at its ports are release 1.1's, so
software and the stream see no difference but time: a tile of 10,416
cycles takes 80.1 us in place of 90.6 us.

Release 1.3 is release 1.2 with one change: ABORT_COUNT holds at 0xFFFF
in place of wrapping to 0, and ID reads 0x445A0003. TILE_COUNT and
FRAME_COUNT still wrap. The ports, the stream, every cycle and the other
registers are those of releases 1.1 and 1.2, at 130 MHz. Software that
reads 0x445A0002 must allow for a count that wraps, and software that reads
0x445A0003 can take 0xFFFF as 65,535 aborts or more.

Release 1.4 is a derivative of release 1.3 with a 64 x 64 output tile, a
block of its own beside releases 1.0 to 1.3. Its ports, the stream format,
the ring and its timing, the latencies, the order of competing events and
every register are those of release 1.3, at 115 MHz, except for what the
tile height changes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Behaviour
     - Releases 1.0 to 1.3
     - Release 1.4
   * - Tile
     - 64 x 32 cells
     - 64 x 64 cells
   * - w forced to 0 outside
     - 0 <= x <= 63, 0 <= y <= 31
     - 0 <= x <= 63, 0 <= y <= 63
   * - Drain of a tile
     - 512 output beats, k = {j[3:0], i[4:0]}
     - 1,024 output beats, k = {j[4:0], i[4:0]}
   * - ``m_axis_tvalid`` high after the last pixel beat, accepted on edge E
     - E+19 to E+531
     - E+19 to E+1043
   * - ``s_axis_tready`` high again after a tile's last pixel beat or an
       abort
     - 512 cycles after it fell
     - 1,024 cycles after it fell
   * - Edge on which TILE_COUNT counts, last pixel beat accepted on edge E
     - E+513
     - E+1025
   * - ``s_axis_tready`` low after ``rst_n`` rises
     - at least 512 and at most 530 cycles
     - at least 1,024 and at most 1,042 cycles
   * - Tile period, 16 frames of 34 x 34 (34 x 18 before)
     - 16 x (7 + 612) + 512 = 10,416 cycles
     - 16 x (7 + 1,156) + 1,024 = 19,632 cycles

Output beat k of release 1.4 holds the quad of cells (2i+q, 2j+p) for k =
{j[4:0], i[4:0]}, k = 0 to 1,023, in the same bit positions as before.
Every clear sweeps 1,024 addresses, both the clear after ``rst_n`` and the
clear of an aborted tile, and ring accesses are served during either as
during the drain. Two registers read differently after reset:

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 16 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields in release 1.4
   * - 0
     - ID
     - RO
     - 0x445A0104
     - [31:16] block identifier 0x445A, [15:8] tile variant (0 for 64 x 32,
       1 for 64 x 64), [7:0] release, 4.
   * - 2
     - FRAME_SIZE
     - RW
     - 0x00002222
     - [7:0] width W, [15:8] height H, each 1 to 255, 34 x 34 after reset.
       A field written as 0 is stored as 1.

The IDs of releases 1.0 to 1.3 all have 0 in bits 15:8, so they read as
tile variant 0 with releases 1 to 3 in bits 7:0. Note that software which
compares bits 15:0 with a release number reads 260 (0x0104) in release
1.4, so it must take bits 7:0 as the release and bits 15:8 as the tile.
A patch of 34 x 34 has 1,024 new pixels and a halo of 132 (11.4%), against
512 new of 612 (16.3%) for 34 x 18. FRAME_SIZE takes any size as before.
With 34 x 18 patches written to it, output beats 0 to 511 (rows 0 to 31)
equal release 1.3's, and beats 512 to 1,023 hold what lands in rows 32 to
63, which release 1.3 clipped.

Release 1.5 is release 1.3's function at 115 MHz with a memory self-test of
the 16 bank SRAMs, a drop-in for release 1.1's top. With no self-test
started, every port and every cycle is release 1.3's. ID reads 0x445A0005
([15:8] tile variant 0, [7:0] release 5), and registers 8 and 9 are new.
The self-test is described in the next section.

Release 1.6 is release 1.4's function at 115 MHz with release 1.5's memory
self-test over the derivative's 1,024-word banks, a drop-in for release
1.4's top. With no self-test started, every port and every cycle is release
1.4's. ID reads 0x445A0106 ([15:8] tile variant 1, [7:0] release 6), and
registers 8 and 9 are release 1.5's, bit for bit.

Memory self-test
================

From release 1.5, each partition holds a self-test controller that tests
its four bank SRAMs through the macros' own test ports, all 16 banks at
once. Software starts a run over the ring, waits for done and reads a map of
the failing banks. A run writes and reads every word of every bank with the
March C- algorithm on two data backgrounds, and it ends with the banks
cleared, so the next tile starts from zero as after an abort.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 16 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ID
     - RO
     - 0x445A0005
     - [31:16] block identifier 0x445A, [15:8] tile variant 0, [7:0]
       release, 5. Release 1.6 reads 0x445A0106.
   * - 8
     - MBIST_CONTROL
     - RW
     - 0x00000000
     - [0] start. Writing 1 requests a run. The bit always reads 0.
   * - 9
     - MBIST_STATUS
     - RO, W1C
     - 0x00000000
     - [0] busy, from a taken start until done. [1] done, set when a run
       has ended, with the banks cleared. [2] fail, set with done when any
       bank failed. [3] start refused, sticky, cleared by writing 1.
       [19:4] fail map, bit 4 + 4b + k for bank k of band b. Bits 0 to 2
       and the map are read only. ``rst_n`` clears the register.

Band b is the partition ``u_band<b>``, the band of input lane b. Bank k
holds the cells whose row parity is k / 2 and whose column parity is k % 2,
in the macro ``u_band<b>.g_bank[k].u_bank_acc.u_sram.u_macro``.

Starts
------

A start is refused when it is written while CONTROL[0] is 1, while a tile
is in progress (STATUS[8]) or while a run is busy. A refused start sets
MBIST_STATUS[3] and changes nothing else. Any other start is taken on the
``clk`` edge that takes the write: busy is set, and done, fail and the map
are cleared at once.

A taken start waits until the block is idle: no drain and no clear sweep
running (the clear after ``rst_n`` and after an abort included), no drain
operation in flight in any partition, and ``m_axis_tvalid`` low. So a tile
that is draining leaves whole before the run begins. The run begins on the
edge after the start is taken, or 20 edges after the last operation of a
drain or clear sweep is issued, whichever is later (for a drain, the edge
after ``m_axis_tvalid`` falls). The four partitions run in step.

During a run
------------

While busy is set, ``s_axis_tready`` stays low and the sequencer searches
for no tile. Busy can be set while the last tile still drains, so
``m_axis_tvalid`` can be high until the run begins. From the edge on which
the run begins until done, ``m_axis_tvalid`` stays low. Ring accesses are
served as usual, and CONTROL, FRAME_SIZE and FRAMES can be written.
CONTROL[0] as last written during a run takes effect when the run ends.

Each partition writes and reads its four banks in step. When all four
partitions have ended, the fail map is taken and the banks are cleared by a
sweep of one cycle a word (512 cycles, 1,024 in release 1.6), as after an
abort. Done and fail are set, and busy falls,
on the edge after that sweep ends. The sequencer then goes on as after an
abort: with CONTROL[0] set, ``s_axis_tready`` rises on the edge after done
and the next tile is searched for.

A run takes 10,760 cycles of ``clk`` from the edge on which it begins
to the edge on which done rises (93.6 us at 115 MHz), and 21,512 cycles
(187.0 us) in release 1.6. The figure is the same for every run, failing
or not.

Procedure
---------

The test program and the system software start a run as follows:

#. Write 0 to CONTROL, to stop taking tiles.
#. Read STATUS until bit 8 (tile in progress) is 0.
#. Write 0x8 to MBIST_STATUS, to clear an old refusal.
#. Write 1 to MBIST_CONTROL.
#. Read MBIST_STATUS once. Busy set means the start was taken. Bit 3 set
   with busy clear means it was refused: go back to step 1.
#. Read MBIST_STATUS until done is set, about 94 us later (187 us in
   release 1.6).
#. Read fail and the map. A set map bit names a failing bank.
#. Write 1 to CONTROL to take tiles again.

A run leaves every bank cleared, so no state of the stream survives it, and
the previous tile must have been drained before it, as step 2 ensures.

Order of competing events
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - Start during the drain or during a clear sweep
     - Taken. The run begins as Starts gives, after the sweep, so every
       beat of the tile is output.
   * - Start while CONTROL[0] is 1, during a tile, or during a run
     - Refused. MBIST_STATUS[3] is set, and the run in progress, the tile
       and the stream are not disturbed.
   * - ``rst_n`` during a run
     - The run stops at once, MBIST_STATUS reads 0, and the clear after
       the reset runs as in release 1.3 (1.4 in release 1.6).
   * - ``rst_ring_n`` during a run
     - The run goes on. Accesses that meet the ring reset are answered as
       in release 1.3.
   * - Second run after the first
     - Its start clears done, fail and the map, so they report only the
       second run.
   * - Write of 1 to MBIST_STATUS[3] while no start is refused
     - Clears the bit. Writes to bits 0 to 2 and 4 to 31 are ignored.
