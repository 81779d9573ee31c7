===========================
Drizzle stacker integration
===========================

``drz_top`` stacks 16 registered frames of four spectral bands into a 64 x 32
output tile at twice the input sampling and drains the tile as normalized
16-bit pixels. It takes a 64-bit AXI4-Stream on its west edge, drives a
valid-only 256-bit stream on its east edge and is configured over a byte-wide
register ring on its north edge. Inside it, four copies of the hardened
partition ``drz_band`` are stacked north to south, from ``u_band0`` to
``u_band3``, one per band. The block is built on IHP SG13G2 for 115 MHz and
passed its release sign-off at both levels, the partition in run R14 and the
top in run R16. What is seen at the ports and registers is specified in "Drizzle
stacker ports" and is not repeated here.

Hand-off
========

``make handoff`` collects the views in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``drz_top.gds``
     - The top with the four partitions merged in
   * - ``drz_band.gds``
     - The partition alone
   * - ``drz_top.lef``, ``drz_band.lef``
     - Abstracts. Supply pins are on TopMetal2 at the top and on TopMetal1
       at the partition. Both block Metal1 to their top layer over the whole
       outline.
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - Timing models, described under Timing models below
   * - ``drz_top.v``, ``drz_band.v``
     - Final netlists
   * - ``drz_top_pg.v``, ``drz_band_pg.v``
     - Netlists with supply pins, for chip-level LVS
   * - ``drz_top_{slow,typ,fast}.spef``, ``drz_band_{slow,typ,fast}.spef``
     - Parasitics. Slow with maximum RC, typical, fast with minimum RC.
   * - ``drz_top_func.sdc``, ``drz_top_shift.sdc``, ``drz_band_func.sdc``,
       ``drz_band_shift.sdc``
     - Standalone constraints of each mode. Every budget is resolved to a
       number or to a named reference pin.
   * - ``port_table.rst``
     - The port table: each remapped macro, clock cell and constraint, and
       both kits' cell counts
   * - ``integration.rst``
     - These notes
   * - ``MANIFEST.sha256``
     - Checksums of the files above

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, with the SRAM's model at -55 C). The folder repeats from a
clean checkout file for file, and the top timed from it alone, with the
partition's models, gives setup and hold at the slow and fast corners within
0.045 ns of the release sign-off (run R18, ``make handoff-sta``).

Outline and pins
================

The die is 3,362.88 x 3,364.20 um (``drz_top.lef``, R16) and the partition
2,208.00 x 790.02 um (``drz_band.lef``, R14). The partitions are placed at
x = 577.44 um, with their south edges at y = 2,517.48, 1,697.46, 877.44 and
57.42 um for ``u_band0`` to ``u_band3``, so 30 um channels separate them
(``build/drz_top/final.def``, R16). Coordinates below count from the die's
lower-left corner.

Each signal pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal3 on
the west and east edges and on Metal2 on the north and south edges. Within a
group the bits are in order, with the lowest bit at the south end (west and
east edges) or the west end (north and south edges). The table was read from
``build/drz_top/drz_top.lef`` with ``python3 flow/integration_figures.py
build``.

.. list-table::
   :header-rows: 1
   :widths: 9 37 14 20 20

   * - Edge
     - Pins
     - Layer, pitch
     - Span (um)
     - Faces
   * - West
     - ``s_axis_tdata[15:0]``
     - Metal3, 12.6 um
     - y 2,818.20 to 3,007.20
     - ``u_band0``
   * - West
     - ``s_axis_tdata[31:16]``
     - Metal3, 12.6 um
     - y 1,997.94 to 2,186.94
     - ``u_band1``
   * - West
     - ``s_axis_tdata[47:32]``
     - Metal3, 12.6 um
     - y 1,178.10 to 1,367.10
     - ``u_band2``
   * - West
     - ``s_axis_tdata[63:48]``
     - Metal3, 12.6 um
     - y 357.84 to 546.84
     - ``u_band3``
   * - West
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tready``
     - Metal3, 12.6 um
     - y 1,663.62 to 1,701.42
     - Channel between ``u_band1`` and ``u_band2``
   * - East
     - ``m_axis_tdata[63:0]``, then ``m_axis_tuser[3:0]``
     - Metal3, 10.5 um
     - y 2,560.74 to 3,264.24
     - ``u_band0``
   * - East
     - ``m_axis_tdata[127:64]``, then ``m_axis_tuser[7:4]``
     - Metal3, 10.5 um
     - y 1,740.90 to 2,444.40
     - ``u_band1``
   * - East
     - ``m_axis_tdata[191:128]``, then ``m_axis_tuser[11:8]``
     - Metal3, 10.5 um
     - y 920.64 to 1,624.14
     - ``u_band2``
   * - East
     - ``m_axis_tdata[255:192]``, then ``m_axis_tuser[15:12]``
     - Metal3, 10.5 um
     - y 100.80 to 804.30
     - ``u_band3``
   * - East
     - ``m_axis_tvalid``
     - Metal3
     - y 1,682.52
     - Channel between ``u_band1`` and ``u_band2``
   * - North
     - ``ring_in_valid``, ``ring_in_data[7:0]``
     - Metal2, 12.48 um
     - x 159.84 to 259.68
     - West column, west of ``u_band0``
   * - North
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - Metal2, 12.48 um
     - x 272.16 to 372.00
     - West column, west of ``u_band0``
   * - South
     - ``scan_in[35:0]``
     - Metal2, 12.48 um
     - x 75.36 to 512.16
     - West column
   * - South
     - ``clk_ring``, ``rst_ring_n``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - Metal2, 12.48 um
     - x 546.24 to 608.64
     - Below the west end of ``u_band3``
   * - South
     - ``scan_out[35:0]``
     - Metal2, 12.48 um
     - x 2,851.20 to 3,288.00
     - East column

