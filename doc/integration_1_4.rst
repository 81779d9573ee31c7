========================================
Drizzle stacker integration, release 1.4
========================================

Release 1.4 is the 64-row derivative of release 1.3. It stacks into a
64 x 64 output tile, for a camera whose software cuts its frames into
square 32 x 32 patches, and each bank is one 1024 x 32 SRAM in place of a
512 x 32. The architecture, the 115 MHz clock, release 1.1's constraints
and both latencies (11 and 9 cycles) are kept. The derivative is laid out
as a pair of levels of its own, ``drz_band_t64`` under ``drz_top_t64``,
beside releases 1.0 to 1.3, which are built as before. The modules and
views keep the names ``drz_band`` and ``drz_top``. Everything that these
notes do not mention is as "Drizzle stacker integration" describes it for
release 1.1, and what is seen at the ports and registers is specified in
"Drizzle stacker ports", section Releases.

Function
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.4
     - Releases 1.1 to 1.3
   * - Output tile
     - 64 x 64 cells
     - 64 x 32 cells
   * - Drain of a tile
     - 1,024 beats, k = {j[4:0], i[4:0]}
     - 512 beats, k = {j[3:0], i[4:0]}
   * - ``s_axis_tready`` low during a drain or the clear of an aborted
       tile
     - 1,024 cycles
     - 512 cycles
   * - ``s_axis_tready`` low after ``rst_n`` rises
     - 1,024 to 1,042 cycles
     - 512 to 530 cycles
   * - Tile period, 16 frames
     - 19,632 cycles (34 x 34)
     - 10,416 cycles (34 x 18)
   * - ID (0) after reset
     - 0x445A0104
     - 0x445A0001 to 0x445A0003
   * - FRAME_SIZE (2) after reset
     - 0x00002222 (34 x 34)
     - 0x00001222 (34 x 18)

Output beat k holds the quad of cells (2i+q, 2j+p) for k = {j[4:0],
i[4:0]} in the same bit positions as before, so a drain is the released
one followed by 512 more beats for rows 32 to 63. The ID splits the old
release field: bits 31:16 hold the block identifier 0x445A, bits 15:8 the
tile variant (0 for 64 x 32, 1 for 64 x 64) and bits 7:0 the release.
Software that compares bits 15:0 with a release number reads 260 here, so
it must read the tile variant and the release apart. Every earlier ID has 0
in bits 15:8. With FRAME_SIZE written to 34 x 18, beats 0 to 511 of every
tile are specified to equal release 1.3's.

Hand-off
========

``make handoff-1-4`` collects the views in ``build/handoff_1_4``, made and
checked as release 1.0's are, from ``build/drz_band_t64`` and
``build/drz_top_t64``. The folder holds the 26 files of release 1.0's
hand-off, the chain order of both levels and these notes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.1
   * - ``drz_top.gds``, ``drz_band.gds``, ``drz_top.v``, ``drz_band.v``,
       ``drz_top_pg.v``, ``drz_band_pg.v``, ``*.spef``
     - New layouts of new netlists, both levels with release 1.3's spare
       groups
   * - ``drz_top.lef``
     - A larger outline with the same signal pins on the same edges in the
       same order, and more supply pins (see Outline and pins)
   * - ``drz_band.lef``
     - A new outline, and one more west pin, ``in_drain_address[9]``
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - New models (see Timing models). The partition's have two more arcs
       at each corner, the setup and hold of ``in_drain_address[9]``.
   * - ``drz_top_{func,shift}.sdc``, ``drz_band_{func,shift}.sdc``
     - Release 1.1's constraints at 115 MHz, resolved on the new layouts
   * - ``drz_band_chains.txt``, ``drz_top_chains.txt``
     - The flops of every scan chain in shift order (see Scan)
   * - ``port_table.rst``, ``integration.rst``
     - Unchanged
   * - ``integration_1_4.rst``
     - These notes

Outline and pins
================

The die is 3,997.92 x 3,999.24 um (15.99 mm2) against 3,362.88 x
3,364.2 um, and the partition 2,767.2 x 948.78 um (2.63 mm2) against
2,208 x 790.02 um. The four partitions are stacked north to south as
before, with their west edges at x = 615.36 um, their south edges at
y = 2,993.76, 2,014.98, 1,036.2 and 57.42 um, and 30 um channels. The
columns beside the stack are 605.76 um wide inside the core.

The top's 437 signal pins keep release 1.1's edges and order at the larger
outline, so the chip's bus routing carries over with longer runs along each
edge. ``make handoff-1-4-compare`` holds each pin of the final DEF to its
edge and to its place along that edge against release 1.1's routed top as
make rebuilds it (``build/eco/layout/final.def``). It does not compare
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Release 1.1
     - Release 1.4
     - Order
   * - West
     - 68
     - 68
     - The same
   * - North
     - 18
     - 18
     - The same
   * - East
     - 273
     - 273
     - The same
   * - South
     - 78
     - 78
     - The same

