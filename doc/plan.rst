======================
Drizzle stacker design
======================

``drz_top`` stacks 16 registered frames of four spectral bands into one
64 x 32 output tile at twice the input sampling, and drains the tile as
normalized 16-bit pixels. It is the stacker of our imaging SoC, ported from
sky130 to IHP SG13G2 at 115 MHz with its function and cycle behaviour
unchanged. Each band is handled by one hardened partition, ``drz_band``,
which is placed four times, from ``u_band0`` in the north to ``u_band3`` in
the south. The top holds the stream input, the stack sequencer, the register
ring and the output registers. What is seen at the ports and registers is
specified in "Drizzle stacker ports", and this page does not repeat it.

Operation
=========

A frame arrives on the 64-bit stream at the west edge as seven header beats
followed by W x H pixel beats in raster order (34 x 18 after reset). Lane b
of each beat belongs to band b. The header gives each band its affine
registration (an origin, a step per column and a step per row) and a frame
weight. Every beat is captured in the top's input register at the west pins
and copied into a distribution register beside each partition's west edge,
from which lane b enters partition b.

Inside the partition each pixel becomes a square drop one output cell wide.
The coordinate generator places the drop's lower-left corner (X, Y) on the
output grid, and the overlap unit splits it into the area weights of the up
to four cells it covers. These weights are scaled by the frame weight, and
they are zero for a cell outside the tile and for a flagged pixel. Cell
(x, y) lives in bank {y[0], x[0]} at address {y[4:1], x[5:1]}, so the four
cells of a footprint always fall in four different banks. The crossbar
routes each cell to its bank, and each of the four bank accumulators does one
read-modify-write per pixel on a two-port 512 x 32 SRAM, adding the
cell's value and weight to the packed sums.

When the last pixel beat of a tile's last frame has been accepted, the
sequencer drops ``s_axis_tready`` and issues 512 drain operations, one per
cycle. They follow the pixels down the same pipeline. Drain operation k reads
address k of the four banks, which together hold one 2 x 2 quad of the band,
and writes the cleared word back. The four normalizers divide each value sum
by its weight sum, and the partition output register and the top's output
register beside the east edge deliver one 256-bit beat per cycle, four bands
wide, with 16 hole flags. The same sweep, with the output suppressed, runs
after ``rst_n`` because the SRAMs power up with random contents, and after a
framing error to throw away the aborted tile.

Arithmetic
==========

The exact formulas are in "Drizzle stacker ports", section Arithmetic. The
formats are:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Format
   * - Origin X0, Y0
     - Signed, 16 bits, 8 fraction bits, in output cells
   * - Steps dX/dcol, dY/dcol, dX/drow, dY/drow
     - Signed, 16 bits, 13 fraction bits
   * - Running X, Y
     - Signed, 24 bits, 13 fraction bits, exact
   * - Overlap fractions fx, fy
     - Top F bits of the 13 fraction bits, F = 10
   * - Axis weights
     - 2^F - fx and fx, F + 1 bits each
   * - Area
     - Product of an x and a y axis weight, 2F + 1 bits
   * - Frame weight fw
     - Unsigned, 6 bits, 63 for full weight
   * - Cell weight w
     - fw x area, rounded to 6 bits
   * - Cell value v
     - Pixel x w, 18 bits
   * - Stored word
     - Value sum in bits 21:0, weight sum in bits 31:22, both saturating
   * - Output pixel
     - 16 x value sum / weight sum, clamped to 16 bits

F sets the size of the overlap unit and of the area products more than
anything else. It was planned at 8 and may be set from 6 to 10 after trial
synthesis (``FRAC_BITS`` in ``drz_pkg``). Throughput does not depend on it.
Trial synthesis of the partition gave 13,359 cells at F = 8, 13,753 at 9
and 14,469 at 10. Every width leaves the placed total under the first
estimate of 78,000, so F is set to 10, the width that comes nearest. Section
Size gives the design's size at F = 10.

Every product is an exact radix-4 Booth multiply with carry-save reduction
and one final adder, as in "Approximate signed multipliers for
multiply-accumulate circuits", section 2.1. That multiplier is two's
complement and our operands are unsigned, so each operand is zero-extended by
one bit before recoding, and the shorter operand is recoded. Each band has
twelve multipliers, given here at F = 10 for the near corner. The other
three corners take one bit less on the axis weights that they clip:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Product
     - Operands after extension
     - Result
     - Count
   * - Area
     - y axis weight (12 bits) x x axis weight (12 bits)
     - 21 bits
     - 4
   * - Cell weight
     - fw (7 bits, recoded) x area (22 bits)
     - 26 bits
     - 4
   * - Cell value
     - w (7 bits, recoded) x pixel (13 bits)
     - 18 bits
     - 4

The coordinate generator uses adders only.

Partition pipeline
==================

Edges are counted from the one that captures a beat in the top's input
register at the west pins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Unit
     - Register
   * - 0
     - ``drz_stream_in``
     - Top input register at the west pins, loaded every cycle
   * - 1
     - ``drz_stream_in``
     - Distribution register beside partition b's west edge
   * - 2
     - ``drz_band``
     - Partition input register
   * - 3
     - ``drz_coord_gen``
     - X and Y
   * - 4
     - ``drz_overlap``
     - Integer and fraction split, clip, axis weights
   * - 5
     - ``drz_booth_mul``
     - Area products
   * - 6
     - ``drz_booth_mul``
     - Cell weights (frame-weight products, rounded)
   * - 7
     - ``drz_booth_mul``
     - Cell values
   * - 8
     - ``drz_crossbar``
     - Crossbar output register, one per bank, drives the read address
   * - 9
     - ``drz_sram_512x32``
     - SRAM samples the read on port B
   * - 10
     - ``drz_bank_acc``
     - Read-data register
   * - 11
     - ``drz_sram_512x32``
     - SRAM samples the write on port A

The accumulate step is one cycle. It runs from the read-data register
through the address compare, the forward mux and the packed saturating add
to the port A pins.

Forwarding
----------

The SRAM has no collision handling between its ports. A read on the same
edge as a write to the same address returns undefined data, and a read one
edge before a write misses it. A read one or more edges after a write sees
the new word. Pixel m reads on its edge 9 and accumulates between its edges
10 and 11, so the two writes it can miss are those of pixels m-1 (written on
its edge 10) and m-2 (written on its edge 9). The accumulator therefore keeps
the writes of the last two edges, each with its address, its word and a valid
bit that shifts every cycle. A matching entry replaces the read data, the
newer one when both match. Nothing older than two edges is ever forwarded,
so a stale entry cannot leak into a later tile.

For example, take three consecutive pixels p0, p1 and p2 that all hit cell a,
captured on edges 0, 1 and 2, with word M in the array:

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 52

   * - Pixel
     - Read
     - Accumulate
     - Write
     - Word used for the add
   * - p0
     - 9
     - 10 to 11
     - 11 (S0)
     - M from the array
   * - p1
     - 10
     - 11 to 12
     - 12 (S1)
     - S0, forwarded from the write of edge 11, which the read on edge 10
       missed
   * - p2
     - 11
     - 12 to 13
     - 13 (S2)
     - S1, forwarded from the write of edge 12. S0 (edge 11) also matches
       but is older, and the array read on edge 11 met S0's write and is
       undefined.

With a b a in place of a a a, p2 takes S0 from the entry of edge 11, since
the entry of edge 12 holds cell b.

Drain
-----

The drain counts from the edge at which the SRAM samples the first drain
read (drain edge 0). That edge is 10 edges after the capture of the tile's
last pixel beat, because the first drain operation follows the last pixel
down the pipeline one slot behind it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Drain edge
     - Register
   * - 0
     - SRAM samples the read of address k on port B
   * - 1
     - Read-data register, with the same forwarding as for pixels
   * - 2
     - The cleared word of address k is written on port A
   * - 2 to 7
     - Six divider stages, three quotient bits each
   * - 8
     - Partition output register
   * - 9
     - Top output register at the east pins

Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Path
     - Cycles
     - Limit of the specification
   * - West pins to the accumulator write
     - 11
     - 13
   * - First drain read to the east pins
     - 9
     - 11

With ``s_axis_tvalid`` held high, a tile of N frames is accepted in
N x (7 + W x H) cycles. ``s_axis_tready`` is then low for the 512 cycles in
which the sweep is issued. The drain operations travel behind the pixels in
order and the banks forward the last writes to them, so no flush wait is
needed, and the next tile's header can follow the sweep at once. The tile
period is therefore

   N x (7 + W x H) + 512 = 16 x (7 + 34 x 18) + 512 = 10,416 cycles

for 16 frames of 34 x 18, which is 90.6 us at 115 MHz. The specification's
limit is 10,432 cycles. The requirement's count of 10,304 cycles is the
9,792 pixel beats and the sweep, and it leaves out the 112 header beats,
which take stream cycles while ready is high. The limit adds those beats and
16 cycles for flush and turnaround. The workload run of the testbench
measures the period between the first beats of two consecutive tiles and
prints it as ``FIGURE tile_cycles``. At the other extreme, with W = H = 1 and
16 frames the period is 640 cycles, set almost entirely by the sweep.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Unit
     - Function
   * - Top
     - ``drz_stream_in``
     - Input registers at the west pins and the distribution registers
   * - Top
     - ``drz_sequencer``
     - Frame and tile counting, ``s_axis_tready`` (from a register), drain
       and clear sweeps, framing checks
   * - Top
     - ``drz_ring_node``
     - Ring stop on ``clk_ring``, fixed pass-through of 6 cycles
   * - Top
     - ``drz_regs``
     - Configuration and status registers on ``clk``
   * - Top
     - ``drz_out``
     - Output registers, one group beside each partition's east edge
   * - Partition
     - ``drz_coord_gen``
     - Running X and Y of each drop
   * - Partition
     - ``drz_overlap``
     - Integer and fraction split, clip to the tile, axis weights
   * - Partition
     - ``drz_booth_mul``
     - Radix-4 Booth multiplier, instantiated twelve times
   * - Partition
     - ``drz_crossbar``
     - 4 x 4 crossbar from footprint cells to parity banks
   * - Partition
     - ``drz_bank_acc``
     - Read-modify-write of one bank, with forwarding and saturation
   * - Partition
     - ``drz_normalizer``
     - Divider, clamp and hole flag of one bank's drained cell
   * - Both
     - ``drz_reset_sync``
     - Reset synchronizer, bypassed by ``test_mode``
   * - Top
     - ``drz_sync``
     - Two-flop synchronizer of the ring handshake
   * - Both
     - ``drz_clock_gate``
     - Clock gate with test enable
   * - Partition
     - ``drz_sram_512x32``
     - Bank memory, one write port and one read port

The last four are wrappers and the only RTL that names kit cells.

Memories and kit cells
======================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Function
     - IHP SG13G2
     - sky130 reference
   * - Bank, 512 x 32, two ports
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A write, port B read,
       BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 write, port 1 read
   * - Clock gate with test enable
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``

Each partition holds four SRAMs, 16 in the design. Both clocks of each SRAM
are ``clk``. Both wrappers return read data one cycle after the address. The
pin mapping between the kits is given in the port table.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - func
     - shift
   * - Core
     - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
   * - Ring
     - ``clk_ring``
     - 40 ns, asynchronous to ``clk``
     - 40 ns

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Timed
   * - func
     - 0
     - 0
     - Functional paths, port budgets and the bounded crossings
   * - shift
     - 1
     - 1
     - Scan chains, with the reset synchronizers bypassed

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on both clocks. On-chip
variation is 5%, as early and late derates on cells and nets. Setup and hold
are checked at the slow corner (1.08 V, 125 C) and hold also at the fast
corner (1.32 V, -40 C for the cells and -55 C for the SRAM model). Every port
of the top is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The top's
port budgets in func count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - ``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - ``clk``
     - 3.7 / 0.0 ns
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.7 / 0.0 ns
   * - ``m_axis_*``
     - ``clk``
     -
     - 3.3 / 0.0 ns
   * - ``ring_*``
     - ``clk_ring``
     - 16.0 / 0.0 ns
     - 16.0 / 0.0 ns

A partition's ``in_*`` and ``out_*`` ports run to top registers across a
channel, so each such path is split between the levels. The partition keeps
60% of the period for its side and leaves 40% to the top.

The sky130 reference is synthesized at its shipping 12.5 ns (80 MHz) only,
in func, with the same uncertainty, derates, port budgets, drivers and loads
as above. Its SRAM has a typical view only, so the SRAM's derate there is 10%
in place of 5%.

The SRAM read sets the period. At the slow corner the kit's model gives 6.56
to 6.86 ns from the port B clock to read data, which with the derate, the
register's setup and the uncertainty leaves under 1 ns for the wire. Each
read-data register must therefore sit within about 100 um of its pin. The
write-data pins need about 1 ns of hold at the slow corner, so delay cells
are expected there.

Clock-domain crossings
======================

``drz_ring_node`` runs on ``clk_ring`` and everything else on ``clk``. A ring
access crosses to the core by a four-phase request and acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Signal
     - Direction
     - Crossing
   * - Request
     - ``clk_ring`` to ``clk``
     - ``drz_sync``, two flops with no reset. The core acts only on a
       request it has seen low since its own reset ended.
   * - Acknowledge
     - ``clk`` to ``clk_ring``
     - ``drz_sync``, two flops
   * - Address, write data, read or write
     - ``clk_ring`` to ``clk``
     - Held in registers that no reset clears, stable while the request is
       high, and read by the core only after its synchronized request rises
   * - Read data
     - ``clk`` to ``clk_ring``
     - Held in a register while the acknowledge is high, and read by the
       node only after its synchronized acknowledge rises
   * - Core reset as seen by the node
     - ``rst_n`` to ``clk_ring``
     - Reset synchronizer that ``rst_n`` sets at once and that releases
       after two ``clk_ring`` edges
   * - ``rst_n``
     - pin to ``clk``
     - ``drz_reset_sync`` in the top and in each partition
   * - ``rst_ring_n``
     - pin to ``clk_ring``
     - ``drz_reset_sync`` in the top

