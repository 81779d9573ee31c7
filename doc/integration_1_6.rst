========================================
Drizzle stacker integration, release 1.6
========================================

Release 1.6 is release 1.4's 64-row derivative with release 1.5's memory
self-test over its 16 bank SRAMs of 1,024 words, and a drop-in for release
1.4's top. Each partition holds a controller that writes and reads its four
banks through the macros' own test ports, started and read over the
register ring. With no self-test started, every port and every cycle is
release 1.4's, ID reads 0x445A0106, and registers 8 and 9 are release
1.5's. The release is laid out as a pair of levels of its own,
``drz_band_t64_1_6`` under ``drz_top_t64_1_6``, and the modules and views
keep the names ``drz_band`` and ``drz_top``. What these notes do not
mention is as "Drizzle stacker integration, release 1.4" describes it, and
the registers, the order of competing events and the run itself are
specified in "Drizzle stacker ports", section Memory self-test.

The drop-in
===========

The top keeps release 1.4's outline (3,997.92 x 3,999.24 um), its ports and
every pin's layer, shape and place, so the chip that takes release 1.4
changes nothing but the block. Its floorplan, power straps and bus routing
stay as they are, and only the views below are replaced.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.4
   * - ``drz_top.lef``
     - The same outline and the same pins, by shape, direction and use
   * - ``drz_top.gds``, ``drz_band.gds``, ``drz_top.v``, ``drz_band.v``,
       ``drz_top_pg.v``, ``drz_band_pg.v``, ``*.spef``
     - New layouts of new netlists, both levels with release 1.4's spare
       groups
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - New models. A chip built around release 1.4 must be timed again
       with them.
   * - ``drz_top_{func,shift}.sdc``, ``drz_band_{func,shift}.sdc``
     - Release 1.1's constraints at 115 MHz, resolved on the new layouts
   * - ``drz_band.lef``
     - A wider outline and six new pins (see Partition ports)
   * - ``drz_band_chains.txt``, ``drz_top_chains.txt``
     - The flops of every scan chain in shift order (see Scan)
   * - ``integration_1_6.rst``, ``integration_1_4.rst``
     - These notes and release 1.4's, beside ``port_table.rst`` and
       ``integration.rst``

``make handoff-1-6`` collects these files in ``build/handoff_1_6``.
``make handoff-1-6-compare`` holds the top's abstract to release 1.4's, by
outline and pin shapes, and every signal pin of the final DEF to its edge
and its place along that edge, against release 1.4's routed top as make
rebuilds it (``build/drz_top_t64``). The sign-off's frozen table holds the
top to the same DEF by ports, pins, pin order and outline.