That is 68 pins on the west edge, 273 on the east, 18 on the north and 78 on
the south, 437 in all. Most inputs present 1 to 19 fF in the slow model.
The larger ones are ``clk`` (55 fF), ``clk_ring`` (101 fF), ``test_mode``
(92 fF) and the partitions' ``scan_in`` bits (up to 229 fF), which run
straight to the partition edges.

The partition's pins are all joined inside the top. In ``drz_band.lef`` its
46 inputs lie on the west edge at an 8.4 um pitch (y 206.22 to 584.22 um of
the partition) and its 78 outputs on the east edge at a 6.3 um pitch
(y 152.46 to 637.56 um), all on Metal3.

Power hookup
============

The top's supply is a set of horizontal TopMetal2 straps that run from the
west to the east die edge. Power and ground straps alternate, 20 um apart
centre to centre, and ten pairs fall on each partition and its channel. The
straps were read from the SPECIALNETS of ``build/drz_top/final.def`` (R16)
and the pattern is set by ``flow/drz_top/power_grid.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres
   * - ``VDD``
     - 40
     - 10 um
     - 82 um
     - y 92.42 to 3,290.42 um
   * - ``VSS``
     - 41
     - 10 um
     - 82 um
     - y 72.42 to 3,352.42 um

The straps land on the partitions' TopMetal1 supply pins (vertical straps
4 um wide at a 60 um pitch per net, 36 for ``VDD`` and 37 for ``VSS``, over
the partition's full height) and on the top's TopMetal1 grid in the columns.