The node raises no request while it sees the core in reset, and answers such
an access with the error flag at once. It raises a new request only when the
acknowledge is low, which gives the least access spacing of 16 ``clk_ring``
cycles. ``test_mode`` bypasses the reset synchronizers, so that the tester
drives the resets directly. The constraints bound each path between the two
clocks, and from the reset pins, to one core period and drop their hold
checks.

Resets
======

Each reset clears only its own clock domain, and no port accepts a transfer
while the logic behind it is in reset. The details are in "Drizzle stacker
ports", section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Least length
     - Alone, it
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears the core. ``s_axis_tready`` and ``m_axis_tvalid`` fall at once.
       After release the bands are cleared without output with ready low
       (at most 530 cycles), and the sequencer then searches for a tile
       start. Ring accesses meeting the reset are answered with the error
       flag.
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - Clears the ring node. ``ring_out_valid`` falls at once and packets in
       flight are lost. After release the node ignores ``ring_in`` until it
       has sampled ``ring_in_valid`` low. The core keeps stacking.

The least lengths leave each synchronizer at least two edges of its clock
in reset. Note that ``rst_n`` is released by five synchronizers on
``clk``, one in the top and one in each partition, which can release one
cycle apart. The first clear of the sweep passes through the distribution
register before it reaches a partition, so a partition that releases one
cycle after the sequencer still sees all 512 clears.

Scan
====

Each partition has eight chains, with ``scan_in[7:0]`` on its west edge and
``scan_out[7:0]`` on its east edge, tied low in the RTL and stitched by the
flow. They run straight to the top pins, chain c of band b on
``scan_in[8b+c]`` and ``scan_out[8b+c]``. The top has three ``clk`` chains of
its own (bits 34:32) and one ``clk_ring`` chain (bit 35). A chain holds
at most 600 flops and flops of one clock domain only. A partition holds
2,307 flops (run R14), which gives chains of 288 or 289.

Scan flops are swapped in after the floorplan, and the chains are stitched by
location after a first global placement. Clock gates take ``scan_en`` on
their test enable, so that gated flops shift. No chain ends on the first
stage of a synchronizer, to avoid driving a port from a flop that samples an
asynchronous signal.

Size
====

At F = 10 the design is planned at about 74,500 placed cells: four
partitions of about 17,700 cells and about 3,500 cells of the top's own.
This replaces the first estimate of about 78,000, which counted 17,000 cells
per partition at F = 8 and 10,000 in the top. The released layouts (runs R14
and R16) hold 4 x 17,737 + 3,575 = 74,523 cells. The partition is near its
first estimate and the top's own logic is well under it. Nothing was padded
or cut to reach either figure. Every register of the RTL is in the layout,
except the fifth bit of the sequencer's active frame count, which synthesis
removes as unused, and both levels passed the release sign-off, bench
included, in runs R14 and R16.

Cells are counted as the sign-off counts placed cells: every standard cell
with a signal pin. Fill cells are left out, and so are the four SRAMs of a
partition and the four partition instances of the top. Antenna diodes and
tie cells are counted.

Cells by unit
-------------

Synthesis keeps the RTL path in the name of every register and every
instantiated cell (``u_sequencer.sweep_address[3]``,
``u_out.g_band[2].u_gate.u_cell``), so these are assigned to their unit by
path. Gates lose their path. A gate is counted with the one unit whose
registers its outputs reach, through other gates and buffers. The scan
inputs of the flops are ignored in that trace, since the scan chain joins
registers of different units. Where a gate's outputs reach more than one
unit, the gate is counted with the one unit whose registers feed it. In the
top, 647 of the 658 gates are assigned by their outputs and 11 by their
inputs. These are small gates whose outputs reach two units, such as the
inverters of the configuration registers, and the reset bypass multiplexer.
In the partition, 11,225 of the 11,676 gates are assigned by their outputs
and 451 by their inputs, counting the gates that timing repair rebuilt. The
cells that the layout adds are counted by the names that the flow gives them
(``clkbuf``, ``input`` and ``output``, ``rebuffer``, ``fanout``,
``load_slew``, ``max_cap`` and ``max_length``, ``hold``), and antenna diodes
and tie cells by their master. A buffer, gate or tie cell whose outputs reach no load is
counted apart.

The distribution registers are the 34 flops of each ``u_stream_in.g_band[b]``.
In the layout of R16 every one of the 136 ``in_*`` pins of the four
partitions is driven straight from one of these flops, with no buffer
between, so ``u_stream_in`` is split into its input register
(``input_data``) and the distribution registers.

The tables are made by ``flow/cell_counts.py`` from the final layouts of run
R16 (top) and run R14 (partition), and the script checks its total and cell
area against the sign-off's report. ``make cell-counts`` writes both tables
into ``build/`` (``cell_counts_band.rst``, ``cell_counts_top.rst``) from the
final layouts and the last sign-off of each level. The script stops with an
error on an instance that it cannot assign to exactly one row, and on a
missing or empty input, and ``make cell-counts-bad`` shows it stopping on a
register renamed to a unit that does not exist.

Top, run R16:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Stream input register
     - 64
     - 64
     - 4,066
   * - Distribution registers
     - 136
     - 136
     - 8,638
   * - Core reset synchronizer
     - 3
     - 2
     - 149
   * - Sequencer
     - 388
     - 81
     - 8,016
   * - Register file
     - 303
     - 95
     - 8,228
   * - Ring node
     - 277
     - 136
     - 9,923
   * - Output registers
     - 285
     - 277
     - 17,750
   * - Clock tree
     - 241
     - 0
     - 4,531
   * - Port buffers
     - 411
     - 0
     - 3,081
   * - Repair buffers (placement, timing)
     - 727
     - 0
     - 7,069
   * - Hold buffers
     - 238
     - 0
     - 2,620
   * - Antenna diodes
     - 497
     - 0
     - 2,705
   * - Tie cells
     - 5
     - 0
     - 36
   * - Unloaded buffers and ties
     - 0
     - 0
     - 0
   * - Total
     - 3,575
     - 791
     - 76,813

The top's units hold no more than their function needs:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Registers
     - Gates
   * - Stream input register
     - ``s_axis_tdata``, 64 flops loaded every cycle, with no enable and no
       reset
     - none
   * - Distribution registers
     - Four copies of 34 bits: the 16-bit lane, the 9-bit drain address, the
       3-bit header index and six command flags
     - none
   * - Core reset synchronizer
     - Two flops
     - The ``test_mode`` bypass
   * - Sequencer
     - State (2 bits), sweep address (9), column and row counters (8 each),
       frame counter (4), header position (3) and five flags, the active
       configuration (21), the command register (18) and three event flops:
       81 flops
     - 307, the counters, their compares and the framing checks
   * - Register file
     - Request synchronizer, edge detector and acknowledge (4),
       configuration (22), sticky status (5), tile and frame counters (16
       each) and the read data (32), with two clock gates: 95 flops
     - 206, the read multiplexer of seven registers, two 16-bit incrementers
       and the address decode
   * - Ring node
     - A pass-through of six byte stages with valid and tag, byte counter and
       packet state, the held access (7-bit address, write flag, 32-bit data
       shifted in a byte at a time behind a clock gate), request timer and
       three synchronizers: 136 flops
     - 140, packet parsing and the reply fill-in
   * - Output registers
     - Per band a 64-bit quad and four hole flags behind one clock gate, so
       no load multiplexer is needed, and an overflow pulse, with
       ``m_axis_tvalid``: 277 flops and four clock gates
     - 4, the enables of the clock gates

The first estimate of 10,000 cells was not split by unit. At full function
the top is mostly registers. Of its 791 flops, 477 are plain copies of the
stream or of the partitions' outputs, with no logic in front of them. The
control units work on bytes and on counters of at most 16 bits, so all the
units together need only 658 gates. The units hold 1,456 cells, and the
layout adds the other 2,119, most of them port buffers (on 411 of the 439
pins), repair buffers and antenna diodes.

The scan outputs are tied low in the RTL, through a buffer or an inverter
after synthesis. Scan stitching connects each ``scan_out`` port to the last
flop of its chain and then removes those cells and their tie cells, so no
cell of either level is left without a load.

Partition, run R14:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Input and op registers
     - 74
     - 50
     - 3,373
   * - Reset synchronizer
     - 3
     - 2
     - 145
   * - Coordinate generator
     - 827
     - 204
     - 19,701
   * - Overlap unit (split, clip, axis weights, delays)
     - 289
     - 170
     - 11,824
   * - Area products
     - 2,025
     - 81
     - 24,836
   * - Cell weight products
     - 1,902
     - 24
     - 20,779
   * - Cell value products
     - 1,373
     - 72
     - 17,758
   * - Crossbar
     - 475
     - 138
     - 11,966
   * - Bank accumulators
     - 1,886
     - 716
     - 57,415
   * - Normalizers
     - 5,123
     - 840
     - 94,525
   * - Drain control and overflow
     - 14
     - 10
     - 711
   * - Clock tree
     - 536
     - 0
     - 8,834
   * - Port buffers
     - 121
     - 0
     - 1,194
   * - Repair buffers (placement, timing)
     - 1,801
     - 0
     - 12,646
   * - Hold buffers
     - 259
     - 0
     - 3,210
   * - Antenna diodes
     - 1
     - 0
     - 5
   * - Tie cells
     - 1,028
     - 0
     - 7,461
   * - Unloaded buffers and ties
     - 0
     - 0
     - 0
   * - Total
     - 17,737
     - 2,307
     - 296,382

The normalizers are the largest unit, four dividers of six stages of three
quotient bits each. The twelve Booth products take 5,300 cells, of which the
area products grow most with F. Trial synthesis added 1,110 cells to the
partition between F = 8 and F = 10 (run R02). Of the 1,028 tie cells, 1,024
hold the SRAMs' fixed inputs (the BIST inputs, port B's write inputs, the
bit masks, port A's read enable and the delay settings), because placement
gives each tied pin a tie cell of its own.

Floorplan
=========

Partition
---------

The floorplan was derived from the first estimate of the partition, about
17,000 cells at F = 8 or about 390,000 um2 after scan, clock tree and
repair. The SRAM's abstract gives
685.49 x 219.77 um, so the four SRAMs take 4 x 150,650 = 602,600 um2. At 52%
utilization, counting cells and macros over the core, the core is

   (390,000 + 602,600) / 0.52 = 1.91 mm2.

The SRAMs form a 2 x 2 block in the middle of the core. The north pair is
placed R0 and the south pair MX. Every signal pin of the SRAM lies on one
long edge, so both pairs face a channel between them, where the crossbar and
the four bank accumulators sit along the pin edges. The core height is set
by this block. With a channel of 280 um and 30 um between the SRAMs and the
core's north and south edges,

   2 x 219.77 + 280 + 2 x 30 = 779.5 um,

which is 207 rows of 3.78 um, or 782.5 um. The width then follows from the
area, 1.91 mm2 / 782.5 um = 2,440 um, an aspect ratio of 3.1:1. At
3:1 the core would be 2,390 x 800 um and the margins would grow to 40 um, the
top of the 20 to 40 um range. We take the middle of that range and let the
width follow. With a core margin of about 5 um the partition is about
2,450 x 793 um. The floorplan script computes these sizes again from the
synthesized netlist.

The block is 2 x 685.49 um plus a 20 um gap, about 1,390 um wide, which
leaves about 1,050 um of the core's width to the west and east regions. The
coordinate generator, the overlap unit and the multipliers fill the west
region, near the input pins. The normalizers and the output registers fill
the east region, near the output pins.

Note that the SRAM's data pins spread over the whole 685 um edge, with the
address and clock pins in the middle. Bit 0 of the write data is 12 um from
the macro's west side and bit 21 is 497 um from it, so the carry of the
value sum runs about 485 um along the pin edge within the one-cycle
accumulate. The accumulator of each bank is placed as a strip along its pin
edge for that reason.

Inputs are on the west edge and outputs on the east, on Metal3, each group
centred on the partition's height:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk``, ``rst_n``, ``in_*`` (34), ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``
     - 46
   * - East
     - ``out_valid``, ``out_pixels[63:0]``, ``out_holes[3:0]``,
       ``out_overflow``, ``scan_out[7:0]``
     - 78

Top
---

The four partitions are stacked north to south with 30 um channels, so the
stack is

   4 x 793 + 3 x 30 = 3,260 um

tall and about 2,450 um wide. A square top then needs about 1,000 um more
width, which is split between a west column (input and distribution
registers, sequencer, register file, and the ring node in the north-west
corner) and an east column (output registers), about 500 um each with the
stack centred. The top is about 3,450 x 3,450 um, which leaves about 95 um
between the stack and the north and south die edges. The top's own logic,
about 3,500 cells, is sparse in its columns.

.. list-table::
   :header-rows: 1
   :widths: 12 62 12 14

   * - Edge
     - Ports and placement
     - Pins
     - Clock
   * - West
     - ``s_axis_tdata`` lane b facing partition b, and ``s_axis_tvalid``,
       ``tlast``, ``tuser`` and ``tready`` in the middle beside the
       sequencer
     - 68
     - ``clk``
   * - East
     - Band b's quad ``m_axis_tdata[64b+63:64b]`` and hole flags
       ``m_axis_tuser[4b+3:4b]`` facing partition b, and ``m_axis_tvalid``
     - 273
     - ``clk``
   * - North
     - ``ring_in_*`` and ``ring_out_*``, toward the north-west corner
     - 18
     - ``clk_ring``
   * - South
     - ``clk``, ``rst_n``, ``clk_ring``, ``rst_ring_n``, ``scan_en``,
       ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 78
     -

Each band's 68 east pins face 793 um of edge, a pitch of about
12 um.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Signals
     - Power grid
   * - Partition
     - Metal1 to Metal5
     - Metal5 and TopMetal1
   * - Top
     - Metal1 to TopMetal1
     - TopMetal2

Power grid and IR drop
======================

In a partition, Metal1 rails follow the cell rows. Metal5 straps run east to
west across each SRAM, over the SRAM's vertical Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``), and join them. Vertical TopMetal1
straps cover the whole core and are the partition's supply pins.

