========================================
Drizzle stacker integration, release 1.5
========================================

Release 1.5 is release 1.3's function at 115 MHz with a memory self-test of
the 16 bank SRAMs, and a drop-in for release 1.1's top. Each partition holds
a controller that writes and reads its four banks through the macros' own
test ports, started and read over the register ring. With no self-test
started, every port and every cycle is release 1.3's, ID reads 0x445A0005,
and registers 8 and 9 are new. The release is laid out as a pair of levels
of its own, ``drz_band_1_5`` under ``drz_top_1_5``, beside releases 1.0 to
1.4, and the modules and views keep the names ``drz_band`` and ``drz_top``.
What these notes do not mention is as "Drizzle stacker integration"
describes it for release 1.1. The registers, the order of competing events
and the run itself are specified in "Drizzle stacker ports", section Memory
self-test.

The drop-in
===========

The top keeps release 1.1's outline (3,362.88 x 3,364.2 um), its ports and
every pin's layer, shape and place, so the chip changes nothing but the
block. The chip's floorplan, power straps and bus routing stay as they are,
and only the views below are replaced.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.1
   * - ``drz_top.lef``
     - The same outline and the same pins, by shape, direction and use.
       Antenna figures differ at 44 pins.
   * - ``drz_top.gds``, ``drz_band.gds``, ``drz_top.v``, ``drz_band.v``,
       ``drz_top_pg.v``, ``drz_band_pg.v``, ``*.spef``
     - New layouts of new netlists, both levels with release 1.3's spare
       groups
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - New models. A chip built around an earlier release must be timed
       again with them.
   * - ``drz_top_{func,shift}.sdc``, ``drz_band_{func,shift}.sdc``
     - Release 1.1's constraints at 115 MHz, resolved on the new layouts
   * - ``drz_band.lef``
     - A new outline and six new pins (see Partition ports)
   * - ``drz_band_chains.txt``, ``drz_top_chains.txt``
     - The flops of every scan chain in shift order (see Scan)
   * - ``integration_1_5.rst``
     - These notes, beside ``port_table.rst`` and ``integration.rst``

``make handoff-1-5`` collects these files in ``build/handoff_1_5``.
``make handoff-1-5-compare`` holds the top's abstract to release 1.1's, by
outline and pin shapes, and every signal pin of the final DEF to its edge
and its place along that edge, against release 1.1's routed top as make
rebuilds it. The sign-off's frozen table holds the top to the same DEF by
ports, pins, pin order and outline.

Partition ports
===============

The partition is 2,222.4 x 790.02 um against release 1.3's 2,208 x
790.02 um, so the stack keeps its height, and the controller sits between
the four macros' pin edges. It has three new ports, six pins, all on
Metal3 at the partition's edges as the released ports are.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 20 38

   * - Port
     - Edge
     - Width
     - Pin centre y (um)
     - Meaning
   * - ``in_mbist_start``
     - West
     - 1
     - 344.82
     - One-cycle pulse from the top that begins a run
   * - ``out_mbist_done``
     - East
     - 1
     - 603.12
     - High from the end of the partition's run until the next start or
       reset
   * - ``out_mbist_fail``
     - East
     - [3:0]
     - 609.42 to 628.32, 6.3 apart
     - Sticky fail of bank k on bit k, cleared by a start and by reset

The top joins them inside, so only a chip that takes the partition's views
on their own sees them. Every other port is release 1.3's.

Self-test from the test program
===============================

A run tests every word of every bank with March C- on a solid and a
checkerboard background, and leaves the banks cleared. The test program
runs it over the ring with the packets below, each seven bytes sent to node
0x3A with at least 16 ``clk_ring`` cycles from one packet's byte 0 to the
next. Data bytes go least significant first, and an access counts only when
bit 0 of its reply's byte 6 is set.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Step
     - Access
     - Packet, bytes 0 to 6
   * - 1
     - Write 0 to CONTROL (1), to stop taking tiles
     - 3A 81 00 00 00 00 00
   * - 2
     - Read STATUS (4) until bit 8, a tile in progress, is 0. The bit is
       bit 0 of reply byte 3.
     - 3A 04 00 00 00 00 00
   * - 3
     - Write 1 to MBIST_STATUS[3] (9), to clear an old refusal
     - 3A 89 08 00 00 00 00
   * - 4
     - Write 1 to MBIST_CONTROL (8), the start
     - 3A 88 01 00 00 00 00
   * - 5
     - Read MBIST_STATUS (9) once. Busy (bit 0 of reply byte 2) means that
       the start was taken. Bit 3 with busy clear means that it was
       refused, and the program goes back to step 1.
     - 3A 09 00 00 00 00 00
   * - 6
     - Read MBIST_STATUS until done (bit 1 of reply byte 2) is set
     - 3A 09 00 00 00 00 00
   * - 7
     - Write 1 to CONTROL, to take tiles again
     - 3A 81 01 00 00 00 00