On the layouts of R44 and R47 the comparison finds the same outline and
the same 439 pins (631 shapes) with the same direction, use and shapes, and
the 437 signal pins on the same edges in the same order (68 west, 18 north,
273 east and 78 south). Antenna figures differ at 97 pins. The comparison
fails, as it must, on copies of the top's abstract with one pin moved by
0.42 um and with the outline 2 um wider, and on a copy of its DEF with
``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` exchanged (``make
handoff-1-6-compare-bad``).

Partition ports
===============

The partition is 2,781.6 x 948.78 um against release 1.4's 2,767.2 x
948.78 um. It keeps the height, so four partitions still stack in release
1.4's top, and each column beside the stack is 7.2 um narrower. The
controller sits in the channel between the four macros' pin edges. It has
three new ports, six pins, all on Metal3 at the partition's edges as the
released ports are.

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
     - 428.4
     - One-cycle pulse from the top that begins a run
   * - ``out_mbist_done``
     - East
     - 1
     - 682.5
     - High from the end of the partition's run until the next start or
       reset
   * - ``out_mbist_fail``
     - East
     - [3:0]
     - 688.8 to 707.7, 6.3 apart
     - Sticky fail of bank k on bit k, cleared by a start and by reset

The top joins them inside, so only a chip that takes the partition's views
on their own sees them. Every other port is release 1.4's.

Self-test from the test program
===============================

A run tests every word of every bank with March C- on a solid and an
address-phased checkerboard background, and leaves the banks cleared. The
test program runs it over the ring with the packets below, each seven bytes
sent to node 0x3A with at least 16 ``clk_ring`` cycles from one packet's
byte 0 to the next. Data bytes go least significant first, and an access
counts only when bit 0 of its reply's byte 6 is set.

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

A run takes 21,512 ``clk`` cycles from the edge on which it begins to the
edge on which done rises, 187.0 us at 115 MHz, failing or not. That is
release 1.5's run over twice the words: two backgrounds of 10,240 cycles,
the 1,024-cycle clear that closes it and eight edges around them. An RTL
run of the bench with a probe on the start and done registers counts
exactly 21,512 edges (``make power-1-6-mbist``, which takes its power
window from it). The sign-off bench measures the run at the ports and
prints it as ``FIGURE mbist_cycles``: 21,514 in the whole sign-off of
both levels (R48), two edges over the count inside the design, as release
1.5's bench read two edges over its plan.

The run begins once the block is idle, at most a drain or a clear sweep and
the drain's flight of 19 cycles after step 4. A start taken on the edge
after the tile's last pixel beat waits 1,043 cycles, so done comes 22,555
cycles (196.1 us) after it, and a first poll about 200 us after step 4
finds done. The ring takes an access every 16 ``clk_ring`` cycles, 0.64 us
at 25 MHz.

The fail map
============

When done is read, fail (bit 2) is set if any bank failed, and the map in
bits 19:4 names each failing bank: bit 4 + 4b + k is bank k of band b, the
macro ``u_band<b>.g_bank[k].u_bank_acc.u_sram.u_macro``. So reply byte 2
holds band 0 in bits 7:4, byte 3 bands 1 and 2, and byte 4 band 3 in bits
3:0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Reply data bytes 2 to 5
     - MBIST_STATUS
     - Meaning
   * - 02 00 00 00
     - 0x00000002
     - Done, no bank failed. A good part reads this.
   * - 06 02 00 00
     - 0x00000206
     - Done and fail, map bit 9: bank 1 of band 1
   * - 01 00 00 00
     - 0x00000001
     - Busy, the run has not ended
   * - 08 00 00 00
     - 0x00000008
     - Start refused, nothing else changed

The map names banks, not words, because each controller keeps one sticky
fail bit a bank and no address. A failing bank must be taken as failed as a
whole.

Power
=====

The figures below are estimates at the typical corner alone, on activity
from runs without cell delays, with each partition counted four times at
its own run's power (``make power-1-6``, on the layouts of R44 and R47).
Release 1.4's figures come from runs of the same target on release 1.4's
routed levels. On the sustained workload, with no self-test started, the
block draws 195.2 mW against release 1.4's 195.5 mW. The macros draw the
same. Sequential power rises by 1.3 mW with the 46 flops that each
partition gains and the top's 34, and the new clock trees draw 1.9 mW less
than release 1.4's. The supply sized for release 1.4 therefore serves
release 1.6 as it is.

.. list-table:: Power on the sustained workload (typical corner, estimates)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Share
     - Release 1.4, partition
     - Release 1.4, in all
     - Release 1.6, partition
     - Release 1.6, in all
   * - SRAM macros
     - 30.49 mW
     - 121.96 mW
     - 30.49 mW
     - 121.96 mW
   * - Sequential
     - 9.66 mW
     - 41.10 mW
     - 9.96 mW
     - 42.43 mW
   * - Clock network
     - 3.75 mW
     - 17.55 mW
     - 3.39 mW
     - 15.63 mW
   * - Combinational
     - 3.65 mW
     - 14.88 mW
     - 3.75 mW
     - 15.19 mW
   * - Total
     - 47.55 mW
     - 195.49 mW
     - 47.59 mW
     - 195.20 mW

The figures of a self-test run come from the bench run ``+test=mbist
+seed=1 +mbist=fault`` with no fault planted, which starts one run after power-up
and stacks a tile after it. Its activity is taken over the run alone, the
21,512 edges from the edge on which the partitions take the start to the
edge on which done rises (``make power-1-6-mbist``). The sign-off's power
check counts the activity from 10,100.4 to 197,168.8 ns of that run, which
is 187.07 us. The planned figures are those of "Drizzle stacker design",
section Power of a run.

.. list-table:: Power of one self-test run (typical corner, estimates)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Share
     - Partition, planned
     - Partition, measured
     - In all, planned
     - In all, measured
   * - SRAM macros
     - 12.2 mW
     - 12.58 mW
     - 48.8 mW
     - 50.30 mW
   * - Sequential, clock network and combinational
     - 12.4 mW
     - 12.41 mW
     - 54 mW
     - 53.81 mW
   * - Total
     - 24.6 mW
     - 24.98 mW
     - 103 mW
     - 104.11 mW

A run draws 104.1 mW, 53% of the workload's, because each macro takes one
access a cycle on one port while the datapath is idle, so the supply sized
for the workload covers it. On that activity the sign-off's ir check finds
a static drop of 0.032% in the partition and 0.097% in the top, both on
``VSS``, against 1.5% a level, and the two add up to 0.128% against 3%
(``check-ir-sum`` in the same target). No grid segment of either level is
over the kit's DC current limit, and every segment lies on a wire or via of
its net.

Scan
====

Both levels were stitched anew, with the controllers' flops on the
partition's chains, so every chain holds other flops than before. The
chains keep release 1.4's pins and clocks: chain c of band b on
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
     - 2,374
     - 8
     - 296 (two) and 297 (six)
   * - Top, ``clk``
     - 711
     - 3
     - 237
   * - Top, ``clk_ring``
     - 136
     - 1
     - 136

The partition has 46 flops more than release 1.4's (the controller's 45
and the start's input register), and the top 34 more (release 1.5's start,
done and fail registers, the register file's self-test state and the
flight counter). The longest chain has 297 flops, so a load takes 297 shift
cycles, 11.88 us at 25 MHz. No flop of either level takes an inverted scan
bit. The spare flops are outside the chains as in release 1.4.

With ``test_mode`` high, the controller's test enables are held low after
their registers, so in shift and capture every macro stays on its
functional pins as in release 1.4. Scan tests the controller's logic, and
the self-test tests the arrays and the macros' test ports.

The test patterns of release 1.6 must be generated from its own netlists
(``drz_top.v`` and ``drz_band.v``) and the chain order in
``drz_band_chains.txt`` and ``drz_top_chains.txt``, with ``test_mode`` high
throughout. No pattern of release 1.4 or 1.5 applies, because the chains,
the flops on them and the logic between them have changed. The patterns
have not been generated.

Timing models
=============

The models are made from the routed levels of R44 and R47 at each corner.
The top's models have release 1.4's arcs, none added or lost.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``minimum_period`` of ``clk``
     - Slow
     - Typical
     - Fast
   * - ``drz_band``, release 1.6
     - 8.499 ns
     - 5.198 ns
     - 3.419 ns
   * - ``drz_band``, release 1.4
     - 8.340 ns
     - 5.234 ns
     - 3.461 ns
   * - ``drz_top``, release 1.6
     - 5.663 ns
     - 3.521 ns
     - 2.355 ns
   * - ``drz_top``, release 1.4
     - 5.198 ns
     - 3.368 ns
     - 2.343 ns

The partition's period stays 0.196 ns inside the 8.695 ns clock at the slow
corner, against 0.355 ns in release 1.4. The top's grows by 0.46 ns and
stays 3.0 ns inside it. The arcs that change most are at the top's reset
and scan enable. At the slow corner and the smallest slews, the setup of
``rst_n`` to ``clk`` rises from 1.02 to 2.55 ns, and that of ``scan_en``
from 9.98 to 12.06 ns to ``clk`` and from 3.76 to 9.38 ns to
``clk_ring``. The chip's timing of its reset and scan enable must therefore
be redone with the new models.

Timing from the hand-off
========================

The top timed in func from ``build/handoff_1_6`` alone, with the
partition's models (``make handoff-1-6-sta``, on R47), gives these worst
slacks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Corner, check
     - Slack
     - Endpoint
   * - Slow, setup
     - +1.507 ns
     - ``u_sequencer.sweep_address[9]``
   * - Slow, hold
     - +0.174 ns
     - ``u_sequencer.command_header_index[2]``
   * - Fast, setup
     - +3.411 ns
     - ``u_sequencer.sweep_address[9]``
   * - Fast, hold
     - +0.055 ns
     - ``u_stream_in.input_data[7]``

The target holds them to the top's whole sign-off (R48) within release
1.5's bound of 2% of the period, 0.174 ns. The largest difference is at
fast setup, 0.036 ns above the sign-off's +3.375 ns, and every other is
under 0.015 ns.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Check
     - Target
     - Result
   * - Routed netlists against release 1.4's on release 1.4's workload
       and aborts run, every beat of every 1,024-beat drain by cycle,
       data and hole flags, and every ring byte
     - ``make regress-1-6-release``
     - 3,072 and 10,240 beats equal, ring bytes equal but ID[7:0] in 2
       reads
   * - The comparison on altered logs, release 1.4's netlists under
       release 1.6's bench, and the partition with bank 0 reading rows 32
       to 63 from rows 0 to 31
     - ``make regress-1-6-release-bad``
     - Every case fails, the last at tile 1 beat 512
   * - Top outline, pins and pin order against release 1.4's
     - ``make handoff-1-6-compare``
     - The same
   * - A moved pin, a wider outline and two exchanged pins
     - ``make handoff-1-6-compare-bad``
     - Each fails
   * - Top timed from the hand-off folder
     - ``make handoff-1-6-sta``
     - Within 0.036 ns of the whole sign-off (R48), bound 0.174 ns
   * - Workload power beside release 1.4's
     - ``make power-1-6``
     - 195.2 mW against 195.5 mW
   * - Power table with a partition that the top did not count
     - ``make power-1-6-bad``
     - Fails on the self-test run's partition. Release 1.4's top with
       release 1.6's partition is not caught (see below).
   * - Power and drop on one self-test run, both levels
     - ``make power-1-6-mbist``
     - 104.1 mW, drop 0.128% on ``VSS`` added, current density under
       the limits at both levels
   * - Window of the self-test run from a log of two runs or of no done,
       and the workload's report taken as a self-test run
     - ``make power-1-6-mbist-bad``
     - Each fails

The regression holds every beat of both logs to each other by index, so
beats 512 to 1,023 of each drain are compared as the first 512 are, and
each log must hold whole drains of 1,024 beats on consecutive cycles, each
beat checked by release 1.4's model in the bench. With ``REGRESS_1_6_ON=synth``
the same target runs release 1.6's synthesized netlists against release
1.4's routed ones, with the same result.

The power table pairs a top with a partition only within 0.1% of the
partition's power, and release 1.6's partition draws 0.08% more than
release 1.4's on the workload. A table of release 1.4's top with release
1.6's partition is therefore not refused, and the bad case uses the
self-test run's partition instead.

Not run here: the whole sign-off of both levels, with the drop and current
density on the workload that it gives, the scan patterns, and the
comparison of the hand-off's timing with the whole sign-off of the top.