In the top, horizontal TopMetal2 straps cross the whole die and are joined to
the partitions' TopMetal1 pins and to the top's grid in the columns. Each
strap is fed at both its west and east ends, as the chip grid would join it.
Two TopMetal2 lines must stay 5 um apart where one of them is wider than 5 um
and they run side by side for over 50 um (the kit's TM2.bR). This holds in
straps, rings and feeds alike.

Static IR drop is limited to 3% of the supply per rail in total. Because the
drop inside a partition adds to the drop in the top's grid, the budget is
split into 1.5% within a partition, from its TopMetal1 pins, and 1.5% in the
top's grid, from the feeds to the partition pins. Feeding each strap at both
ends cuts its worst drop to a quarter of that of a strap fed at one end.

The grid must also stay within the kit's DC electromigration limits. These
are the average current densities of the technology LEF, against which we
check the current of each grid segment from the sign-off IR run:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layer
     - Average DC current limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um of width
   * - TopMetal1
     - 15 mA per um of width
   * - TopMetal2
     - 16 mA per um of width
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

Engineering changes
===================

After a release, a change is made as an engineering change order (ECO) on
the released routed database, so that everything the change does not touch
keeps its place, its wires and its sign-off history. The released RTL,
testbench and flow scripts stay as they are, and ``make`` keeps rebuilding
and signing the release. The change itself is kept in ``eco/``: patches to
the RTL, the reference model and the benches, which ``make`` applies to a
copy in the build folder, and the layout script that edits the database.

An ECO on this block goes as follows.

1. The patched RTL is synthesized with the release's script. This netlist is
   the reference for equivalence and gives the change's size.
2. The new logic is written into the released routed top as a netlist edit
   by script. Every new cell carries the prefix ``eco_``. Existing cells
   are never moved or removed, and existing nets are only given new loads
   or moved from one load to another.
3. New cells are placed legally in free sites near their connections while
   every released cell is locked. Fill is taken out first and put back,
   under its own names, wherever no new cell landed. Fill is not a released
   cell in this sense: the sign-off's frozen figures leave it out.
4. New flops join one of the top's ``clk`` scan chains (at most 600 flops
   a chain), in order of location. Each pin is hung on the nearest existing
   net of its own kind that has a load to spare (at most 8 loads, the kit's
   limit): clock pins on the ungated leaf nets of the ``clk`` tree, reset
   pins on the buffered core reset that the register file's counters use,
   and scan enable pins on the register file's ``scan_en`` nets. A released
   net with no load to spare gets a new buffer, which takes over scan
   inputs that it drove. If the leaves near the new flops had fewer than 16
   free loads, a new clock buffer on an ungated leaf would be needed, and
   the tree would have to be timed again; for release 1.1 it is not.
5. Only the new and touched nets are routed again, incrementally. Setup and
   hold are repaired on what changed, and only new cells may be added for
   that.
6. Fill, GDS, parasitics and views follow as in the released flow.

Release 1.1
-----------

Release 1.1 adds ABORT_COUNT (register 7) and the new ID value, both in the
register file ``drz_regs`` of the top. The partition is not touched, so its
layout, views and sign-off stay those of release 1.0.

The patch changes the register file only. The counter is 16 flops with an
incrementer enabled by the sequencer's registered ``framing_error_event``,
the same flop output that sets STATUS[0]. The read multiplexer gets one more
input for address 7, and the ID constant changes in bits 1:0.

We make the netlist edit by hand rather than copying cones from the
resynthesized top, because the read data register's existing input logic
can stay as it is. Address 7 read 0 in release 1.0, so for bits 15:0 the new
read value is the old one ORed with ABORT_COUNT gated by a decode of address
7. ID bit 0 is the old value with address 0 masked out, and ID bit 1 is the
old value ORed with the decode of address 0. No released cell is then
removed.

.. list-table:: Planned cells of the change
   :header-rows: 1
   :widths: 40 15 45

   * - Function
     - Cells
     - Notes
   * - Counter flops (scan, asynchronous reset)
     - 16
     - Same cell as the other ``u_regs`` counters
   * - Incrementer (XOR per bit, AND carry chain)
     - 31
     - Ripple carry, about 3 ns at the slow corner against 8.7 ns
   * - Address decode (addresses 0 and 7)
     - 4
     - From the seven ring address bits
   * - Read multiplexer and ID bits
     - 18
     - One AND-OR per bit 15:0, and one more gate for ID bits
   * - Repair (fanout, hold on the new scan links)
     - up to 30
     - Estimate
   * - Total
     - about 70, at most 100
     -

Resynthesis of the patched RTL gives 64 cells and 1,326 um2 more than the
release's synthesis (1,538 cells against 1,474), which agrees with the plan
above before scan flops are swapped in.

The change's own targets are set from this estimate before the first ECO
run and are not loosened after it: no released cell moved, at most 120 cells
added, at most 40 removed, and at most 300 nets rerouted (about 70 new nets,
about 50 released nets that gain or lose a load, and neighbours that the
router moves). When the targets were set, the 40 were meant for fill under
the new cells. The sign-off counts no fill, and no released cell needs to
go, so the bound on removed cells holds with room.

The ECO came out at 73 cells, none removed, resized or moved, and
124 nets rerouted (run R20). The repair found nothing to add. The new
flops joined the chain of ``scan_in[33]``, which grew from 218 to 234
flops. The 73 are the 69 of the table above, three more select gates (a
second select of address 7, so that each drives at most eight read bits,
and both polarities of the select of address 0) and one buffer that gives
an address bit room for two more loads.

Speed grades
============

Release 1.2 is a faster speed grade of release 1.1: the same function,
registers and cycle behaviour, laid out anew at both levels and signed off
at 130 MHz (7.692 ns) in place of 115 MHz (8.695 ns). Everything else in
the timing stays as in section Clocks and modes: the slow corner for setup,
slow and fast for hold, the uncertainty, the derates, the external port
budgets of the top (west 3.7 ns, east 3.3 ns, ring 16 ns), the ring clock
and scan shift at 25 MHz. The tile period in cycles (10,416) and both
latencies do not change, so a tile takes 80.1 us in place of 90.6 us.

The grade is a drop-in for the chip: the partition's and the top's outline,
ports and pin shapes are those of the released layouts, which the sign-off
compares with release 1.0's routed partition and release 1.1's routed top.

How it is built
---------------

The layouts start from the released netlists: release 1.0's partition
(whose RTL release 1.1 did not change) and release 1.1's top, synthesized
from the patched RTL. The floorplan scripts size the partition's core from
the netlist's cell area, so the same netlist and settings give the released
outline and pins. Resynthesis at 7.692 ns would change the area, and with
it the core's width by about 7 um for each 1% of area, so it is kept for a
class of path that placement and repair cannot close, and it would need the
grade's settings to fix release 1.0's die and core first, which the
floorplan script does not yet take. The 130 MHz
constraints are files of their own beside the released ones, with the same
shares of the period: each partition ``in_*`` and ``out_*`` path gives 40%
(3.077 ns) to the top and keeps 60% (4.615 ns), the scan pins keep 40% of
the period at the partition and 10% at the top, and the crossings between
``clk`` and ``clk_ring`` are bounded by one period of 7.692 ns. Placement,
the clock tree, repair and routing then run with the released scripts and
settings, except where the plan below changes a setting, into build folders
of their own. The top reads the 130 MHz partition's views.

Budget at 7.692 ns
------------------

The released layouts were timed again at 7.692 ns, each with its own
parasitics at the slow corner from the flow's extraction
(``flow/path_classes.tcl``), to find where the new period binds. The
figures are of the released layouts and are estimates for the new ones.
The flow's extraction reads slack about 0.1 ns lower than the sign-off's on
the released partition (worst +1.03 ns against +1.13 ns at 8.695 ns).

.. list-table:: Worst setup slack by class of path, slow corner, released partition
   :header-rows: 1
   :widths: 22 10 10 58

   * - Class
     - 8.695 ns
     - 7.692 ns
     - What sets it, and what the plan does
   * - SRAM port B read into the read-data register
     - +1.182
     - +0.179
     - The SRAM's clock to ``B_DOUT`` is 6.909 ns with the 5% derate, the
       scan flop's setup 0.322 ns and the uncertainty 0.25 ns, which leaves
       0.21 ns, plus 0.05 ns of common-path credit, for wire and skew. The
       register sits at the pin (0.000 ns of wire) and its clock arrives
       0.083 ns before the SRAM's. The registers stay within 60 um of their
       pins, as in the release, and no logic may enter the path. The
       register's clock must not arrive earlier than its SRAM's: if this
       class reads under +0.1 ns after the tree, the read-data registers'
       leaf nets get a delay buffer (useful skew), once the read-modify-write
       below has the room to give.
   * - Read-modify-write: read data and forwarding into the next word
     - +1.081
     - +0.078
     - About 30 gates of the forwarding select and the 32-bit accumulate,
       from ``read_data`` or ``older_hit`` to ``newer_word``. The released
       cells are the smallest that met 8.695 ns: an ``o21ai_1`` with eight
       loads takes 0.79 ns and the last ``a21oi_1`` 0.63 ns, and the flop's
       setup is 0.51 ns. Setup repair at 7.692 ns sizes and buffers this
       chain, to a margin of 0.15 ns in place of 0.05 ns. The margin is kept
       against the spread between layouts, since the sign-off read +1.041
       and +1.134 ns on two nearly equal releases of the partition (R12,
       R14). The flow's extraction reads less slack than the sign-off's, so
       none of the margin goes to extraction.
   * - Into SRAM port A (write data, address, enables)
     - +1.898
     - +0.895
     - ``older_hit`` to ``A_DIN``: repair only if needed.
   * - Divider stages (``u_normalizer``)
     - +1.032
     - +0.029
     - One restoring stage of the divider, ``dividend_1`` to
       ``remainder_2``: a subtract and select between registers that sit
       together. Setup repair (sizing); the stage's registers stay in one
       place by the timing-driven placement.
   * - Overlap areas (``u_overlap``)
     - +1.356
     - +0.353
     - The area products; repair.
   * - Coordinates (``u_coord_gen``)
     - +1.595
     - +0.592
     - No action.
   * - Crossbar (``u_crossbar``)
     - +3.913
     - +2.910
     - No action.
   * - SRAM port B address and enables
     - +6.240
     - +5.237
     - No action.
   * - Partition inputs ``in_*``, inside share 60%
     - +3.791
     - +3.189
     - No action: the first register sits near the west edge.
   * - Partition outputs ``out_*``, inside share 60%
     - +3.674
     - +3.072
     - No action: the outputs leave from registers.
   * - Reset recovery from the synchronizer
     - +2.201
     - +1.198
     - A buffered reset tree of about 5.8 ns to 2,300 flops; no action.