The same comparison fails, as it must, on a copy of the derivative's top
with ``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` exchanged and on a copy
with ``ring_in_valid`` moved to the east edge (``make
handoff-1-4-compare-bad``).

The partition's ports are release 1.3's except for the drain address, which
widens with the bank address. The new bit is a Metal3 pin on the west edge
at y = 407.4 um, so the partition has 47 west pins and 78 east pins.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Port
     - Edge
     - Release 1.4
     - Releases 1.0 to 1.3
     - Driven by
   * - ``in_drain_address``
     - West
     - [9:0]
     - [8:0]
     - The top's distribution register of the band

The top joins all of them inside, so the change is seen only by a chip that
takes the partition's views on their own.

Macros
======

Each partition holds four ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (685.49 x
385.37 um), one for each bank, in release 1.0's 2 x 2 block with a 140 um
channel between the pin edges. Both ports run on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Origin in the partition (um)
     - Orientation
   * - ``g_bank[0].u_bank_acc.u_sram.u_macro``
     - 688.32, 544.32
     - R0
   * - ``g_bank[1].u_bank_acc.u_sram.u_macro``
     - 1,393.92, 544.32
     - R0
   * - ``g_bank[2].u_bank_acc.u_sram.u_macro``
     - 688.32, 19.09
     - MX
   * - ``g_bank[3].u_bank_acc.u_sram.u_macro``
     - 1,393.92, 19.09
     - MX

The top holds no macro but the partitions, so the block holds 16 of the
1024 x 32 SRAMs. Their layouts are merged into ``drz_band.gds`` and
``drz_top.gds`` from the kit's GDS.

Power hookup
============

The supply is built as in release 1.0: horizontal TopMetal2 straps at the
top, 10 um wide on a 20 um pitch, from the west to the east die edge, and
the partition's vertical TopMetal1 straps below them. The taller die has 97
straps against 81, and ``drz_top.lef`` has 96 strap ends for ``VDD`` and 98
for ``VSS``, each 2 x 10 um at the west or east edge. The chip grid must
join each strap at both ends, as for release 1.0. Our TopMetal2 check of
the merged top (``make check-tm2-1-4``) finds the 97 lines 10 um apart, with
no pair closer than the kit's 5 um over 50 um.

The power below is that of the derivative's sustained workload (three
tiles of 16 frames of 34 x 34) at the typical corner, from the whole
sign-off of both levels (R34), beside release 1.1's on its own workload
(R14 and R20). Each partition is counted four times. The figures are
estimates, taken at one corner on activity from a run without cell delays
(``make power-1-4`` tables them).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Share
     - Release 1.1, partition
     - Release 1.1, in all
     - Release 1.4, partition
     - Release 1.4, in all
   * - SRAM macros
     - 19.02 mW
     - 76.09 mW
     - 30.49 mW
     - 121.96 mW
   * - Sequential
     - 9.20 mW
     - 39.10 mW
     - 9.66 mW
     - 41.10 mW
   * - Clock network
     - 3.16 mW
     - 14.34 mW
     - 3.75 mW
     - 17.55 mW
   * - Combinational
     - 3.17 mW
     - 12.84 mW
     - 3.65 mW
     - 14.88 mW
   * - Total
     - 34.55 mW
     - 142.37 mW
     - 47.55 mW
     - 195.49 mW

At the same clock the block draws 37% more than release 1.1, and nearly all
of the increase is in the SRAMs, whose share rises from 53% to 62%. The
chip's supply should be sized for about 195 mW at typical. The static drop
is 0.032% in the partition and 0.181% in the top, on the worst rail of
each, and every grid segment of both levels carries less than the kit's DC
limit (``make check-em-band-1-4 check-em-top-1-4``). The two levels'
drops add up to 0.213% on ``VSS`` against 3% (``make check-ir-sum-1-4``,
R35).

Scan
====

The chains keep release 1.1's pins and clocks: chain c of band b on
``scan_in[8b+c]`` and ``scan_out[8b+c]``, the top's three ``clk`` chains on
bits 34:32 and its ``clk_ring`` chain on bit 35. Both levels were stitched
anew, so every chain holds other flops than before.

.. list-table::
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
     - 225, 226 and 226
   * - Top, ``clk_ring``
     - 136
     - 1
     - 136

The longest chain has 291 flops, so a load takes 291 shift cycles, 11.64 us
at 25 MHz. Shift is run as for release 1.0. The spare flops (30 in each
partition and 20 at the top) are scan flops with their scan enable and
scan input tied low, outside the chains.

``drz_band_chains.txt`` and ``drz_top_chains.txt`` list every chain from
its ``scan_in`` port to its ``scan_out`` port with its flops in shift order,
as traced through the final DEF of each level. A flop is marked where an
odd number of inverters lies before its scan input, which no chain of
release 1.4 has. Each of the top's chains 0 to 31 runs straight into one
partition's chain of the same pin, so the chip's description of a full
chain is the top's entry followed by the partition's.

The test patterns of release 1.4 must be generated from its own netlists
(``drz_top.v`` and ``drz_band.v``) and chain order. No pattern of an earlier
release applies, because the chains, the flops on them and the logic
between them have changed.

Timing models
=============

The models carry release 1.1's arcs, 877 at the top and 249 at the
partition, where the two of ``in_drain_address[9]`` are new.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``minimum_period`` of ``clk``
     - Slow
     - Typical
     - Fast
   * - ``drz_band``, release 1.4
     - 8.340 ns
     - 5.234 ns
     - 3.461 ns
   * - ``drz_band``, release 1.1
     - 7.663 ns
     - 4.875 ns
     - 3.252 ns
   * - ``drz_top``, release 1.4
     - 5.198 ns
     - 3.368 ns
     - 2.343 ns
   * - ``drz_top``, release 1.1
     - 5.304 ns
     - 3.381 ns
     - 2.364 ns

The partition's period grows by 0.68 ns at the slow corner, which is the
1024 x 32's slower read into the read-data registers, and it stays 0.355 ns
inside the 8.695 ns clock. The top's is 0.11 ns shorter than release
1.1's and stays 3.5 ns inside it. A chip built around an earlier release
must be timed again with these models.

The top timed in func from ``build/handoff_1_4`` alone, with the
partition's models (``make handoff-1-4-sta``), gives these worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner, check
     - Slack
     - Endpoint
   * - Slow, setup
     - +1.531 ns
     - ``u_sequencer.row_remaining[4]``
   * - Slow, hold
     - +0.350 ns
     - ``u_stream_in.input_data[37]``
   * - Fast, setup
     - +3.497 ns
     - ``u_sequencer.row_remaining[4]``
   * - Fast, hold
     - +0.091 ns
     - ``u_stream_in.input_data[37]``

The same target holds them to the top's sign-off (R34) within 2% of the
period, 0.174 ns. The largest difference is at slow setup, 0.061 ns below
the sign-off's +1.592 ns.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Check
     - Target
     - Result
   * - Routed partition equal to the derivative's RTL, ``test_mode`` 0
       and 1
     - ``make eq-1-4-band``
     - Equivalent, registers paired
   * - Routed top equal to the derivative's RTL, ``test_mode`` 0 and 1
     - ``make eq-1-4-top``
     - Equivalent
   * - Both netlists with bank address bits 9 and 8 exchanged
     - ``make eq-1-4-bad``
     - Not equivalent, as it must
   * - Latency at the SRAM pins of band 0
     - ``make check-latency-1-4``
     - 11 and 9 cycles
   * - Four-state reset
     - ``make check-xcheck-1-4``
     - No unknown output, 1,024 beats
   * - Scan shift through every chain
     - ``make check-scan-band-1-4 check-scan-top-1-4``
     - 8 and 36 chains pass
   * - Floorplan and scan targets
     - ``make band-1-4-check top-1-4-check``
     - All pass
   * - TopMetal2 spacing
     - ``make check-tm2-1-4``
     - No violation
   * - Pins against release 1.1's by edge and order
     - ``make handoff-1-4-compare``
     - The same
   * - Flat timing across the hierarchy, func and shift, slow and fast
     - ``make check-flat-1-4``
     - Setup +0.354 ns, hold +0.061 ns
   * - Skew at port registers across the hierarchy
     - ``make check-port-skew-1-4``
     - 0.248 ns at most, bound 0.5 ns
   * - Grid current density, both levels
     - ``make check-em-band-1-4 check-em-top-1-4``
     - No segment over its limit
   * - Both levels' static drop added
     - ``make check-ir-sum-1-4``
     - 0.213% on ``VSS``, limit 3%

The latency and reset checks are seen to fail on the derivative's RTL with
the released 512 x 32 bank settings (``make check-latency-1-4-bad
check-xcheck-1-4-bad``).

Both levels passed their whole sign-off with every goal met (R34), and
then ``signoff run --release`` from a clean checkout of commit 787d4c9
with the same figures and nothing pending (R35), so release 1.4 is
released. Every check in the table above passed in that run or, for the
summed drop, after a fix of the check's own rounding at 6cc031b in the
same clone. What "Drizzle stacker integration" leaves to the chip holds
for release 1.4 too.
