=====================================================================
R47: release 1.6's top laid out again, the synchronizer's region
=====================================================================

The review of release 1.6's plan (DR-65 to DR-71) asked for four changes
to the flow. The top takes release 1.5's region for the core reset
synchronizer, its global placement and placement repair stop on any cell
over the partition stack, the SRAM check bounds each test enable from
below, and a new target reads the partition's channel load. The top was
laid out again from its floorplan (``make layout-1-6-top``, six threads).
The partition's layout is R44's: its floorplan stage ran again for the
changed floorplan script and wrote the same database, so only its SRAM
check ran again.

The synchronizer's region
=========================

R45's floorplan made no region for the core reset synchronizer, and global
placement put it in the west column by chance, far from the stack's middle
(the script of ``make resets-1-6-top``, run on R45's routed top before it
was replaced)::

    resets: u_reset_sync.stages\[0\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at (474.5, 2867.1) um
    resets: u_reset_sync.stages\[1\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at (473.5, 2466.4) um
    resets: _1133_ (sg13g2_mux2_2) at (477.8, 2462.7) um
    resets: no reset_sync region

The floorplan now gives the synchronizer's two registers and its bypass mux
(the ``test_mode`` load that a synchronizer register feeds) release 1.5's
region beside the west facing regions at the stack's middle height. The
stage stops unless exactly one such mux is found, and ``make
floorplan-1-6-bad`` shows that stop with registers that no ``test_mode``
mux reads::

    floorplan: region reset_sync 453.65 1995.06 to 483.16 2004.90 holds 3 cells
    Error: floorplan.tcl, 125 0 test_mode loads take a synchronizer register, not 1

Placement repair cuts only the facing groups back to their registers, so
the mux stays in the region.

Failed attempt: cells in the channels between the partitions
=============================================================

With the region and R45's check of cells whose middle lies over a
partition, global placement took out 40 of its buffers and placement
repair ended at +0.825 ns. Its legalizer moved five buffers 828 to 1,144 um,
which the check after legalization did not see, because none ended over a
partition::

    max displacement         1143.6 u

A scratch run of the same stage, with each cell's place kept before the
legalizer and compared after it, named them. The farthest,
``rebuffer382``, went from (1,739.7, 2,962.9) um to (600.5, 2,967.3) um.
They were global placement's own buffers on the fail flags' nets, from
``u_out.g_band[0].fail[0]`` in the east column to the register file in
the west, placed in the 30 um channel between ``u_band0`` and ``u_band1``,
where the 15 um halos leave no rows. The legalizer took each to the west
column. The check now counts the whole stack (the partitions and the
channels between them), by a cell's middle after global placement and by
any overlap after legalization.

Layout of record
================

::

    global_place: 45 buffers and 0 other cells over the partition stack
    global_place: 45 buffers over the partition stack removed
    place_repair: 8 cells other than registers taken out of the facing groups
    max displacement          126.9 u
    place_repair: 0 cells over the partition stack after legalization
    held_ports: test_mode tree of 23 buffers on 24 nets, largest fanout 2
    held_ports: worst slew on the trees 1.117 ns, 0 limits missed

By the same scratch comparison on this stage's input, which gave the same
placement, the largest move is a buffer that repair put at the stack's west
edge (``load_slew1149``, from x = 603.0 um to 476.6 um), pushed past the
facing region there. The next ones are the same case at either edge, 123
to 126 um. The later legalizations move cells at most 0.0 um (held ports),
26.8 um (spares), 0.0 um (tree) and 124.2 um (global route's repair), and
no stage check of ours reads them.

``make place-repair-1-6-bad`` runs the stage with one register of
``u_regs`` fixed over ``u_band1``, and it stops after legalization::

    bad input: u_regs.abort_count\[0\]$_DFFE_PP0P_ fixed over u_band1
    place_repair: u_regs.abort_count\[0\]$_DFFE_PP0P_ overlaps the partition stack after legalization
    place_repair: 1 cells over the partition stack after legalization

``make global-place-1-6-bad`` still stops on the 45 buffers when they are
left in place.

.. list-table:: The top before and after (ns, um)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R45
     - R47
   * - Buffers taken out after global placement
     - 26 (over the partitions)
     - 45 (over the stack)
   * - Largest move in placement repair (R33: 2,062)
     - 199.3
     - 126.9
   * - Synchronizer and mux
     - x 474 to 478, y 2,463 to 2,867
     - x 462 to 478, y 1,998 to 2,002
   * - ``test_mode`` tree, routed worst slew at slow
     - 14 buffers, 0.841
     - 22 buffers, 0.949
   * - Synchronized reset tree, routed worst slew at slow
     - 258 buffers, 0.357
     - 207 buffers, 0.362
   * - Reset recovery, placement and routed
     - +2.343, +2.108
     - +1.713, +3.032
   * - West pins and sequencer, placement and routed
     - +0.667, +1.518
     - +0.824, +1.507
   * - Flow setup after the tree, global route, detailed route
     - +1.338, +1.474, +1.595
     - +1.208, +1.407, +1.537
   * - Flow hold at fast, routed
     - +0.093
     - +0.061
   * - Sign-off setup, hold
     - +1.519, +0.1341
     - +1.5009, +0.0618
   * - Routed cells, cell area (um2)
     - 4,173, 86,003
     - 4,140, 88,800

The worst hold is now an input port, ``s_axis_tdata[7]`` into
``u_stream_in.input_data[7]`` in shift mode at the fast corner. The ECO
stage found nothing to repair. ``make top-1-6-check`` passes all its items,
and ``signoff run --early`` passes on the placed DEF (out
``build/signoff_1_6_fix_top_early``). Routed, by class (``make
paths-1-6-top``)::

    PATHS west_pins           1.507  s_axis_tlast -> u_sequencer.sweep_address[9]$_DFFE_PP0P_/D
    PATHS reset_recovery      3.032  u_reset_sync.stages[1]$_DFF_PN0_/Q -> u_out.g_band[2].quad[23]$_DFF_PP0_/RESET_B
    PATHS mbist_status        4.752  u_band0/out_mbist_fail[0] -> u_out.g_band[0].fail[0]$_DFF_PP0_/D

``signoff run signoff/drz_top_t64_1_6.toml --only timing,frozen -j 6``
(out ``build/signoff_1_6_fix_top``)::

    PASS  slack        45 of 45 items passed, 22 s
    PASS  electrical   19 of 19 items passed, 22 s
    PASS  frozen       4 of 4 items passed, 30 s
    PASS  clocks       16 of 16 items passed, 31 s
    figures: period_ns=8.695 setup_slack_ns=1.5009 hold_slack_ns=0.061755

``--only placement,macros,grid,routing,antenna,size`` passed every group
(out ``build/signoff_1_6_fix_top_layout``), and so did the decks with the
kit's extra rules and R44's partition as a black box (``--only drc,lvs``,
16.2 minutes, out ``build/signoff_1_6_fix_top_decks``). Their notes say
that the metal density was not checked::

    PASS  lvs          10 of 10 items passed, 498 s
    PASS  drc          3 of 3 items passed, 974 s

The partition's SRAM check
==========================

The check now bounds each test enable's earliest arrival from below by the
latest arrival of the launching edge at its port's test clock pin, at each
corner. On the partition's tree it reads::

    sram check: worst clock slew 0.060 ns (limit 0.100), worst clock difference 0.0001 ns (limit 0.050),
      worst enable margin 7.102 ns, worst early enable margin 0.439 ns, worst read-data load 6.8 fF (limit 10.0)

and on the routed partition with its own parasitics (``make
sram-check-1-6-routed``)::

    sram check: worst clock slew 0.058 ns (limit 0.100), worst clock difference 0.0000 ns (limit 0.050),
      worst enable margin 7.133 ns, worst early enable margin 0.384 ns, worst read-data load 6.3 fF (limit 10.0)

The least early margin is ``B_BIST_EN`` of ``g_bank[3]`` at the fast
corner, close to the 0.378 ns that a probe found in release 1.5's partition.
The bad case (``make sram-check-1-6-bad``) adds a macro whose two port A
clock pins sit behind one chain of four delay cells and a buffer. Its
clocks still pass the slew and difference items and its enables the upper
bound, and the lower bound stops it at every corner::

    FAIL g_bank[1].u_bank_acc.u_sram.u_macro/A_BIST_EN earliest arrival 1.200 ns at fast, launching A_BIST_CLK edge 1.801 ns, margin -0.601

The partition's channel
=======================

``make channel-1-6`` reads the channel between the four pin edges across
the SRAM block, on the placed and on the routed partition of R44, and
stops when the placed load passes 0.60::

    channel: 695.52 to 2086.61 um across, 404.46 to 544.32 um up, 152491 um2 of rows
    channel: 4349 cells, 87152 um2, fill 0.572; with the controller region's 2445 um2 of free rows, 0.588

On the routed level, with the tree and the hold cells, the load is inside
the plan's estimate of 60 to 63%::

    channel: 4830 cells, 94154 um2, fill 0.617; with the controller region's 2325 um2 of free rows, 0.633

The bad case (``make channel-1-6-bad``) moves 15,052 um2 of the overlap
unit's cells into the channel, and the check stops at a load of 0.685. The
two write-data trees of the routed partition, counted in a scratch read of
R44's DEF from ``u_mbist.even_bits`` and ``u_mbist.odd_bits`` to their 64
``A_BIST_DIN`` pins each, hold 24 and 25 buffers, inverters and delay
cells.

Not run
=======

Lock, design, bench, coverage, mutants, gatesim, power, IR drop, the
faults and the record, the project's own checks other than ``make
top-1-6-check``, the flat timing across the hierarchy and the equivalence
steps were not run on this top. The routed picture in ``doc/images`` is
still R45's layout, and no GDS checksum of either level is recorded. The
flow's check for cells over the stack reads global placement and placement
repair only. The later stages that legalize (held ports, spares, the tree
and routing repair) are not checked by it, and only sign-off's placement
group read the routed top.