.. list-table:: Worst setup slack by class of path, slow corner, release 1.1's top
   :header-rows: 1
   :widths: 22 10 10 58

   * - Class
     - 8.695 ns
     - 7.692 ns
     - What sets it, and what the plan does
   * - West pins into the sequencer and stream input
     - +2.444
     - +1.441
     - ``s_axis_tuser`` to ``row_remaining``: 3.7 ns outside, the rest
       inside. The input registers stay in the west column's facing
       regions; no action.
   * - ``s_axis_tready``
     - +3.474
     - +2.471
     - No action.
   * - East pins ``m_axis_*``
     - +3.875
     - +2.872
     - Output registers in the east facing regions; no action.
   * - Top registers into the partitions (top's share 40%)
     - +6.270
     - +5.267
     - Timed through the partition's model; no action.
   * - Partitions into top registers (top's share 40%)
     - +6.132
     - +5.129
     - No action.
   * - Scan pins to the partitions, functional mode
     - +4.926
     - +4.023
     - No action.
   * - Register file, sequencer counters
     - +4.155
     - +3.152
     - No action.
   * - Reset recovery
     - +3.456
     - +2.453
     - No action.

The SRAM read holds only while its clock pin sees a fast edge and its read
data a light load. The kit's model gives 6.556 ns at the smallest clock
slew and load of its table and 6.864 ns at 0.595 ns and 64 fF, and a clock
slew of 0.35 ns alone would cost about 0.08 ns. The budget therefore
assumes at most 0.10 ns of slew at every SRAM clock pin (``A_CLK`` and
``B_CLK``) and at most 10 fF on each read-data net. At that corner of the
table the read takes 6.620 ns in place of about 6.579 ns, 0.043 ns more
with the derate, which leaves the class above +0.13 ns. With the
register's 2.6 fF of input and about 0.17 fF per um of wire, 10 fF allows
about 43 um from pin to register, within the 60 um that placement allows. The 130 MHz flows
stop after the clock tree when any SRAM pin is over either figure
(``flow/sram_check.tcl``), before routing starts. The tree builder puts each
SRAM clock pin on a leaf of its own, shared with flops but not with the
SRAM's other clock pin (8 of 8 in the partition's 130 MHz layout, R24, and
in release 1.3's base). That is not held by any setting, and the base's
slew at ``B_CLK`` is 0.054 ns against 0.040 ns in R24, so the check below
reads the slew itself. ``flow/path_classes.tcl`` prints
the clock slew at ``B_CLK``, the load on the read data and the read-data
register's clock arrival against its SRAM's beside the class's slack.

Hold and shift mode do not depend on the core period: hold is repaired to
0.1 ns at both corners as in the release, and shift runs at 25 MHz.

The top's clock trunk drives the partitions' clock pins and its own
registers. A path between a top register and a partition register sees the
partition's internal latency (1.38 ns at slow in the release) against the
top tree's; the port skew across the hierarchy stays within the sign-off's
bound as in the release (0.276 ns), and the flat timing of both levels
together is checked on the 130 MHz layouts as on the released ones.

What the plan changes for 130 MHz
---------------------------------

1. The 130 MHz constraints, and the partition's views written from the
   130 MHz layout, each corner in a session of its own.
2. The partition's setup repair margin rises from 0.05 to 0.15 ns; the rest
   of its settings stay.
3. If the SRAM read class reads under +0.1 ns after the clock tree, the
   read-data registers get leaf buffers of their own with a delay, in a
   stage of its own between the tree and repair. Their leaves are shared
   with about 147 other flops of each bank, and the delay is lost on every
   path that leaves ``read_data`` (the read-modify-write, the write data at
   port A, the overflow flop and the normalizers' first stage), which
   ``flow/path_classes.tcl`` reports as one class.
4. The top keeps its settings and is laid out on the 130 MHz partition's
   views.
5. Both levels are placed and stitched anew, so the scan chains' order and
   the top's chain lengths differ from release 1.1's. The chip needs new
   scan patterns for release 1.2, and its hand-off gives its own chain
   table. The chip also sees the top's scan pin budget in func and the
   bound on ``rst_n`` and the crossings at 7.692 ns.

Each step is judged at placement or global routing against this budget, and
each deciding run is recorded in ``runs/``.

The first 130 MHz layouts closed without a further step (run R24). Repair
took the read-modify-write from +0.078 to +0.661 ns and the divider from
+0.029 to +0.146 ns, and the SRAM read stayed at +0.178 ns, with a clock
slew of 0.040 ns at ``B_CLK`` and 4.9 fF on the read data, so the useful
skew of step 3 was not needed. At sign-off the partition reads +0.179 ns,
set by the SRAM read, and the top +1.303 ns, set by ``s_axis_tuser`` into
the sequencer. The partition gained 227 cells (17,964) and stays at 52.4%
utilization.

Spare cells and metal-only changes
==================================

No layout up to release 1.2 carries spare cells, so any change to a
released layout needs new masks from the diffusion up. Release 1.3 lays
both levels out once more as a new base of the 130 MHz grade, with spare
cells spread where changes are likeliest, and then makes one change on
that base's routed top with metal and via edits alone. The base has
release 1.2's function, netlists, outline, pins and settings. Only the
spares are new.

Spare groups
------------

Spares come in groups. A group holds enough for a small change of control
logic, and each group carries its own tie cells.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - Two-input gates and, with one input tied, inverters
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each
     - Decodes and all-ones or all-zeros detection on a 4-bit field
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, such as adding a term to a select
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
     - Polarity, and a driver for a longer new wire
   * - ``sg13g2_mux2_1``
     - 1
     - A select between an old and a new value, or a gated enable
   * - ``sg13g2_xor2_1``
     - 1
     - A counter bit or a compare
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - One register with its reset held and one without reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - The group's tie cells

That is 12 spare cells and 5 tie cells, 266.7 um2 of cells in all.

Every spare input is tied low, 32 inputs on four tie cells of eight each
(the kit's fanout limit), so no gate input floats. The one exception is the
reset of the flop without reset, which is tied high. Outputs are left
unconnected. An input that a change leaves unused is set by the term it
sits in: an input of an AND term goes to the group's tie-high (a NAND
input, A1 or A2 of an AOI21, B1 of an OAI21), and an input of an OR term
stays tied low (a NOR input, B1 of an AOI21, A1 or A2 of an OAI21, an XOR
input). An AOI21 used as a NAND2 with B1 on the tie-high would give a
constant 0.

The spare flops take the core clock from the clock port's net before the
tree is built, so the tree builder balances them with the other registers
and a change in the core clock's domain never has to reach into the clock
tree. The flop with a held reset has ``RESET_B`` tied low and holds 0, and
the flop without reset has ``D`` tied low. Neither toggles, so each costs
only its clock pin's load. They are scan flops with ``SCE`` and ``SCD``
tied low, outside the chains, so release 1.2's chains keep their order
and length. A change that uses a spare flop must stitch it into the
nearest chain in metal (``SCD`` from one flop's output, its output to the
next flop's ``SCD``, ``SCE`` onto the scan enable), and the floorplan and
scan check fails on a spare flop that drives logic or has its scan enable
untied while it is off the chains, and on any register without a scan
input. No spare flop is on ``clk_ring``, so a change in the ring node that
needs a register has to move a spare flop's clock onto a ``clk_ring``
leaf, which is an edit of that clock's tree.

The spare logic cells and the tie cells are marked so that repair neither
removes, sizes nor buffers them, and their tie nets are held the same way.
The flops stay free, because the tree builder stops on a register that it
may not touch.

How many and where
------------------

.. list-table:: Spare groups by unit
   :header-rows: 1
   :widths: 14 38 10 38

   * - Level
     - Unit (registers queried)
     - Groups
     - Reason
   * - Partition
     - Normalizers (``g_bank[b].u_normalizer``)
     - 4
     - One per bank: the division and rounding are the likeliest to change
   * - Partition
     - Overlap unit (``u_overlap``)
     - 4
     - Clip and weight logic, spread over the unit's width
   * - Partition
     - Crossbar (``u_crossbar``)
     - 3
     - Bank selection and drain control
   * - Partition
     - Bank accumulators (``g_bank[b].u_bank_acc``)
     - 2
     - Forwarding control, kept out of the read-data keep-outs
   * - Partition
     - Coordinate generator (``u_coord_gen``)
     - 2
     - Start and step logic
   * - Top
     - Register file (``u_regs``)
     - 5
     - Software-visible behaviour, the most likely change
   * - Top
     - Sequencer (``u_sequencer``)
     - 2
     - Framing and tile control
   * - Top
     - Output registers (``u_out``)
     - 2
     - Output framing
   * - Top
     - Stream input (``u_stream_in.input_data``)
     - 1
     - Input handling at the west edge

The partition gets 15 groups, 180 spare cells and 75 tie cells. Against
release 1.2's 17,964 placed cells that is 1.0% spares (1.4% with their
ties). The top gets 10 groups, 120 spare cells and 50 tie cells, 3.4% of
release 1.2's 3,498 top cells (4.9% with ties). The register file's fifth
group is there because release 1.3's change takes four of its NAND4
gates, and a second counter change of the same kind would need four more
within reach.

The places are found by query from release 1.2's legal placement, so that
each group lies among the logic that it may join. The spare stage takes
each unit's registers by name, sorts them along the longer side of their
spread, cuts them into as many equal slices as the unit has groups, and
puts a group at the median register of each slice. The twelve cells and
their ties go down in two rows there, and the legalizer then finds them
sites. A released cell may move by at most 30 um, and an SRAM read-data
register not at all, or the stage stops.

The partition's margin at 130 MHz is the SRAM read into the read-data
registers, which placement keeps within 60 um of their pins (28.4 um at
most in release 1.2). No spare may add wire or load there, so each SRAM's
read-data pins get a keep-out that reaches 60 um from the pins in every
direction along the channel. A group whose place falls inside it moves
past the keep-out's edge away from the SRAM, and the stage stops if any
part of a spare still lies inside a keep-out after legalization.

The spares count in utilization. They add 4,001 um2 to the partition (0.2
points) and 2,667 um2 to the top, so the partition stays at 52% within the
floorplan check's tolerance of 2 points. The cell-count tables list the
spares and their ties on rows of their own, apart from the cells of the
function, since they serve later changes. A spare that a change wires into
the design, and a tie that holds one of its inputs, move to a row of spares
in use (``make cell-counts-1-3``, from the layouts of runs R27 and R28):

.. list-table:: Spare rows of release 1.3's cell counts
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout
     - Free spares and ties
     - Spares in use
     - Of placed cells
   * - Base partition
     - 255 (30 flops), 4,001 um2
     - 0
     - 18,203
   * - Base top
     - 170 (20 flops), 2,667 um2
     - 0
     - 3,586
   * - Changed top
     - 158 (20 flops), 2,542 um2
     - 12 (10 spares, 2 ties), 125 um2
     - 3,586

The base is judged at placement, class by class of path as in the Speed
grades budget, against release 1.2's placement timed the same way, and is
routed only if no class has lost more than 0.02 ns there.

Metal-only changes
------------------

A change on a routed base goes as follows.

1. The change is made in the RTL as a patch, synthesized, and proved equal
   to the routed result afterwards, as for release 1.1.
2. The logic that the change joins is found by query on the routed base:
   registers by their RTL names, and the gates between them by tracing
   their pins.
3. For each new gate, the free spare of that kind nearest to the logic it
   joins is taken. A spare is free while its output drives nothing.
4. The spare's inputs are moved from their ties to the design's nets, its
   output drives a new net, and the loads that the change moves are
   reconnected.
5. Each net whose pins changed loses its wires, and only those nets are
   routed again. Every other net is held, so that the router neither
   reroutes nor moves it. No cell is added, removed, moved or sized, and
   the fill stays.
6. An antenna fault on a rerouted net is mended with metal jumpers only,
   since a diode is a base-layer change.
7. The GDS is streamed, and the layers that differ from the base's must be
   metal and via layers alone. These are the masks that the change would
   cut again.

Timing is not repaired after a metal-only change, because repair adds and
sizes cells. The change must meet timing as built, so a change on a path
with little slack needs a spare buffer or a shorter route planned in.

Release 1.3's change
--------------------

Release 1.3 makes ABORT_COUNT saturate at 0xFFFF and moves ID to
0x445A0003. In release 1.2's top netlist the count is a ripple
incrementer: bit 0 is the XOR of the count's bit 0 with the abort event,
and a carry chain of NAND and NOR gates takes the event up to bit 15. The
event comes from the register ``u_sequencer.framing_error_event``. Bit 0
of ID comes from the read-data register ``u_regs.ring_read_data[0]``,
whose D input is a NAND4 of the other registers' select terms and is 0 at
address 0.

The change uses ten spares of the register file's five groups:

- Four NAND4 gates, one on each nibble of the count, and a NOR4 on their
  outputs, give a signal that is high while the count is 0xFFFF.
- A MUX2 gives the counter the event while that signal is low, and its
  tied-low A1 input while it is high. The two loads of the event that
  belong to the counter (found by tracing each load forward to the
  registers that it reaches) move to the MUX2's output, and the event's
  other loads stay.
- Two NOR4 gates decode address 0 from ``u_ring_node.core_address[6:0]``
  (the second NOR4's fourth input stays on its tie-low).
- An AOI21 and an inverter give the read-data register's bit 0 the OR of
  its old input and the address-0 decode.

The nets whose pins change are the 16 count bits, the event, the four
nibble outputs, the full signal, the counter's new event, the seven
address bits, the two decodes, the old and new read-data inputs and the
AOI21's output (35 nets), and the tie-low nets that lose pins, at most
13 over the groups used. ``nets_rerouted`` is therefore bounded at 48
for this change, and the configuration of the change holds it there,
with no cell added, removed, moved or resized. After the change the
register file keeps one NAND4, two NOR4 and four each of the AOI21,
MUX2 and inverter of its five groups, and every other spare kind five
times over.

The new paths run from the count registers and the address registers
through three or four spares into the counter and the read-data register.
The counter's worst path, from the abort event to ``abort_count[15]``,
has about 3 ns of slack at 7.692 ns on the base's top (+2.975 ns by
``flow/path_classes.tcl``, class register file), and the NAND4, NOR4 and
MUX2 with their wires add about 1 ns to it. The read path is timed across
the ring crossing by its bound of one period. Neither is near the margin.

The 64-row derivative
=====================

Release 1.4 is a derivative of release 1.3 with a 64 x 64 output tile, for
a camera whose software cuts its frames into square 32 x 32 patches. It is
built, laid out and signed off as a pair of levels of its own,
``drz_band_t64`` under ``drz_top_t64``, beside the released levels, which
keep rebuilding byte for byte. A bank of the taller tile holds 32 x 32 =
1,024 cells, which the kit's two-port 1024 x 32 SRAM
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``) holds in one macro. The derivative
therefore changes the memories and the counts that follow from their depth,
and keeps the architecture, the pipeline, the 115 MHz clock and both
latencies (11 and 9 cycles).

Function
--------

Everything not listed below is release 1.3's function: ABORT_COUNT
saturating, every register, the ring, the ports of the top, the stream
format and the forwarding. The overlap-fraction precision stays F = 10.

.. list-table:: What changes with the tile height
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Releases 1.0 to 1.3
     - Release 1.4
   * - Output tile
     - 64 x 32
     - 64 x 64
   * - Overlap clip
     - 0 <= x <= 63, 0 <= y <= 31
     - 0 <= x <= 63, 0 <= y <= 63
   * - Bank
     - 512 cells, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 1,024 cells, ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
   * - Bank address of cell (x, y)
     - {y[4:1], x[5:1]}, 9 bits
     - {y[5:1], x[5:1]}, 10 bits
   * - Drain
     - 512 beats, k = {j[3:0], i[4:0]}
     - 1,024 beats, k = {j[4:0], i[4:0]}
   * - ``s_axis_tready`` high again after ``rst_n``
     - 512 to 530 cycles
     - 1,024 to 1,042 cycles
   * - ``s_axis_tready`` high again after an abort
     - 512 cycles after it fell
     - 1,024 cycles after it fell
   * - FRAME_SIZE after reset
     - 0x00001222 (34 x 18)
     - 0x00002222 (34 x 34)
   * - ID
     - 0x445A0001 to 0x445A0003
     - 0x445A0104
   * - Tile period, 16 frames
     - 10,416 cycles
     - 19,632 cycles

The ID keeps the block identifier 0x445A in bits 31:16 and splits the old
release field. Bits 15:8 give the tile variant (0 for 64 x 32, which every
earlier ID carries, and 1 for 64 x 64) and bits 7:0 the release, 4. Note
that software which compares bits 15:0 with a release number reads 260.

A 34 x 34 patch carries 1,024 new pixels of 1,156, so 11.4% of every input
beat is halo, against 16.3% for 34 x 18. With ``s_axis_tvalid`` held high a
tile of 16 frames takes

   16 x (7 + 34 x 34) + 1,024 = 16 x 1,163 + 1,024 = 19,632 cycles,

which is 170.7 us at 115 MHz. The limit of 19,648 cycles is the 18,496
pixel beats and the 1,024-cycle drain, with the 112 header beats and 16
cycles for flush and turnaround as in release 1.0. The drain and both
clears sweep the 1,024 addresses one a cycle, so each takes twice as long
as released.

Sources
-------

The derivative's RTL is release 1.3's (``rtl/`` with ``eco/rtl.patch`` and
``eco/rtl_1_3.patch``) with a patch of its own, ``eco/rtl_t64.patch``, on
top, applied to a copy by ``make src-1-4``. In the patched tree
``TILE_HEIGHT`` in ``drz_pkg`` sets the bank depth (TILE_WIDTH x
TILE_HEIGHT / 4), the bank and drain address widths, the sequencer's drain
count and the length of both clears, and the tree sets it to 64. The banks
use a new wrapper, ``drz_sram_1024x32``, in place of ``drz_sram_512x32``
in the kit's RTL folder.

We keep this in a patch, not as a parameter of the released sources, so
that the released sources stay byte for byte and releases 1.0 to 1.3
rebuild unchanged, with netlists and GDS equal to ``runs/gds_sha256.txt``,
with no new proof needed for any of them. The patch is held to the release
the other way round: a copy of the patched tree with ``TILE_HEIGHT`` = 32
and the 512 x 32 wrapper put back is proven equal to release 1.3 at both
levels (``make eq-1-4-param``), so the patch changes nothing but the sizes.
The 1024 x 32 wrapper itself is covered by the derivative's own
equivalence and bench runs, not by that proof.

The top's ports do not change. The partition's drain address widens from 9
to 10 bits, so the partition has one more west pin (47) and each band's
distribution registers in the top grow from 34 to 35 flops:

.. list-table:: Changed ports of the partition
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Port
     - Edge
     - Releases 1.0 to 1.3
     - Release 1.4
     - Driven by
   * - ``in_drain_address``
     - west
     - [8:0]
     - [9:0]
     - The top's distribution register of the band

Partition floorplan
-------------------

The floorplan keeps release 1.0's 2 x 2 SRAM block, with the north pair in
R0 and the south pair in MX, so that every pin edge faces the channel
between them. The 1024 x 32 has the same pins at the same places along its
long edge as the 512 x 32 (``B_DOUT[0]`` 2.2 um and ``B_DOUT[31]`` 683.0 um
from its west side, the clocks and addresses in the middle), and the
accumulator of each bank again lies as a strip along its pin edge. Only the
macro's height grows, from 219.77 to 385.37 um, which the decided sizes take
up:

.. list-table:: Floorplan settings of the derivative's partition
   :header-rows: 1
   :widths: 40 20 40

   * - Setting
     - Release 1.4
     - Release 1.0
   * - SRAM (width x height)
     - 685.49 x 385.37 um
     - 685.49 x 219.77 um
   * - Channel between the pin edges
     - 140 um
     - 280 um
   * - SRAMs to the core's north and south edges
     - 15 um
     - 30 um (20 to 40)
   * - Gap within a pair, keep-outs (x, y)
     - 20 um, 10 and 15 um
     - as 1.4
   * - Utilization (cells and macros over the core)
     - 52%
     - 52%

The core area follows from the cell area at synthesis, grown by 1.25 for
scan, clock tree and repair as in release 1.0, and the four macros of
685.49 x 385.37 = 264,167 um2. First synthesis gives 234,260 um2 of cells,
so

   (234,260 x 1.25 + 4 x 264,167) / 0.52 = (292,825 + 1,056,669) / 0.52
   = 2.595 mm2.

The height is set by the SRAM block:

   2 x 385.37 + 140 + 2 x 15 = 940.74 um,

which is 249 rows of 3.78 um, or 941.22 um. The SRAMs' pin edges snap to
rows, which leaves a channel of 139.86 um and 15.31 um to each core edge.
The width is 2.595 mm2 / 941.22 um = 2,757.6 um (5,745 sites), an aspect of
2.93. With the released core margins of 4.8 and 3.78 um the partition is

   2,767.2 x 948.78 um = 2,625,464 um2,

1.3% under the locked 2,660,000 um2. At this height the die area reaches its
limit at a core 2,794.0 um wide, that is at 248,650 um2 of synthesized
cells, 6.1% above the first synthesis. The floorplan script computes these
figures again from the netlist that it reads.

Two other arrangements were rejected:

- The released 280 um channel with 30 um margins gives a core 1,110.7 um
  high and 2.595 mm2 / 1,111.3 um = 2,335 um wide, an aspect of 2.1 against
  the specification's 3:1.
- Four SRAMs in a row are 4 x 685.49 + 3 x 20 = 2,802 um wide, wider than
  the whole core above. The crossbar's outputs would then run to banks up
  to 2.7 mm apart, and the drained words of the western banks 2.7 mm east
  to the normalizers, where the 2 x 2 block keeps every bank within about
  700 um of the block's middle.

The logic regions follow the data flow, as in release 1.0. Pins come in on
the west edge and leave on the east. The coordinate generator, the overlap
unit and the products fill the west region (about 670 um wide), and the
crossbar sits at the west mouth of the channel, where its four outputs
split to the banks. The bank accumulators and their read-data registers sit
in the channel at the pins, and the normalizers and the partition output
registers fill the east region. The channel keeps 139.86 - 2 x 15 = about
110 um of rows between the SRAM keep-outs over the block's 1,391 um, or
153,000 um2. Release 1.0's placed units (``make cell-counts``) show that
this holds the accumulators with room:

.. list-table:: Channel load, from release 1.0's placed areas
   :header-rows: 1
   :widths: 50 25 25

   * - Logic in the channel
     - Area (um2)
     - Of 153,000 um2
   * - Bank accumulators, read-data registers included
     - 57,415
     - 37.5%
   * - With the crossbar (11,966 um2)
     - 69,381
     - 45.3%
   * - With the hold buffers at the write pins (3,210 um2)
     - 72,591
     - 47.4%

The table leaves out the SRAMs' tie cells, which placement puts at the
SRAM pins (7,461 um2 in R14, nearly all of it in the channel), and the
clock buffers of the accumulators' flops (5,775 um2 of tree in R14's
channel). With them the channel holds about 85,800 um2, or 56%, against the
partition's global placement density of 0.60, as released. That leaves room
for repair, but little in the channel's middle for spares (DR-41, and the
keep-outs below). The channel's rows also continue east and west past the
block. The west and east regions are sparse, with about 100,000 um2 of
cells in the west and 95,000 um2 in the east, each in about 630,000 um2.

