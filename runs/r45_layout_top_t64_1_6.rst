=================================================================
R45: release 1.6's top, synthesis to GDS
=================================================================

The first layout of ``drz_top_t64_1_6`` (``make layout-1-6-top``) to GDS,
on six threads, on the views of R44's routed partition: release 1.4's top
floorplan and settings at 115 MHz, release 1.4's pins copied from its
routed top, its test_mode tree, ECO stage and ten spare groups, and two
changes to global placement and placement repair for the cells that
release 1.4's top left over the partitions. R46 is the attempt that failed
before it. R47 laid the top out again with the core reset synchronizer's
region, and its layout replaces this one.

Synthesis
=========

.. list-table:: Synthesized top, partitions as boxes
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Cells
     - 1,559
     - 1,656
   * - Cell area (um2)
     - 46,967
     - 49,186
   * - Flops on clk, on clk_ring
     - 677, 136
     - 711, 136

Synthesis estimated the worst path at +0.191 ns with ideal clocks, from
``s_axis_tuser`` into ``u_sequencer.sweep_address[9]``, against +1.119 ns
for release 1.4.

Floorplan
=========

::

    floorplan: partition 2781.60 x 948.78 um, stack 3885.12 um high, die 3997.92 x 3999.24 um (aspect 1.000)
    floorplan: west column 598.56 um, east column 598.56 um, margins south 46.08 north 45.36 um
    floorplan: die 3997.92 x 3999.24 um, 15988642 um2 (limit 16800000), aspect 1.000
    floorplan: 437 pins copied from build/drz_top_t64/final.def

The die is release 1.4's, and each column is 7.2 um narrower, half the
partition's growth, as the plan has it. Each west facing region holds 36
registers (the start register added) and each east region 74, with 75
beside ``u_band0``.

Cells over the partitions
=========================

Global placement's own timing repair buffers the nets that run past the
stack and puts the buffers on their Steiner points, over the partitions,
where there are no rows. It stops at its overflow target before density
has pushed them out, so the legalizer takes each to the nearest column.
R46 shows that turning that repair off draws the sequencer and the reset
synchronizers over the stack instead. Release 1.6's top keeps the repair,
and takes its buffers out again once global placement ends
(``flow/release_1_6/global_place.tcl``, ``unbuffer_over_blocks`` in the
top's settings). Placement repair then buffers those nets from the
columns. Any cell still left over the partitions stops the stage
(``cells_over_blocks_max`` = 0)::

    global_place: 26 buffers and 0 other cells over the partitions
    global_place: 26 buffers over the partitions removed

``make global-place-1-6-bad`` runs the stage with the buffers left in
place, and it stops as it must::

    global_place: 26 buffers and 0 other cells over the partitions
    Error: global_place.tcl, 58 global_place: 26 cells left over the partitions, at most 0 allowed

The same two steps on release 1.4's top (R33's power grid database, in a
scratch folder) removed 68 buffers but left the 15 input registers of
bands 2 and 3 that R33 found, so that stage would stop there, and
placement repair then moved a cell 706.6 um. Release 1.6's netlist leaves
no such register, and a netlist that does will stop the flow at this
stage.