The supply pins of ``drz_top.lef`` are the strap ends alone, a 2 x 10 um
rectangle at x = 0 to 2 um and another at x = 3,360.88 to 3,362.88 um for
each strap (80 for ``VDD``, 82 for ``VSS``). The chip grid must join each
strap at both ends. The drop figures below assume that feed, since the
analysis took all 162 end pins as ideal sources, and a strap fed at one end
alone would have about four times the drop along it. The abstract blocks
all layers up to TopMetal2 over the whole die, so the chip grid reaches the
straps from outside the west and east edges. Note that a chip TopMetal2 line
beside a strap for over 50 um must stay 5 um from it (the kit's TM2.bR).

The sustained workload draws 142.3 mW at the typical corner in R16, of which
34.6 mW is in each partition (R14). At 1.2 V that is 118.6 mA. The current in
each strap was taken from the R16 drop analysis
(``build/signoff/drz_top/ir/VDD.current.csv`` and ``VSS.current.csv``) and
summed at the strap ends by ``flow/integration_figures.py``. The feeds of
each net add up to 118.6 mA, which matches.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Net
     - Straps
     - Current per strap
     - Current per end
   * - ``VDD``
     - 40
     - 2.86 to 3.17 mA, mean 2.96 mA
     - 1.41 to 1.70 mA
   * - ``VSS``
     - 41
     - 2.31 to 3.16 mA, mean 2.89 mA
     - 1.12 to 1.70 mA

The DC limit of a 10 um TopMetal2 strap is 160 mA ("Drizzle stacker design",
section Power grid and IR drop), so the straps carry about 2% of it.

The specification limits the static drop to 3% per rail and shares it out
between the levels, since their drops add. "Drizzle stacker design"
(section Power grid and IR drop) gives 1.5% to the partition, from its
TopMetal1 pins, and 1.5% to the top's grid, from the TopMetal2 feeds. The chip's grid up to the feeds is not part of that budget.
If the chip holds the whole path from its supply to the cells to 3% per rail,
the block leaves it the last row below. The sign-off's drop analysis runs at
1.2 V with the typical workload power, so the percentages are of 1.2 V.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Level
     - Run
     - ``VDD``
     - ``VSS``
   * - Partition, from its TopMetal1 pins (limit 1.5%)
     - R14
     - 0.037% (0.447 mV)
     - 0.028% (0.337 mV)
   * - Top grid, from the TopMetal2 feeds (limit 1.5%)
     - R16
     - 0.145% (1.74 mV)
     - 0.141% (1.69 mV)
   * - Block, the sum (limit 3%)
     -
     - 0.182%
     - 0.169%
   * - Left to the chip's grid within 3%
     -
     - 2.818% (33.8 mV)
     - 2.831% (34.0 mV)

Clocks
======

``clk`` runs at 115 MHz (8.695 ns) in functional operation and ``clk_ring``
at 25 MHz (40 ns). The two are asynchronous, so the chip must time no path
between them. Inside the block each crossing ends at a two-flop
synchronizer or at handshake registers that hold still, and the constraints
bound it to 8.695 ns with no hold check. Both trees start at the south pins
(x = 571.20 um for ``clk``, 546.24 um for ``clk_ring``). In scan shift both
clocks run at 40 ns.

The insertion delays below are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` of a rising edge at 0 ns input transition, from
``build/drz_top/drz_top_*.lib`` (R16) and, for the partition,
``build/drz_band/drz_band_*.lib`` (R14), read by
``flow/integration_figures.py``. At 0.0966 ns input transition the tables
give 0.03 to 0.06 ns more.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``clk_ring`` min
     - ``clk_ring`` max
     - Partition ``clk`` min
     - Partition ``clk`` max
   * - Slow
     - 1.728 ns
     - 2.098 ns
     - 1.211 ns
     - 1.357 ns
     - 1.161 ns
     - 1.276 ns
   * - Typical
     - 1.084 ns
     - 1.278 ns
     - 0.743 ns
     - 0.845 ns
     - 0.725 ns
     - 0.809 ns
   * - Fast
     - 0.716 ns
     - 0.829 ns
     - 0.483 ns
     - 0.553 ns
     - 0.486 ns
     - 0.545 ns

As a check, the R16 sign-off gives a mean clock arrival at the top's
registers of 2.104 ns on ``clk`` and 1.526 ns on ``clk_ring`` at the slow
corner, with the ``sg13g2_buf_4`` driver of the constraints at the pins.
The clock pins present 55 fF (``clk``) and 101 fF (``clk_ring``) in the slow
model.

Port budgets
============

The top's budgets are set in ``constraints/drz_top_common.sdc``. They count
from the mean clock arrival at the block's registers, not from the clock pin,
and the hand-off SDC files name the register clock pin that stands for that
mean. A chip whose tree balances its registers against the block's insertion
delay therefore has the whole budget for its side of the path.

.. list-table::
   :header-rows: 1
   :widths: 36 12 26 26

   * - Ports
     - Clock
     - Input delay max / min
     - Output delay max / min
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - ``clk``
     - 3.7 / 0 ns
     -
   * - ``s_axis_tready``
     - ``clk``
     -
     - 3.7 / 0 ns
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``
     - ``clk``
     -
     - 3.3 / 0 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``clk_ring``
     - 16.0 / 0 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``clk_ring``
     -
     - 16.0 / 0 ns
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``clk``
     - 0.8695 / 0 ns in func, 4.0 / 0 ns in shift
     - 0.8695 / 0 ns in func, 4.0 / 0 ns in shift
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``clk_ring``
     - 4.0 / 0 ns
     - 4.0 / 0 ns

The stream and ring budgets are the same in shift mode. The scan budgets are
10% of the chain's clock period at each end. ``rst_n`` and ``rst_ring_n``
have no budget. Their delay from the pin to the reset pins inside is bounded
to one ``clk`` period of the mode (8.695 ns in func, 40 ns in shift) with no
hold check. ``scan_en`` and ``test_mode`` are static in each mode and have no
budget.

Each input was driven by ``sg13g2_buf_4`` and each port loaded with
20 fF, with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% early and
late derates on cells and nets. A weaker driver or a larger load lies outside
what the block's sign-off covered, although the models still time it. The
partition's constraints give its ``in_*`` and ``out_*`` pins 40% of the
period outside (3.478 ns) and its scan pins 3.478 ns in func and 8.0 ns in
shift. They matter only where the partition is used outside this top.

Timing models
=============

The models are written by ``flow/abstract.tcl`` from the routed database of
each level, one corner per session, with the functional constraints at
``test_mode`` = 0 and ``scan_en`` left free, so the arcs of ``scan_in``,
``scan_out`` and ``scan_en`` are in them. The top's models read the
partition's models. Compared with the block's sign-off, the models leave
out or change the following:

- The port drivers of the constraints are not applied, so the chip's
  drivers set the input transition.
- Path exceptions with ``-through`` or ``-to`` are left out (the layout
  tool warns of it). In the top's constraints these are the bounds and the
  dropped hold checks between ``clk`` and ``clk_ring``, which lie inside the
  block.
- ``test_mode`` is held at 0, so it has no arcs, and the shift mode with the
  reset synchronizers bypassed is not modelled.
- ``rst_n`` and ``rst_ring_n`` carry setup arcs alone, because their hold
  checks are dropped.
- Each corner's model is written with that corner's parasitics, the same
  files as the hand-off's SPEF (capacitance 12% above and below the nominal
  extraction at slow and fast).
- The 5% derates are in the setup, hold, pulse-width and period checks, but
  not in the clock-to-output arcs or the clock tree paths. This was seen by
  writing the top's slow model of an earlier layout (R08) again with the
  derates set to 1.

Resets
======

Each reset clears its clock domain alone, and either may come at any
time, in any order. Assertion is asynchronous, and release passes through a
two-stage synchronizer in its domain (in the top and in each partition for
``rst_n``), which ``test_mode`` bypasses. The chip therefore needs no timing
between a reset and its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Reset
     - Least length
     - Clears
     - Seen at the ports
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The core: sequencer, registers, pipelines and output registers, in
       the top and in each partition
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, and
       ``m_axis_tdata`` and ``m_axis_tuser`` go to 0. After release the
       bands are cleared without output, with ``s_axis_tready`` low for 512
       to 530 cycles. Ring accesses that meet the reset are answered with
       status bit 1.
   * - ``rst_ring_n``
     - 2 ``clk_ring`` cycles
     - The ring node
     - ``ring_out_valid`` falls at once (``ring_out_data`` is 0 while it is
       low) and packets in flight are lost. The node then ignores
       ``ring_in`` until it has sampled ``ring_in_valid`` low. The core keeps
       stacking.

Note that the asserted reset reaches ``s_axis_tready``, ``m_axis_tvalid``
and ``ring_out_valid`` in mid-cycle ("Design review", DR-7). An assertion
close to a clock edge can therefore show a neighbour either value of these
signals at that edge, and a beat or a ring byte of that edge may be taken or
lost. A neighbour must see the domain's outputs as invalid from the
assertion, and the chip should reset a domain while the DMA source, the
compressor or the ring neighbour is idle, or reset them together.

Scan
====

The block has 36 chains, 10,019 flops in all. Each partition has eight
chains, chain c of band b on ``scan_in[8b+c]`` and ``scan_out[8b+c]``, and
the top has three ``clk`` chains and one ``clk_ring`` chain. The
lengths are from ``build/drz_band/scan_chains.rpt`` (R14 layout) and
``build/drz_top/scan_chains.rpt`` (R16 layout).

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 26

   * - ``scan_in``, ``scan_out`` bits
     - Chain
     - Clock
     - Flops
   * - 0, 8, 16, 24
     - Chain 0 of bands 0 to 3
     - ``clk``
     - 288
   * - 1, 9, 17, 25
     - Chain 1 of bands 0 to 3
     - ``clk``
     - 288
   * - 2, 10, 18, 26
     - Chain 2 of bands 0 to 3
     - ``clk``
     - 289
   * - 3, 11, 19, 27
     - Chain 3 of bands 0 to 3
     - ``clk``
     - 288
   * - 4, 12, 20, 28
     - Chain 4 of bands 0 to 3
     - ``clk``
     - 288
   * - 5, 13, 21, 29
     - Chain 5 of bands 0 to 3
     - ``clk``
     - 289
   * - 6, 14, 22, 30
     - Chain 6 of bands 0 to 3
     - ``clk``
     - 288
   * - 7, 15, 23, 31
     - Chain 7 of bands 0 to 3
     - ``clk``
     - 289
   * - 32
     - Top
     - ``clk``
     - 218
   * - 33
     - Top
     - ``clk``
     - 218
   * - 34
     - Top
     - ``clk``
     - 219
   * - 35
     - Top
     - ``clk_ring``
     - 136

For shift, ``scan_en`` and ``test_mode`` are held high and both clocks run
at 25 MHz (40 ns). The tester must pulse both clocks, since bit 35 shifts on
``clk_ring``. The longest chain has 289 flops, so a load takes 289 shift
cycles, 11.56 us at 25 MHz. ``test_mode`` bypasses the reset synchronizers,
so the tester drives ``rst_n`` and ``rst_ring_n`` straight to the flops.
Clock gates take ``scan_en`` on their test enable, so gated flops shift too.
``scan_en`` and ``test_mode`` must be low in functional operation. The
shift mode meets setup with +5.247 ns at the top (R16) and +22.548 ns in the
partition (R14), and hold with +0.062 ns at the top and +0.049 ns in the
partition. A scan shift simulation through each chain
(``make check-scan-band``, ``make check-scan-top``) passes.

Release 1.1
===========

Release 1.1 adds ABORT_COUNT (register 7) and moves ID to 0x445A0002
("Drizzle stacker ports", section Releases). It is made as an ECO on
release 1.0's routed top, and the partition is release 1.0's.
``make handoff-1-1`` collects its views in ``build/handoff_1_1``, the same
26 files as release 1.0's hand-off, and ``make handoff`` still builds
release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.0
   * - ``drz_band.*``
     - Identical, byte for byte
   * - ``drz_top.lef``
     - Identical, byte for byte: outline, pins, pin shapes and supply pins
       are unchanged
   * - ``drz_top.gds``, ``drz_top.v``, ``drz_top_pg.v``,
       ``drz_top_*.spef``
     - New. The top holds 73 more cells, all named ``eco_*``, and no
       released cell moved or was removed
   * - ``drz_top_{slow,typ,fast}.lib``
     - The same 558 arcs at every corner. The largest change of any table
       value is 0.106 ns at slow (0.063 typical, 0.038 fast), in the setup
       of ``scan_en`` against ``clk_ring``, whose buffer tree now also
       drives the 16 new flops. The earliest ``clk`` arrival is unchanged
       and the latest is 0.0015 ns later
   * - ``drz_top_{func,shift}.sdc``
     - The same constraints. The west stream's budgets name
       ``u_stream_in.input_data[58]`` as their reference register in place
       of ``input_data[60]``, because the mean clock arrival moved with the
       new registers

Nothing changes at the pins, so a chip built around release 1.0 takes
release 1.1 without a change of its own floorplan or routing. Its timing
should be run again with the new models. ``make handoff-compare`` gives the
comparison above from the two hand-off folders. The top timed from
``build/handoff_1_1`` alone (``make handoff-1-1-sta``) gives setup and hold
at the slow and fast corners within 0.031 ns of release 1.1's sign-off (run
R22, against R21).

Left to the chip
================

The following were not checked by the block, or are left to the chip:

- Metal fill and density. The GDS holds no metal fill, and the density rules
  were run at neither level (R14, R16). Fill must be added over the whole
  die at the chip.
- The kit's extra DRC rules. The merged top (``drz_top.gds``) was not checked
  with them as a whole. The top's sign-off (R16) runs them on the top's own
  layout, with the partitions as black boxes, and the partition was checked
  with them on its own in run R11, both without a marker.
- The merged layout as a whole. DRC and LVS of the top treat the partitions
  as black boxes (R16), and each DRC run treats the kit's SRAM as one.
- TopMetal2 spacing (TM2.bR). In its bad case our check (``make
  check-tm2``) flagged two 10 um lines 3 um apart that the kit's TopMetal2
  deck passed. The chip's joins to the straps should be checked for that
  rule by other means than the kit's deck.
- Antennas across the block's edge. The block checked its nets up to its
  pins (R14, R16, no net breaks a rule). A net that crosses the edge is
  checked only at the chip, with the antenna areas of ``drz_top.lef`` (gate
  and partial metal areas of each input, diffusion area of each output).
- Scan capture. Only func and shift are timed, so a capture cycle with
  ``test_mode`` high and ``scan_en`` low is not timed.
- The sky130 reference. It is synthesized only, and its SRAM has a typical
  timing view alone, so its timing is an estimate. No file of the hand-off
  rests on it. Its match with the IHP netlist (``make compare-sky130``,
  1,536 beats identical) is a simulation.
- Four mutants at the top and three at the partition survive
  ("Verification" says why for each).