The spare stage's read-data keep-outs reach 45 um from each SRAM's
read-data pins here, not release 1.3's 60 um. In the 140 um channel two
facing keep-outs of 60 um leave a strip of 139.86 - 2 x 60 = 19.9 um (five
rows), which the accumulators fill. In the first layout (R31) the stage
stopped on 21 spares inside keep-outs, most of them from groups that
legalization had spread over more rows than the strip holds (DR-40). At
45 um the strip is 49.9 um (13
rows), and the keep-out still covers the 43 um of read-data wire that the
SRAM check's 10 fF allows (section SRAM read). The read-data registers
were placed 18.8 to 22.6 um from their pins (R31). The stage still stops if
any spare lies in a keep-out.

The power grid keeps release 1.0's pitches. The released IR drop was 0.037%
in the partition (R14) and 0.145% in the top (R16), against 1.5% each, so
the longer straps leave it far inside its budget.

SRAM read
---------

The 1024 x 32 is slower to read than the 512 x 32 and has the same input
constraints, so of the SRAM's paths only the read into the read-data
register changes. The kit's slow Liberty gives clock-to-read-data (rise,
the later edge) at ``B_CLK``:

.. list-table:: SRAM read at the slow corner, from the kit's tables
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock slew, read-data load
     - 512 x 32
     - 1024 x 32
     - Difference with 5% derate
   * - Smallest of the table (0.008 ns, 0.8 fF)
     - 6.555 ns
     - 7.408 ns
     - 0.895 ns
   * - Release 1.2's layout, R24 (0.040 ns, 4.9 fF)
     - 6.578 ns
     - 7.440 ns
     - 0.905 ns
   * - The SRAM check's limits (0.10 ns, 10 fF)
     - 6.617 ns
     - 7.477 ns
     - 0.903 ns

The budget is taken from measured slacks, because these contain the
register's setup (0.322 ns for ``sg13g2_sdfrbpq_1``), the 0.25 ns
uncertainty, the derates on the clock paths and the clock arrival difference
between the register and its SRAM, which a formula from the tables alone
does not. The read into a register at its pin read +0.178 ns at 7.692 ns in
R24 (flow's extraction), which is +1.181 ns at 8.695 ns, and release 1.0's
partition sign-off read +1.134 ns (R14). With the same clock arrival and the
register at its pin:

.. list-table:: SRAM read slack of the derivative at 115 MHz, slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Operating point
     - Flow's extraction (from R24)
     - Sign-off (from R14)
   * - As released (0.040 ns, 4.9 fF)
     - 1.181 - 0.905 = +0.28 ns
     - 1.134 - 0.905 = +0.23 ns
   * - At the SRAM check's limits (0.10 ns, 10 fF)
     - +0.28 - 0.038 = +0.24 ns
     - +0.23 - 0.038 = +0.19 ns

The read therefore closes with the read-data registers at their pins, as
released, with about 0.19 ns at sign-off in the worst case that the SRAM
check lets through. That is the partition's narrowest margin, and no logic
may enter the path. The read-data registers sit at their pins in the
channel (placement moves any register farther than 60 um back in front of
its pin), and the SRAM check runs after the partition's clock tree with the
same limits as at 130 MHz: at most 0.10 ns of slew at every ``A_CLK`` and
``B_CLK``, and at most 10 fF on every read-data net, which with the
register's 2.6 fF and about 0.17 fF per um allows about 43 um of wire. If
the read still falls short at placement, the first remedy is the useful
skew of section Speed grades (a delay on the read-data registers' own
leaves), since the paths from ``read_data`` have about 1 ns to give at
8.695 ns. A changed floorplan comes after that, with the function and the
cycle behaviour kept.

Top outline and pins
--------------------

The four partitions are stacked north to south with 30 um channels and a
45 um margin above and below the stack, in a square die, as in release 1.0.
With partitions of 948.78 um the stack is

   4 x 948.78 + 3 x 30 = 3,885.1 um

high. The side adds the two stack margins and the core margins of 11.34 um,
3,885.1 + 90 + 22.7 = 3,997.8 um, and rounded to rows and sites the die is

   3,997.9 x 3,999.2 um = 15,988,600 um2,

4.8% under the locked 16,800,000 um2, at an aspect of 1.00. The side depends
on the partition's height alone, which the SRAM block sets. The limit would
be reached at partitions 974 um high. Beside the 2,767 um partitions the core
leaves 1,212 um, split equally into a west column (input and distribution
registers, sequencer, register file, and the ring node in the north-west
corner) and an east column (output registers), about 606 um each inside the
core against about 568 um in release 1.0. The top's own logic is about 3,600
cells, so both columns are sparse.

The top is placed at a target density of 0.55, not the released 0.60. At
0.60 the legalizer moved cells that global placement had left in the east
columns' facing regions to the west column, up to 4.1 mm, and the reset
into the output registers missed recovery by 19.9 ns at placement (R32).
At 0.55 no cell left an east region and placement met timing with
+1.756 ns. Global placement still leaves about 80 cells over the
partitions, mostly buffers of its own timing repair on nets that run past
the stack (``rst_n``, ``test_mode``, ``scan_en`` and the stream input's
broadcast nets). The legalizer moves each to the nearest column, up to
1.6 mm, and placement repair times it there (R33). That cause is known and
not removed, since no region, blockage or padding kept those cells out.

The ports of the top are release 1.1's, on the same edges and in the same
order, at the larger outline, so the chip's bus routing carries over. The
pin script places them as released: lane b of ``s_axis_tdata`` and band b's
``m_axis_tdata`` and ``m_axis_tuser`` facing partition b, the stream
controls in the middle of the west edge, the ring pins toward the north-west
corner, and clock, resets and scan on the south edge. Band b's 68 east pins
at 10.5 um take about 700 um of its 948.78 um. The sign-off's frozen table
holds the ports and their order against release 1.1's routed top as make
rebuilds it (``keep = ["ports", "pin_order"]``).

Scan chains
-----------

Each partition keeps eight chains and the top keeps its 36 scan ports as
released: chain c of band b on ``scan_in[8b+c]`` and ``scan_out[8b+c]``,
the top's three ``clk`` chains on bits 34:32 and its ``clk_ring`` chain on
bit 35. The lengths follow from the flop counts of first synthesis.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Partition
     - 2,328
     - 8
     - 291
   * - Top, ``clk``
     - 677
     - 3
     - 225 or 226
   * - Top, ``clk_ring``
     - 136
     - 1
     - 136

Every chain is far under the limit of 600. The partition has 21 flops more
than release 1.0 and the top's ``clk`` domain 6 more than release 1.3, all
from the wider bank and drain addresses. The spare flops stay off
the chains, as in release 1.3.

Spare cells
-----------

Both levels carry release 1.3's spare groups (section Spare cells and
metal-only changes): 15 groups in the partition (four in the normalizers,
four in the overlap unit, three in the crossbar, two in the bank
accumulators and two in the coordinate generator) and 10 in the top (five
in the register file, two in the sequencer, two in the output registers and
one in the stream input). The released spare stage places them after
placement, by query on the derivative's own placement, with its bounds on
movement and the partition's read-data keep-outs of 45 um. They add
4,001 um2 to the partition, 0.15 points of utilization, and 2,667 um2 to
the top.

Size at first synthesis
-----------------------