Repair also adds a buffer to the group of the register whose net it
splits, and the legalizer pulls it into that register's facing region from
wherever repair put it (2,051 um at release 1.4's top, R46). Placement
repair at the top (``flow/release_1_6/place_repair.tcl``,
``groups_keep_registers_only``) takes such cells out of the groups before
it legalizes, so the regions hold only the registers that the floorplan put
there::

    place_repair: 14 cells other than registers taken out of the register groups
    max displacement          199.3 u

The largest legalization move is now 199.3 um, a buffer that timing repair
put in the 30 um channel between ``u_band1`` and ``u_band2``, 190 um
inside the stack's west edge. The other moves over 100 um are buffers that
repair put inside a facing region, which the legalizer keeps for the
group's registers, pushed just past the region's edge (at most 129 um).
Later stages move cells at most 124.5 um (global route's repair).

.. list-table:: Cells over the partitions and legalization, release 1.4's top (R33) and release 1.6's
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R33
     - R46 (failed)
     - R45
   * - Cells over the partitions after global placement
     - 83 (68 buffers)
     - 79 (0 buffers)
     - 0 (26 buffers removed)
   * - Largest move, global placement legalized alone (um)
     - 1,608
     -
     -
   * - Largest move in placement repair (um)
     - 2,062
     - 3,808
     - 199.3
   * - Placement WNS (ns)
     - +1.756
     - -8.984
     - +0.667

Placement and routing
=====================

``make place-1-6-paths-top``, slow corner, ideal clocks and estimated
wires, the partition by its slow model, and the same classes on the routed
top (``make paths-1-6-top``):

.. list-table:: Worst setup slack by class (ns, period 8.695)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Placement
     - Routed
   * - West pins, sequencer
     - +0.667
     - +1.518
   * - West ready
     - +3.609
     - +3.348
   * - East pins
     - +3.054
     - +3.737
   * - Into partitions
     - +6.495
     - +6.310
   * - From partitions
     - +5.161
     - +4.649
   * - Self-test start into partitions
     - +6.620
     - +6.310
   * - Self-test done and fail from partitions
     - +5.161
     - +4.649
   * - Self-test registers
     - +3.520
     - +5.209
   * - Partition scan
     - +3.313
     - +4.605
   * - Register file
     - +2.143
     - +3.641
   * - Stream input
     - +3.668
     - +3.131
   * - Reset recovery
     - +2.343
     - +2.108

The worst class at placement is the sequencer's input path, 1.09 ns below
release 1.4's +1.756 ns, as synthesis foretold. It reads +1.338 ns after
the tree and its repair, and +1.519 ns at sign-off. The held-port
stage gave test_mode a tree of 14 buffers (worst slew 0.922 ns at
placement), and the spare stage placed its 170 cells with released cells
moved 20.5 um at most. ``make top-1-6-check`` passes all its items.

.. list-table:: Flow's stage report (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +0.667
     - +0.480
     - +0.168
     - 2,935, 67.2%
   * - Clock tree and repair
     - +1.338
     - +0.229
     - +0.101
     - 3,526, 67.2%
   * - Global route (overflow 0)
     - +1.474
     - +0.332
     - +0.116
     - 4,173, 67.3%
   * - Detailed route (0 DRC, 0 antenna)
     - +1.595
     - +0.283
     - +0.093
     - 4,173, 67.3%

Utilization counts the partitions. Global routing used 2.9% of the
resources, the tightest gcell at 73%. The ECO stage found no input port to
buffer.

Sign-off groups
===============

``signoff run signoff/drz_top_t64_1_6.toml --only timing,frozen -j 6``
(out ``build/signoff_1_6_probe_top``)::

    PASS  frozen       4 of 4 items passed, 32 s
    PASS  slack        45 of 45 items passed, 24 s
    PASS  electrical   19 of 19 items passed, 24 s
    PASS  clocks       16 of 16 items passed, 32 s
    figures: period_ns=8.695 setup_slack_ns=1.519 hold_slack_ns=0.13405

The frozen check finds the ports, pins, pin order and outline equal to
release 1.4's routed top as make rebuilds it. The worst setup path is the
sequencer's input path above, the worst hold a register file path at the
fast corner. ``--only placement,macros,grid,routing,antenna,size`` and
``--only equiv,rtl,structure,crossings`` passed every group. The goals
check failed as it must in a run without the bench, which measures the
tile and self-test cycles, and passed the die area. The decks passed with
R44's partition as a black box that had passed its own (``--only
drc,lvs``, 16.6 minutes, the extra rules included as for every top)::

    PASS  lvs          10 of 10 items passed, 511 s
    PASS  drc          3 of 3 items passed, 993 s

``make band-1-6-early`` and ``make top-1-6-early`` pass on the placed
DEFs.

.. list-table:: Release 1.4's top (R33) and release 1.6's
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Sign-off setup, hold (ns)
     - +1.5919, +0.0988
     - +1.519, +0.1341
   * - Cells, cell area (um2)
     - 4,031, 85,730
     - 4,173, 86,003

Not run here: lock, design, bench, coverage, mutants, gatesim, power, IR
drop, the faults and the record, the project's own checks, the flat timing
across the hierarchy and the equivalence steps of the project's checker.
The top's layout was made on R44's views only, and no GDS checksum of
either level is recorded yet.