A run takes 10,760 ``clk`` cycles from the edge on which it begins to the
edge on which done rises, 93.6 us at 115 MHz, failing or not. It begins
once the block is idle, at most a drain or a clear sweep (about 530 cycles)
after step 4, so a first poll about 100 us after step 4 finds done. The
ring takes an access every 16 ``clk_ring`` cycles, 0.64 us at 25 MHz.

When done is read, fail (bit 2) is set if any bank failed, and the map in
bits 19:4 names each failing bank: bit 4 + 4b + k is bank k of band b, the
macro ``u_band<b>.g_bank[k].u_bank_acc.u_sram.u_macro``. So reply byte 2
holds band 0 in bits 7:4, byte 3 bands 1 and 2, and byte 4 band 3 in bits
3:0. For example, a reply with data bytes 06 02 00 00 (MBIST_STATUS
0x00000206) is done and fail with map bit 9 set, that is bank 1 of band 1.
A good part reads 02 00 00 00.

Power
=====

The figures below are estimates at the typical corner alone, on activity
from runs without cell delays, with each partition counted four times at
its own run's power (``make power-1-5``, on the R39 layouts). On the
sustained workload, with no self-test started, the block draws 145.6 mW
against release 1.1's 142.4 mW, 2.3% more, nearly all of it in flops and
clock, where the controllers and release 1.3's spare groups add cells.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Share
     - Workload, partition
     - Workload, in all
     - Self-test, partition
     - Self-test, in all
   * - SRAM macros
     - 19.02 mW
     - 76.09 mW
     - 7.69 mW
     - 30.76 mW
   * - Sequential
     - 9.60 mW
     - 40.97 mW
     - 7.82 mW
     - 33.47 mW
   * - Clock network
     - 3.42 mW
     - 15.41 mW
     - 3.37 mW
     - 15.19 mW
   * - Combinational
     - 3.25 mW
     - 13.16 mW
     - 1.06 mW
     - 4.29 mW
   * - Total
     - 35.30 mW
     - 145.62 mW
     - 19.95 mW
     - 83.70 mW

The self-test columns come from a bench run with two fault-free runs after
power-up and one tile after them, in which the runs fill 86% of the 216.5 us.
A run draws far less than stacking, because each macro takes one access a
cycle on one port while the datapath is idle, so the supply sized for the
workload covers it. On that activity the static drop is 0.040% in the
partition and 0.139% in the top on ``VSS``, 0.179% added against 3%, and
no grid segment of either level is over the kit's DC current limit.

Scan
====

Both levels were stitched anew, with the controllers' 43 flops a partition
on the partition's chains, so every chain holds other flops than before.
The chains keep release 1.1's pins and clocks: chain c of band b on
``scan_in[8b+c]`` and ``scan_out[8b+c]``, the top's three ``clk`` chains on
bits 34:32 and its ``clk_ring`` chain on bit 35.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Flops
     - Chains
     - Flops a chain
   * - Partition
     - 2,351
     - 8
     - 293 and 7 of 294
   * - Top, ``clk``
     - 705
     - 3
     - 235
   * - Top, ``clk_ring``
     - 136
     - 1
     - 136

The longest chain has 294 flops, so a load takes 294 shift cycles, 11.76 us
at 25 MHz. With ``test_mode`` high the controller's test enables are held
low after their registers, so in shift and capture every macro stays on
its functional pins as in release 1.3. Scan tests the controller's logic,
and the self-test tests the arrays and the macros' test ports.

The test patterns of release 1.5 must be generated from its own netlists
(``drz_top.v`` and ``drz_band.v``) and the chain order in
``drz_band_chains.txt`` and ``drz_top_chains.txt``, with ``test_mode`` high
throughout. No pattern of an earlier release applies, because the chains,
the flops on them and the logic between them have changed.