.. list-table:: Synthesized cells of the derivative and of its base
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells, 1.4
     - Area, 1.4 (um2)
     - Cells, base
     - Area, base (um2)
   * - Partition (base: release 1.0's, unchanged in 1.3)
     - 14,494
     - 234,260
     - 14,499
     - 233,339
   * - Top, own cells (base: release 1.3)
     - 1,559
     - 46,967
     - 1,544
     - 46,604

The partition grows by 921 um2 (0.4%) and the top by 363 um2 (0.8%), the
wider bank, drain and forwarding addresses and the longer sweep counter.
Release 1.0's partition placed 17,737 cells from 14,499 synthesized, and
release 1.3's base placed 18,203 with its spares and their ties, so the
derivative's partition should place about 18,200 cells against the
ceiling of 36,000. Its top should place about 3,600 against 20,000 (3,586
in release 1.3's base), a little more if the longer wires of the larger
die need more repair buffers.

The worst path of the partition's synthesis is a divider stage
(``divisor_4`` to ``remainder_5``) at -1.40 ns on the synthesis estimate,
against -1.10 ns for the same class in release 1.0's synthesis, which
placement repair closed at +1.03 ns. The divider is unchanged by the
patch, so this is taken as a difference between two runs of synthesis and
judged at placement with the other classes.

Memory self-test
================

Every release up to 1.4 ties the test ports of its bank SRAMs to constants
(1,024 of a partition's tie cells hold them), so the 16 memories of a die can
be reached only through the drizzle datapath. That path cannot write a
chosen word to a chosen address or read a word back unchanged, and scan
tests the logic around the arrays, not the arrays. Release 1.5 adds a memory
built-in self-test (MBIST) that drives those ports, started and read over
the register ring. It is release 1.3's function at 115 MHz and a drop-in for
release 1.1's top: same outline, ports, pins and pin order. Its levels are
``drz_band_1_5`` and ``drz_top_1_5``.

Function
--------

With no run started, every port and every cycle is release 1.3's. ID reads
0x445A0005, and registers 8 (MBIST_CONTROL) and 9 (MBIST_STATUS) are new.
The registers, the procedure and the order of competing events are in the
interface notes, section Memory self-test.

The top decides when a run may begin and the partitions run it. A start
that is taken sets busy at once. The sequencer then holds
``s_axis_tready`` low and searches for no tile, and waits until it runs no
sweep and the last drain operation has left the partitions (19 cycles after
its issue), with ``m_axis_tvalid`` low. On the next edge it pulses
``in_mbist_start`` to all four partitions, which run in step. When all four
report done, the top takes the fail map and issues a clear sweep of 512
cycles without output, the same sweep as after an abort. Done rises on the
edge after the sweep's last issue, and the sequencer goes on as after an
abort. A start during a run is refused like one during a tile. The
specification takes any start that is not written while CONTROL[0] is 1 or
a tile is in progress, but taking one in mid-run would have to break the
run in progress or lose its map, so we refuse it and set MBIST_STATUS[3]
as for the other refusals. This is a deviation from the specification,
and the testbench covers it.

Controller
----------

One controller (``drz_mbist``) in each partition drives its four banks with
the same address and data on the same edges, and compares each bank's
words on its own. It is a state machine over the six March C- elements and
two data backgrounds, with a 9-bit address counter that counts up or down
and a phase bit that splits a read-write element into its read edge and
its write edge:

.. list-table:: A background of March C-
   :header-rows: 1
   :widths: 22 18 30 30

   * - Element
     - Order
     - Edges at address n
     - Cycles
   * - w0
     - up
     - write
     - 512
   * - r0, w1
     - up
     - read n, then write n
     - 1,024
   * - r1, w0
     - up
     - read n, then write n
     - 1,024
   * - r0, w1
     - down
     - read n, then write n
     - 1,024
   * - r1, w0
     - down
     - read n, then write n
     - 1,024
   * - r0
     - up
     - read
     - 512

A background thus takes 5,120 cycles and the two take 10,240. With B the
edge on which the top pulses ``in_mbist_start``, a run goes as follows:

.. list-table:: A run, edge by edge
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Event
   * - B+1
     - The partition's input register takes the start
   * - B+2
     - The test enables rise
   * - B+4 to B+10,243
     - 10,240 test accesses, one an edge
   * - B+10,244
     - The test enables fall
   * - B+10,245
     - Last compare, ``out_mbist_done`` rises
   * - B+10,246
     - The top's output stage takes the partitions' flags
   * - B+10,247 to B+10,759
     - Closing clear, 512 issues
   * - B+10,760
     - Done rises and busy falls

A run thus takes 10,760 cycles, 93.6 us at 115 MHz, against the locked
bound of 16,384. A third background would take about 15,880 and still fit,
but no fault that we claim needs it. The read of
address n+1 comes on the edge after the write of n, never on it. Both
ports see the same edge, and the macro's read of a word that is being
written returns the old data. A read that overlapped the previous address's
write would then read the cell before a fault from that write could show,
and it would hide address-decoder and coupling faults between neighbours.
No edge reads and writes one address.

A read is compared where the datapath already has the word: at the bank
accumulator's read-data register, which takes ``B_DOUT`` on every edge.
The controller gets that register's output, so ``B_DOUT`` has no new load
and the timed read path from the macro is the released one. The expected
word travels beside the read in a two-stage pipeline, and a mismatch sets
the bank's sticky fail flop. The four fail flops go out on
``out_mbist_fail``, and ``out_mbist_done`` rises once the last compare has
been made and the test ports are released. The top maps bank k of band b
to MBIST_STATUS bit 4 + 4b + k.

.. list-table:: Data backgrounds
   :header-rows: 1
   :widths: 20 30 50

   * - Background
     - Word 0 at address n (1 is its complement)
     - Faults that it adds
   * - Solid
     - 0x00000000
     - Every bit stuck at 0 or 1 and every transition fault in both
       directions. Address-decoder faults in which two addresses reach one
       word. Unlinked idempotent coupling faults between the same bit of
       two words, with the aggressor above or below the victim, since the
       ascending and descending elements pass every pair in both orders.
   * - Checkerboard
     - 0x55555555 at even n, 0xAAAAAAAA at odd n
     - Coupling from one bit of a word to its neighbour in the same word,
       acting once the word is written, which the solid background writes
       to equal values and so cannot see.

These are the faults that the testbench plants, and we claim no others.
The kit does not give the macro's map from address and bit to row and
column, so we make no claim about physical neighbours. A fault between two
words whose checkerboard values are equal shows only on the solid
background, and one between opposite values on both.

Clock and enables at the macros
-------------------------------

.. list-table:: Test pins of each macro
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Driven by
   * - ``A_BIST_CLK``, ``B_BIST_CLK``
     - The core clock, on the leaf net of ``A_CLK`` and ``B_CLK``
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - The controller's enable register, ANDed with the inverse of
       ``test_mode``
   * - ``A_BIST_MEN``, ``A_BIST_WEN``
     - The controller's write-enable register, ANDed with the inverse of
       ``test_mode``
   * - ``B_BIST_MEN``, ``B_BIST_REN``
     - The controller's read-enable register, ANDed with the inverse of
       ``test_mode``
   * - ``A_BIST_ADDR``, ``B_BIST_ADDR``
     - The controller's address register, shared by both ports
   * - ``A_BIST_DIN``
     - The controller's data registers, one for even and one for odd bits
   * - ``A_BIST_BM``
     - Tied high, so every test write writes the whole word
   * - ``A_BIST_REN``, ``B_BIST_WEN``, ``B_BIST_DIN``, ``B_BIST_BM``
     - Tied low, so port A only writes and port B only reads

Note that ``A_BIST_BM`` must be high: the macro writes
``(word & ~BM) | (DIN & BM)``, so a mask tied low, as in earlier releases,
would drop every test write.

Both test clock pins of every macro (``A_BIST_CLK``, ``B_BIST_CLK``) are
on the core clock, on the same leaf net as ``A_CLK`` and ``B_CLK``. The
macro's clock multiplexer then sees the same level on both inputs at all
times, so a change of ``A_BIST_EN`` or ``B_BIST_EN`` cannot cut or add a
clock pulse. Each enable comes from a controller register and so changes
only right after a rising edge. The port's memory enables (``MEN`` and
``BIST_MEN``) are low on the edge that launches the change and on the next
edge, as the macro's datasheet requires, and the first test access comes on
the edge after that:

.. list-table:: Enable sequence at edges E to E+2
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - At the macro
   * - E
     - Enable register loads 1. ``MEN`` and ``BIST_MEN`` low.
   * - E+1
     - ``BIST_EN`` is 1. ``MEN`` and ``BIST_MEN`` low.
   * - E+2
     - First test access.

The end of a run is the mirror image: after the last test access the
enable falls right after one edge with both memory enables low, and they
stay low on the next edge too. During a run the top keeps the datapath
idle, so the functional ``MEN`` pins stay low.

The enables have no timing arc in the macro's Liberty, so sign-off does
not time them. What orders them is the two edges between the launch and
the first test edge. We bound their arrival at the macro to one period at
the slow corner in the SRAM check after the partition's tree, and the
bench asserts the sequence above at every macro, on every run.

The test address, data and memory-enable pins have setup and hold arcs to
``A_BIST_CLK`` and ``B_BIST_CLK``, and sign-off times them as it times the
functional pins. The Liberty times ``B_DOUT`` from ``B_CLK`` alone, so a
test read is timed by the functional arc only if ``B_BIST_CLK`` reaches
the macro with ``B_CLK``. A late ``B_BIST_CLK`` delays the test read data
one for one, on the read path that sets the period. We bound the
difference between each macro's functional and test clock arrivals at 50
ps, at every corner, in the SRAM check, and the partition keeps at least
that much setup slack on the read path at sign-off, so the test read meets
the period whenever the functional read does with 50 ps to spare. An early
test clock moves the read data toward the hold edge by the same amount,
against a hold slack of about a nanosecond on that path.

Scan and reset
--------------

The controller's flops are ordinary flops and become scan flops in the
partition's chains (at most 600 flops a chain). The test enables and the
test memory enables are ANDed with the inverse of ``test_mode`` after their
registers, so in scan shift and capture every macro stays on its
functional pins, as in every earlier release, and shifting or capturing
patterns never writes through the test ports. The test write data and
addresses are then don't-care.

The controller is reset by the partition's synchronized reset, so
``rst_n`` in mid-run drops every enable at once, without the guard edges.
A test write in flight can then be lost or land on a wrong word. This is
harmless only because the clear after ``rst_n`` rewrites every word of
every bank before a tile can start, and the test program restarts the run.

Partition
---------

The controller adds 43 flops and about 260 gates to each partition, 4,962
um2 of cells at first synthesis (R37). One address register drives the
read and write address pins of all four macros, and one register for the
even and one for the odd bits drive the write data, so the test pins hang
on 14 nets. It frees 58 test pins a macro from their ties (232 a partition),
while the other 98 test pins and the functional pins that are held
constant stay tied. The test address and data pins need about 1 ns of hold
at the slow corner, as the functional ones do, so the estimate also counts
delay cells on those nets. Before synthesis we estimated about 25,000 um2
for 300 flops, which was far too high. The extra 95.7 um of width that the
locked limit allows holds about 38,900 um2 of cells at 52%, or 34,900 um2
after release 1.3's spare cells, so the controller fits with room to spare.
The floorplan sizes the core from the netlist, which gives a die of
2,223.36 x 790.02 um (1,756,499 um2), 15.36 um wider than release 1.0's. It is placed
beside the SRAMs' pin edges, between the two rows of macros, where the bank
accumulators already sit. The partition keeps release 1.0's height of
790.02 um so that four partitions still stack in release 1.1's top, and
grows in width only, to the width at which its cells fill 52% of the core.
The locked limit of 1,820,000 um2 allows a width of 2,303.7 um, about 95 um
more than release 1.0's 2,208 um. The new ports are one input on the west
edge and five outputs on the east edge, under the partition's ``in_*`` and
``out_*`` budgets. Spare cells are placed as in release 1.3's base.

Power of a run
--------------

During a run each macro takes one access a cycle, a read or a write,
against a read and a write a cycle on the busiest bank of the sustained
workload, and the datapath is idle. In the kit's typical Liberty a write
costs 42.3 pJ and a read 36.0 pJ, so a run averages 39.2 pJ a cycle a
macro, about 4.5 mW at 115 MHz, or 72 mW for the 16 macros, against 78.3
pJ, 9.0 mW and 144 mW for a read and a write every cycle. These are
estimates from the typical corner. A run's power is therefore below the
sustained workload's, and so is its IR drop. We measure both on a run's
activity with sign-off's power and IR checks at both levels.

Sources
-------

The controller is ``rtl/drz_mbist.sv``, which no earlier release reads.
The rest of release 1.5 is a patch, ``eco/rtl_1_5.patch``, applied after
release 1.1's and 1.3's patches to a copy of the released sources by
``make src-1-5``, so the released sources stay byte for byte. The patch
adds the kit-neutral test interface to the SRAM wrapper (the kit's pin
names stay in ``rtl/ihp/drz_sram_512x32.sv``), passes it through the bank
accumulator, instantiates the controller in the partition, and adds the
registers, the start logic and the closing sweep to the top.

Verification
------------

The testbench plants faults in a model of the macro, never in the design:
stuck-at 0 and 1, transition, address-decoder (two addresses on one word,
adjacent and apart) and inter-word coupling with the aggressor above and
below the victim, adjacent and apart. Each must set fail and exactly its
bank in the map, in each of the 16 banks at RTL and in a set of them on the
routed netlists. The sign-off bench runs registers 8 and 9, a fault-free
run (done, no fail, empty map, every cell zero after it) and two planted
faults: a stuck-at cell, and an idempotent coupling fault <up;1> whose
aggressor lies above its victim and not next to it, which only the
descending elements catch. That holds only for the same bit at an even
distance (victim 100 and aggressor 300, bit 0, for example), where both
words hold equal values in the checkerboard too. At an odd distance, or
between bits of opposite checkerboard value, the ascending elements of the
checkerboard catch the fault as well, and a controller whose descending
elements run ascending would still report it. Two sign-off faults plant a broken controller
(a compare that never fails, and descending elements that run ascending),
and the bench must catch both. Mode changes, the pin rules above as
assertions in the macro model, and mutants of the controller are run as
the project's own tests.

Memory self-test of the 64-row derivative
=========================================

Release 1.6 carries release 1.5's memory self-test to the 64-row derivative
of release 1.4, whose 16 bank macros (``RM_IHPSG13_2P_1024x32_c2_bm_bist``)
still have their test ports tied. It is release 1.4's function at 115 MHz
with release 1.5's registers 8 and 9, and a drop-in for release 1.4's top:
same outline, ports, pins and pin order. Its levels are ``drz_band_t64_1_6``
and ``drz_top_t64_1_6``, and ID reads 0x445A0106 (tile variant 1, release
6). With no run started, every port and every cycle is release 1.4's.

Everything that release 1.5 decided is kept: the bits of MBIST_CONTROL and
MBIST_STATUS, the refusals (a start in mid-run included), the wait for idle,
the closing clear and the procedure, March C- on the solid and the
address-phased checkerboard background, two edges an address in a read-write
element, the compare at the read-data register, both test clock pins of
every macro on the core clock, and the test pins held on their functional
values by ``test_mode``. The taller macro changes the counts:

.. list-table:: What changes from release 1.5
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.5
     - Release 1.6
   * - Function with no run
     - Release 1.3's, 64 x 32 tile
     - Release 1.4's, 64 x 64 tile
   * - Bank macro
     - 512 x 32
     - 1024 x 32
   * - Test address
     - 9 bits
     - 10 bits
   * - A background of March C-
     - 5,120 cycles
     - 10,240 cycles
   * - Closing clear
     - 512 cycles
     - 1,024 cycles
   * - Run, from its first edge to done
     - 10,760 cycles (93.6 us)
     - 21,512 cycles (187.0 us)
   * - Locked bound on a run
     - 16,384 cycles
     - 32,768 cycles
   * - Drain flight after the last issue
     - 19 cycles
     - 19 cycles
   * - ID
     - 0x445A0005
     - 0x445A0106
   * - Top that it drops into
     - Release 1.1's
     - Release 1.4's

Sources
-------

The derivative's self-test is a patch of its own, ``eco/rtl_1_6.patch``,
which ``make src-1-6`` applies to a copy of the released sources after
release 1.1's, release 1.3's and the derivative's patches. It carries
release 1.5's changes onto the derivative's files. It also patches the
copy's controller to take its address width and last address from
``drz_pkg``, so the controller in the checkout stays as release 1.5 reads
it. The kit's pin names stay in the copy's ``rtl/ihp/drz_sram_1024x32.sv``,
which gives the bank accumulator release 1.5's kit-neutral test interface
with a 10-bit address.

Run length
----------

Each controller still drives its four banks in step from one address
counter, which now counts over 1,024 words:

.. list-table:: A background of March C- over 1,024 words
   :header-rows: 1
   :widths: 22 18 30 30

   * - Element
     - Order
     - Edges at address n
     - Cycles
   * - w0
     - up
     - write
     - 1,024
   * - r0, w1
     - up
     - read n, then write n
     - 2,048
   * - r1, w0
     - up
     - read n, then write n
     - 2,048
   * - r0, w1
     - down
     - read n, then write n
     - 2,048
   * - r1, w0
     - down
     - read n, then write n
     - 2,048
   * - r0
     - up
     - read
     - 1,024

A background takes 1,024 + 4 x 2,048 + 1,024 = 10,240 cycles and the two
take 20,480. The edges around them are release 1.5's, because the patch
widens the controller's counters and lengthens the sweep but adds no
register stage between the start and done. With B the edge on which the
top's distribution registers pass the start to the four partitions, which is
the edge on which the run begins:

.. list-table:: A run of release 1.6, edge by edge
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Event
   * - B
     - The distribution registers take the start
   * - B+1
     - The partition's input register takes the start
   * - B+2
     - The test enables rise
   * - B+3
     - Guard edge. The port registers take the first test access.
   * - B+4 to B+20,483
     - 20,480 test accesses, one an edge
   * - B+20,484
     - The test enables fall
   * - B+20,485
     - Last compare, ``out_mbist_done`` rises
   * - B+20,486
     - The top's output stage takes the partitions' flags
   * - B+20,487
     - The sequencer enters the closing clear
   * - B+20,488 to B+21,511
     - 1,024 clear issues, one an edge
   * - B+21,512
     - Done rises and busy falls

A run thus takes 3 + 20,480 + 4 + 1,024 + 1 = 21,512 cycles, 187.0 us at 115
MHz, which is 66% of the locked bound of 32,768. A third background would
bring it to 31,752 and still fit, but no fault that we claim needs one. The
sign-off bench prints its figure as ``FIGURE mbist_cycles``. Release 1.5's
bench measures at the ports and read 10,762 for the plan's 10,760 (R42), so
we expect 21,514 here.

Drain flight and the wait for idle
----------------------------------

A taken start waits until the sequencer runs no sweep, ``s_axis_tready`` is
low and no drain operation is left in flight. Release 1.5 counts the last of
these as 19 edges after the drain's last issue, from release 1.3's pipeline.
We counted the derivative's pipeline again in its own sources, release 1.4's
patched copy, in which release 1.6's patch changes none of these registers.
With D the edge on which the sequencer's command register takes the last
drain operation:

.. list-table:: The last drain operation in the derivative, edge by edge
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Register or event
   * - D
     - The sequencer's command register (the issue)
   * - D+1
     - The band's distribution register in the top
   * - D+2
     - The partition's input register
   * - D+3
     - The op register
   * - D+4 to D+7
     - Overlap stages 4 to 7
   * - D+8
     - The crossbar register
   * - D+9
     - The macro takes the read
   * - D+10
     - The read-data register, while the clear's write pins are driven
   * - D+11
     - The macro takes the clear write. Normalizer stage 1.
   * - D+12 to D+16
     - Normalizer stages 2 to 6
   * - D+17
     - The normalizer's output register and ``out_valid``
   * - D+18
     - ``m_axis_tvalid`` rises for the last beat
   * - D+19
     - ``m_axis_tvalid`` falls

A clear passes D+11 to D+19 with nothing to output, and the count is the
same. The derivative's flight is release 1.5's 19 cycles, because release
1.4's patch widens the drain address and lengthens the sweep but adds no
stage. The sequencer loads its flight counter with 19 on D, the counter
reaches zero on D+19, and the run begins on D+20 at the earliest. The
macro's last functional access is the clear write on D+11, so both
functional memory enables are low from D+12 on, at least ten edges before
the test enables rise on B+2.

A start taken on the drain's first issue F waits for the other 1,023, so D =
F + 1,023, B = F + 1,043 and done comes on F + 22,555 (196.1 us). A test
program that polls MBIST_STATUS from a start taken in a drain, and the
sign-off bench, must wait at least that long (DR-64).

Test pins and their timing
--------------------------

.. list-table:: Test pins of each 1024 x 32
   :header-rows: 1
   :widths: 34 66

   * - Pins
     - Driven by
   * - ``A_BIST_CLK``, ``B_BIST_CLK``
     - The core clock, on the leaf net of ``A_CLK`` and ``B_CLK``
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - The controller's enable register, ANDed with the inverse of
       ``test_mode``
   * - ``A_BIST_MEN``, ``A_BIST_WEN``
     - The controller's write-enable register, ANDed with the inverse of
       ``test_mode``
   * - ``B_BIST_MEN``, ``B_BIST_REN``
     - The controller's read-enable register, ANDed with the inverse of
       ``test_mode``
   * - ``A_BIST_ADDR[9:0]``, ``B_BIST_ADDR[9:0]``
     - The controller's address register, shared by both ports
   * - ``A_BIST_DIN``
     - The controller's data registers, one for even and one for odd bits
   * - ``A_BIST_BM``
     - Tied high, so every test write writes the whole word
   * - ``A_BIST_REN``, ``B_BIST_WEN``, ``B_BIST_DIN``, ``B_BIST_BM``
     - Tied low, so port A only writes and port B only reads

Release 1.6 frees 60 test pins a macro from their ties (240 a partition),
two more than release 1.5 for the tenth address bit of each port, and the
other 98 stay tied. The controller's registers drive them on 15 nets.

The kit's Liberty of the 1024 x 32 gives every test pin except the two
enables a setup and a hold arc to its port's test clock pin. These arcs
equal those of the macro's functional pins, and those of the 512 x 32 within
4 ps, so sign-off times the test paths as it times the functional ones. At
0.1 ns of slew on the clock and the pin, the worse of rise and fall:

.. list-table:: Test pin arcs of the 1024 x 32 (ns)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Pins
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``A_BIST_ADDR``, ``B_BIST_ADDR``
     - -0.595
     - 0.848
     - -0.181
     - 0.337
   * - ``A_BIST_DIN``
     - -0.805
     - 0.980
     - -0.207
     - 0.337
   * - ``A_BIST_MEN``, ``B_BIST_MEN``
     - 0.447
     - 0.376
     - 0.205
     - 0.175
   * - ``A_BIST_WEN``
     - 0.440
     - 0.376
     - 0.204
     - 0.173
   * - ``B_BIST_REN``
     - 0.122
     - 0.408
     - 0.084
     - 0.185
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - no arc
     - no arc
     - no arc
     - no arc

The address and data pins need up to 0.98 ns of hold at the slow corner, as
the functional ones do, so hold repair puts delay cells on the 12 test
address and data nets, as it did in release 1.5, whose partition met hold at
sign-off (R42).

The Liberty times ``B_DOUT`` from ``B_CLK`` alone (7.41 to 7.48 ns at the
slow corner, within the SRAM check's limits), so a ``B_BIST_CLK`` that
arrives late delays a test read one for one on the path that sets the
period. The derivative's read kept +0.354 ns at sign-off (R34), and its
worst case at the SRAM check's limits is planned at +0.19 ns (section SRAM
read of the derivative). We keep release 1.5's bound of 50 ps between each
macro's functional and test clock arrivals, at every corner, which leaves
the test read at least 0.14 ns in that worst case. An early test clock moves
the read data toward the hold edge by the same amount, against a
clock-to-read-data of at least 2.69 ns at the fast corner, 0.33 ns more than
the 512 x 32's. The SRAM check after the partition's tree holds all four
clock pins of every macro to that bound and to the released slew of 0.10 ns,
and every read-data net to 10 fF.

The macro's datasheet (section Operation Tables) forbids a read, write or
write-through on the cycle before and the cycle after a change of a port's
``BIST_EN``, and asks for ``MEN`` and ``BIST_MEN`` low there. Three things
order the enables around the first test edge:

- The controller's registers. The enable register loads 1 on B+2. The port
  registers take no access before B+3, so both memory enables are low on B+2
  and B+3, and the first test access comes on B+4. At the end the port
  registers hold no access from B+20,483 on, the enable register loads 0 on
  B+20,484, and B+20,484 and B+20,485 see both memory enables low.
- The wait for idle. The functional memory enables are low from D+12 on, and
  after the run they stay low until the closing clear's first read on
  B+20,497, 13 edges after the enables fall.
- The SRAM check. The enables have no timing arc, so sign-off does not time
  them. The check bounds each enable's latest arrival at every macro by the
  next edge at its port's test clock pin, one period after the launch, at
  every corner. Release 1.5's partition kept 6.9 ns of that period (R37).
  It also bounds each enable's earliest arrival from below by the latest
  arrival of the launching edge at its port's test clock pin, at every
  corner (DR-68). An enable that fell before that edge reached the macro
  would change right after the last test read on B+20,483. The rise has no
  access on the edges before it, but the check holds both transitions to
  the bound. Release 1.6's routed partition keeps 0.384 ns there, at the
  fast corner, and 7.133 ns below the upper bound (R47).

Both clock pins of a port share one leaf net, so the macro's clock
multiplexer sees one level on both inputs when an enable changes, and any
difference within the 50 ps bound falls on guard edges with no access. The
tree builder does not promise that, because it clusters sinks by place and
once put a test clock pin on the leaf of the other port's clock pin, 1.5 um
away and 24.6 ps apart (R44). The partition's clock tree stage therefore
moves each test clock pin onto the leaf net of its port's functional clock
pin after the tree is built and before its repair, and removes a leaf
buffer left without sinks. The
bench asserts the sequence at every macro on every run.

``rst_n`` in mid-run drops every enable at once, without the guard edges, as
in release 1.5. That is harmless only because the clear after the reset
rewrites all 1,024 words of every bank before a tile can start.

Partition floorplan
-------------------

The partition keeps release 1.4's height of 948.78 um, so that four
partitions still stack in release 1.4's top, and grows in width only. The
floorplan sizes the core from the netlist as before. First synthesis gives
239,861 um2 of cells, so

   (239,861 x 1.25 + 4 x 264,167) / 0.52 = (299,826 + 1,056,669) / 0.52
   = 2.609 mm2,

which over release 1.4's 249 rows (941.22 um) is a core 2,772.0 um wide
(5,775 sites). With the released margins the partition is

   2,781.6 x 948.78 um = 2,639,126 um2,

14.4 um wider than release 1.4's and 2.3% under the locked 2,700,000 um2, at
an aspect of 2.93. At this height the limit allows a die 2,845.76 um wide, a
core of 2,836.2 um, which at 52% holds 265,156 um2 of synthesized cells,
10.5% above first synthesis. The floorplan stage stops beyond it.

The SRAM block is release 1.4's: the 2 x 2 block with the pairs 20 um apart,
a channel of 139.86 um between the pin edges and 15.31 um to each core edge.
The controller sits where it sat in release 1.5, in a region in the middle
of the block, centred across the gap between the west and east pairs and
halfway up the channel. The test pins that it drives sit with each macro's
control and address pins, 310 to 375 um along its pin edge and about 320 to
385 um from the region on either side, and it reads the four banks'
read-data registers in front of their pins. The region is sized as in
release 1.5 (40% density, three times as wide as high), so its 45 registers
take about 129 x 43 um. That leaves 48 um between the region and each pin
edge, so the region lies in the 49.9 um strip between the spare stage's
read-data keep-outs of 45 um, where release 1.4's accumulators and spares
already sit. The control and address nets span about 770 um as in release
1.5, whose test pin classes kept about +6 ns at placement (R37), because
the macro's LEF puts those pins 311.7 to 373.8 um along its pin edge. The
32 ``A_BIST_DIN`` pins lie 11.5 to 674.0 um along it, so each of the two
write-data nets (even and odd bits) reaches 64 pins over about 1,370 x 140
um with about 250 fF of pin load (3.96 fF a pin). Each gets a buffer tree,
and its hold requirement of up to 0.98 ns at the slow corner adds delay
cells in front of it (DR-70). We count both trees with the hold cells in
the channel's load below. In the routed partition the two trees hold 24
and 25 buffers, inverters and delay cells (R47, read from R44's layout).

The channel is the partition's tightest spot. Release 1.4's channel load was
about 85,800 um2 of its 153,000 um2 of rows (56%). Most of the self-test's
5,600 um2 of cells, the region's unused rows, the hold cells on the test
nets and the two write-data trees bring it to an estimated 60 to 63%,
against the partition's global placement density of 0.60. The channel's
rows continue east and west of the block, where the accumulators' outer
cells can go. We judge the channel's congestion and the read-data
registers' distance to their pins at placement, before anything else.

The channel's load is its cells and the controller region's free rows over
its rows, between the four pin edges and across the SRAM block, and ``make
channel-1-6`` reads it from the placed partition. Above 0.60 at placement
the floorplan changes, because the height of 948.78 um must stay. Each SRAM
pair then moves one row (3.78 um) toward its core edge, to margins of 11.53
um, still inside release 1.4's 10 to 20 um (DR-42). The channel grows to
147.42 um and about 10,500 um2 of rows at the same core height, which
brings the estimate to about 58%. If that is not enough, the controller's
region leaves the channel for the block's east mouth, where the test
classes' margin of about 6 ns at placement (R37) takes the longer nets
(DR-65).

The layout did not need the remedy. The placed partition of R44 loads the
channel to 0.588 (87,152 um2 of cells and 2,445 um2 of the region's free
rows, over 152,491 um2 of rows). After the tree and hold repair the routed
channel holds 94,154 um2 of cells, 0.633 with the region's free rows, and
routes with no overflow, its tightest gcell at 78% (R44, R47).

The partition gains release 1.5's ports, under its ``in_*`` and ``out_*``
budgets:

.. list-table:: New ports of the partition
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Edge
     - Connected to
   * - ``in_mbist_start``
     - west
     - The top's distribution register of the band
   * - ``out_mbist_done``
     - east
     - The top's output stage
   * - ``out_mbist_fail[3:0]``
     - east
     - The top's output stage, one bit a bank

The west edge then holds 48 pins at 8.4 um (403 um) and the east edge 83 at
6.3 um (523 um), both centred on the 948.78 um edges. The done and fail
flags run about 1.4 mm from the channel's middle to the east edge, against
1.1 mm in release 1.5, where the output ports' class kept +2.77 ns at
placement (R37). The power grid keeps release 1.4's pitches.

Top floorplan
-------------

The top keeps release 1.4's die, 3,997.92 x 3,999.24 um, which its floorplan
sizes from the stack's height alone. Release 1.4's stack of 2,767.2 um
partitions fills the core between two columns of exactly 605.76 um (R32), so
a wider partition takes its growth from the columns, half from each:

   column = (3,978.72 - partition width) / 2.

.. list-table:: Columns beside the stack
   :header-rows: 1
   :widths: 52 24 24

   * - Top
     - Partition width (um)
     - Each column (um)
   * - Release 1.4
     - 2,767.20
     - 605.76
   * - Release 1.6 at first synthesis
     - 2,781.60
     - 598.56
   * - Release 1.6 at the locked width
     - 2,845.76
     - 566.48
   * - Release 1.5, in release 1.1's smaller die
     - 2,223.36
     - 560.16

Each column holds the four partitions' facing regions first, 120 um deep and
5 um off the stack: the distribution registers in the west (36 a band with
the start register) and the output registers in the east (about 74 a band
with the done and fail registers). At the locked width 441 um of each column
remain beside them, 6 um more than in release 1.5's top, which placed and
routed the same self-test logic (R38, R39). The regions keep their size at
any width. The top's own cells, about 89,800 um2 after routing (release
1.4's 85,730 um2 in R33, scaled by the synthesized area), fill about 2% of
the two columns at the locked width. By these figures the columns' regions
and the top's placement fit at any partition width up to the limit, and the
top's layout is the check (DR-62).

The released pin script places the south pins from the columns' middles and
the stack's west edge, which move with a wider stack. The floorplan
therefore gives every signal pin the layer, shape and place that it has in
release 1.4's routed top, as release 1.5 did with release 1.1's, and the
sign-off's frozen table holds the ports, pins, pin order and outline to that
top as make rebuilds it.

At release 1.4's top, global placement stopped at an overflow of 0.107
(target 0.100) with 83 cells over the partitions, 68 of them buffers of its
own timing repair on the Steiner points of nets that run past the stack
(``rst_n``, ``test_mode``, ``scan_en`` and the stream input's broadcast
nets), and legalization moved them up to 1,608 um (R33). Turning that
repair off only handed the same moves to placement repair. Placement repair
moved one buffer 2,062 um for a second cause: repair adds a buffer to the
group of the register whose net it splits, and the legalizer pulls it into
that register's facing region wherever repair put it.

Release 1.6's top must not leave cells over the stack, which is the four
partitions and the 30 um channels between them, where no rows are. Its
flow meets both causes and stops where either is left (DR-66):

- Global placement keeps its own timing repair, because without it the
  sequencer and the reset synchronizers are drawn over the stack between
  their loads in both columns (R46). Once it ends, every buffer of its own
  whose middle lies over the stack is taken out again, and placement repair
  buffers those nets from the columns. Any cell still over the stack then
  stops the stage.
- Before each legalization, placement repair takes every cell other than a
  register out of the facing groups, so the regions hold only the
  registers that the floorplan put there. After legalization, any cell
  that overlaps the stack stops the stage.

``make global-place-1-6-bad`` and ``make place-repair-1-6-bad`` show each
stop once. The largest legalization move of placement repair, against R33's
1,608 um of global placement legalized alone and 2,062 um of placement
repair, is 126.9 um in the top's layout (R47), a buffer that repair put at
the stack's west edge and the legalizer pushed past the facing region
there.

The top also takes release 1.5's region for the core reset synchronizer
and its test bypass mux (DR-67), which the top's first layout lacked (R45).
Their mux takes ``test_mode``, which the constraints hold in both modes, so
no timing repair buffers that net, and global placement chose their place
from the netlist. Release 1.4's top put them in the east column, and the
mux's ``test_mode`` net crossed a channel at 2.293 ns (R33). Release 1.5's
top moved them there too when its netlist changed, and its held-port stage
stopped at 5.349 ns (R39). The region lies in the west column beside the
facing regions at the stack's middle height, so every ``test_mode`` load
stays in the west column and the timed reset crosses to the east. In the
routed top the synchronizer and its mux sit at x = 462 to 478 um and y =
1,998 to 2,002 um, and the worst slew is 0.949 ns on the ``test_mode``
tree and 0.362 ns on the synchronized reset's tree at the slow corner
(R47). The held ``test_mode`` tree and the ECO stage are release 1.4's.

Scan chains and spares
----------------------

The chains keep release 1.4's ports and clocks, with lengths from the flop
counts of first synthesis:

.. list-table:: Chain lengths of release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Partition
     - 2,374
     - 8
     - 296 or 297
   * - Top, ``clk``
     - 711
     - 3
     - 237
   * - Top, ``clk_ring``
     - 136
     - 1
     - 136

Every chain is far under the limit of 600. The controller's 45 flops and the
partition's start register are the partition's 46 new flops, and the top's
34 are release 1.5's (start, done and fail registers, the register file's
self-test state and the flight counter). Both levels carry release 1.4's
spare groups with its stage and keep-outs: 15 groups in the partition (about
4,000 um2, 0.15 points of utilization) and 10 in the top, off the chains.

The released spare stage moves a group only when the median point of its
slice lies in a read-data keep-out, so a group that starts just outside one
can still reach into it. In the partition's first layout a tie cell of the
overlap unit's fourth group ended 1 um inside the north-west macro's
keep-out, and the stage stopped (R44). The partition's spare stage
therefore also moves a group whose extent reaches into a keep-out, past the
keep-out's edge away from the SRAM, before it legalizes.

Size at first synthesis
-----------------------

First synthesis of release 1.6 (``make synth-1-6``) against release 1.4's:

.. list-table:: Synthesized cells of release 1.6 and release 1.4
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Cells, 1.6
     - Area, 1.6 (um2)
     - Cells, 1.4
     - Area, 1.4 (um2)
   * - Partition
     - 14,877
     - 239,861
     - 14,494
     - 234,260
   * - Top, own cells
     - 1,656
     - 49,186
     - 1,559
     - 46,967

The partition grows by 5,601 um2 (2.4%), a little more than the 4,962 um2
that the controller added to release 1.0's partition in release 1.5 (R37),
with one address bit more. The top grows by 2,219 um2 (4.7%), about what
release 1.5 added to release 1.1's top (2,384 um2, R38). Release 1.4's
routed partition has 18,203 cells (R31), so release 1.6's should have about
18,700 with the hold cells, against the ceiling of 36,000. Release 1.4's
routed top has 4,031 cells (R33) and release 1.5's 3,983 (R42). Scaled by
the synthesized cells (1,656 against 1,559), release 1.6's top comes to
about 4,300, an estimate, against the ceiling of 20,000 (DR-71). The routed
levels have 18,335 cells in the partition (R44) and 4,140 in the top
(R47).

Synthesis puts the top's worst path in the west pins' class,
``s_axis_tuser`` to the sequencer's sweep address, at +0.19 ns, against
+1.12 ns in release 1.4 and +1.22 ns in release 1.5. We judge that class at
placement first, with the partition's SRAM read and the test paths, to
release 1.4's bar (DR-44): every class within 5% of the period (-0.43 ns or
better) before routing, and the SRAM read at +0.1 ns or more after the tree.

Power of a run
--------------

During a run each macro takes one access a cycle, a read or a write, and the
datapath is idle. We estimate the power from release 1.5's measured run, at
the typical corner:

.. list-table:: Power of a run, typical corner (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Share, one partition
     - Release 1.5, measured
     - Release 1.6, estimated
   * - SRAM macros
     - 7.69
     - 12.2
   * - Sequential, clock network and combinational
     - 12.25
     - 12.4
   * - Partition
     - 19.95
     - 24.6
   * - Both levels
     - 83.70
     - 103

Release 1.5's figures come from an activity in which two runs fill 86% of
the time ("Drizzle stacker integration, release 1.5", section Power), so we
take its macros' 7.69 mW as 7.69 / 0.86 = 8.9 mW a partition during a run.
The kit's typical Liberty gives the 1024 x 32 58.9 pJ a write and 48.3 pJ a
read, 1.37 times the 512 x 32's 42.3 and 36.0 pJ, which gives 12.2 mW. The
logic scales with the partition's flops (1% more). The top's own 3.90 mW
grows with release 1.4's larger die by the share that the top's own power
grew on the workload (5.3 mW in release 1.4 against 4.4 mW in release 1.5),
to about 4.7 mW. A run thus draws about 103 mW, about half of release 1.4's
195.5 mW on its workload. Summing the typical access energies alone, as
release 1.5's plan did, gives 6.2 mW a macro, but the same sum gave 18 mW
for release 1.5's four macros where the measurement shows about 9 mW, so we
scale from the measurement.

The IR drop of a run does not follow its power. Release 1.5's run drew 57%
of the workload's power, and its partition dropped 0.040% against 0.031% on
the workload while its top dropped 0.139% against 0.177% (R42, and
"Drizzle stacker integration, release 1.5", section Power). We therefore
scale release 1.4's drops (0.032% in the partition and 0.181% in the top,
R34) by release 1.5's measured ratios of run to workload, 1.29 in the
partition and 0.79 in the top, which gives about 0.041% and 0.14%, far
inside 1.5% a level (DR-69). All of these are estimates. The sign-off's
power and IR checks measure both levels on an activity that holds one run
alone.

Fault claims
------------

Release 1.6 claims release 1.5's faults on 1,024 words, and one more. The
address-decoder and coupling kinds are also planted on pairs that differ in
address bit 9 alone (words n and n + 512), which a controller with a 9-bit
address would alias. The sign-off bench's coupling fault keeps the rule of
DR-46 across bit 9: <up;1> from aggressor 612 to victim 100 on the same bit
of both (bit 5), an even distance of 512, so both words hold equal values in
both backgrounds and only the descending elements catch it.

The new kind (``checker_odd``) is caught only by the address-phased
checkerboard. Bit b of an even word W, with b odd, reads inverted while it
holds 0 and bit b of words W - 1 and W + 1 both hold 1. Take W = 100 and b =
1. In the checkerboard's first phase the even words hold 0x55555555 and the
odd words 0xAAAAAAAA, so bit 1 is 0 in word 100 and 1 in words 99 and 101.
The closing r0 element reads word 100 after every word is back in that
phase, and bit 1 reads 1. The r0 reads of the read-write elements do not see
it, because one neighbour has already been rewritten by then. The solid
background never meets the condition, because the three words hold equal
values. Neither does a checkerboard whose odd bits keep one phase at every
address, which is what release 1.5's surviving mutant 9 does: word 100 then
holds 0xFFFFFFFF against 0xAAAAAAAA in its neighbours, and bit 1 is 1 in all
three. The fault must therefore sit on an odd bit (DR-60). The own fault
runs plant it in each of the 16 banks, and the mutant runners of releases
1.5 and 1.6 run it against that mutant.

The rule that ``test_mode`` holds every macro on its functional pins in scan
shift and capture is now run, not argued. In the mutant runner's own bench
an RTL run raises ``test_mode`` in mid-run with the enable register at 1,
and every macro's ``A_BIST_EN`` and ``B_BIST_EN`` must read low while it is
high. Only an RTL run can carry an RTL mutant, since the RTL has no scan
chains and a scan-inserted netlist is made from the unchanged RTL (DR-61).

The rest of the verification is release 1.5's on 1,024 words: each claimed
fault in each of the 16 banks at RTL and a set on the routed netlists, the
mode changes with a start on every edge of the 19-cycle flight and during
the 1,024-cycle clears, the pin rules as assertions in the 1024 x 32 model,
the two sign-off faults (a compare that never fails, and descending elements
that run ascending) and mutants of the controller and the changed units.

Planned and measured figures
============================

Every size, cell count, flop count, area and margin on this page is a
planned estimate, derived from the requirements' estimates and the kits'
abstracts and Liberty models, except the counts of sections Size and Scan,
which are those of the released layouts (runs R14 and R16). The measured
figures of each run are in the run records (``runs/``), and the README
tables them against the targets. The layout differs from the plan where the
netlist did: the partition's cells take less area than planned (296,382 um2
in run R14 against about 390,000), so its core came out about 2,200 x 782
um, an aspect of about 2.8:1, at 52% utilization.

RTL freeze
==========

The RTL is frozen at commit 08f5fad, after the first whole pass of both
levels through layout. The last changes before the freeze were a register on
the partition's overflow output and the choice of F. After the freeze an
RTL change needs a reason from a sign-off report, a review or a failing
test, and is recorded with it.

