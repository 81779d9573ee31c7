========================================
Drizzle stacker integration, release 1.3
========================================

Release 1.3 is release 1.2 with spare cells and one change made in metal.
Both levels were first laid out again from release 1.2's placement with
groups of spare cells added, on release 1.2's netlists, outline, pins and
settings. We call that layout the base. ABORT_COUNT was then made to hold at
0xFFFF, and ID moved to 0x445A0003, by rewiring ten spares on the base's
routed top with metal and via edits alone. Release 1.3 is the base's
partition with the changed top. The block runs at 130 MHz as release 1.2
does, and everything that these notes do not mention is as "Drizzle stacker
integration, release 1.2" describes it.

Function
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Register
     - Release 1.3
     - Release 1.2
   * - ID (0)
     - 0x445A0003
     - 0x445A0002
   * - ABORT_COUNT (7)
     - Holds at 0xFFFF
     - Wraps from 0xFFFF to 0

The ports, the stream, every cycle and every other register are release
1.2's. We ran the routed netlists in the simulator on the sustained workload
(1,536 output beats, 35 ring bytes) and on the run with aborted tiles
(5,120 beats, 1,043 ring bytes), at the 7.692 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Comparison
     - Result
     - Target
   * - The base against release 1.2
     - Every beat and ring byte identical, the read data of every
       register included
     - ``make regress-1-3``
   * - The change against the base
     - Every beat identical. Of the ring bytes, only ID[7:0] in the two ID
       reads of the abort run differs (02 and 03).
     - ``make regress-1-3-eco``
   * - The sky130 reference of the 1.3 RTL against release 1.3
     - All 1,536 beats of the workload identical in value and cycle
     - ``make compare-sky130-1-3``

A ring reply carries its register's value least significant byte first, so
the change may differ from the base only in the first data byte of a reply
to a read of ID. The comparison fails on any other byte that differs, and
also when an ID read that was done does not differ. Both sides run release
1.1's bench with the same stimulus. On the change's side the bench's three
expectations of ID read 0x445A0003, so that it still checks every read in
full. The bad cases (``make regress-1-3-bad`` and ``make
regress-1-3-eco-bad``) alter copies of these logs, and every copy was
refused as it must be.

None of these runs takes ABORT_COUNT to 0xFFFF, since the abort run counts
eight aborts. The saturation is covered by the register file's unit bench
and proof (``make regs-1-3-unit regs-1-3-proof``), by the top's bench run
through 65,540 aborts on the 1.3 RTL (``make abort-limit-1-3``), and by the
changed top's equivalence with the 1.3 RTL at ``test_mode`` 0 and 1
(``make eq-1-3``).

Hand-off
========

``make handoff-1-3`` collects the views in ``build/handoff_1_3``, made and
checked as release 1.2's are. The partition's files come from the base and
the top's from the change. The folder holds the 27 files of release 1.2's
hand-off with these notes as a 28th.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.2
   * - ``drz_top.lef``, ``drz_band.lef``
     - The same outline, pins, pin shapes and supply pins. The antenna
       figures of some pins differ, because the routing is new.
   * - ``drz_top.gds``, ``drz_band.gds``, ``drz_top.v``, ``drz_band.v``,
       ``drz_top_pg.v``, ``drz_band_pg.v``, ``*.spef``
     - New layouts of release 1.2's netlists with the spares, and the
       change at the top
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - The same arcs, with new values (see Timing models)
   * - ``*.sdc``
     - Release 1.2's constraints on the new layouts
   * - ``port_table.rst``, ``integration.rst``, ``integration_1_2.rst``
     - Unchanged
   * - ``integration_1_3.rst``
     - These notes

Outline, pins and power hookup
==============================

The abstracts were compared with release 1.2's hand-off by script
(``make handoff-1-3-compare``), which fails on any change of the outline or
of a pin's direction, use or shapes. The same script is seen to fail on a
moved pin and on a wider outline in ``make handoff-1-2-compare-bad``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Level
     - Outline
     - Pins
     - Pin shapes
     - Pins with other antenna figures
   * - ``drz_top``
     - 3,362.88 x 3,364.2 um, the same
     - 439, the same
     - 599, the same
     - 38
   * - ``drz_band``
     - 2,208 x 790.02 um, the same
     - 126, the same
     - 343, the same
     - 37

The change's top has the same antenna figures as the base's at every pin.
A chip floorplan and power grid built for release 1.2 take release 1.3
without a change. The chip's antenna check of the nets that cross the
block's edge must read release 1.3's ``drz_top.lef``.

Layers that the change cuts again
=================================

``make handoff-1-3-layers`` compares the base's top GDS with the change's
from the top cell down: each cell's own shapes layer by layer, and the cells
that each cell places. Where a placed cell was added, removed or moved,
every layer that the cell carries counts as changed. The comparison fails if
any layer differs that is not a metal or via layer in its drawing, pin or
label datatype. These nine layers differ, all of them in the top cell.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Layer
     - Name
     - What differs
   * - 8/0
     - Metal1.drawing
     - The pads of 44 Via1 cells
   * - 19/0
     - Via1.drawing
     - 44 Via1 cells
   * - 10/0
     - Metal2.drawing
     - Wires (125 polygons of difference) and via pads
   * - 29/0
     - Via2.drawing
     - 197 Via2 cells
   * - 30/0
     - Metal3.drawing
     - Wires (115 polygons) and via pads
   * - 49/0
     - Via3.drawing
     - 73 Via3 cells
   * - 50/0
     - Metal4.drawing
     - Wires (45 polygons) and via pads
   * - 66/0
     - Via4.drawing
     - 17 Via4 cells
   * - 67/0
     - Metal5.drawing
     - Wires (8 polygons) and via pads

The via counts are the cells added and removed together. TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged, as are all pin and label
shapes, and no partition, standard cell or SRAM master differs. The same
comparison of release 1.2's top with the base's fails, as it must, on eight
base layers, Activ, GatPoly and Cont among them (``make
handoff-1-3-layers-bad``).

So against the base's masks the change needs new Metal1 to Metal5 and Via1
to Via4 masks. Note that the base itself is a new layout from the diffusion
up, so a chip that moves from release 1.2 to release 1.3 needs a whole new
mask set. The saving is for changes made later on the base.

Spares left
===========

Each group holds twelve spare cells (``sg13g2_nand2_1``, ``sg13g2_nand4_1``,
``sg13g2_nor2_1``, ``sg13g2_nor4_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
two ``sg13g2_sdfrbpq_1``) and five tie cells. A spare is free while its
output drives nothing. ``make handoff-1-3-spares`` counts them in the final
DEFs of the base's partition and of the changed top, and gives each group's
place as the mean of its cells' origins.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Level
     - Groups (place in um)
     - Spares
     - Free
     - Used by the change
   * - ``drz_band``
     - 15, in the normalizers (4), overlap unit (4), crossbar (3), bank
       accumulators (2) and coordinate generator (2)
     - 180
     - 180
     - None
   * - ``drz_top``
     - ``regs_1`` (259.3, 2,055.4)
     - 12
     - 10
     - NAND4, NOR4
   * - ``drz_top``
     - ``regs_2`` (220.6, 2,106.1)
     - 12
     - 10
     - NAND4, MUX2
   * - ``drz_top``
     - ``regs_3`` (269.1, 2,162.8)
     - 12
     - 8
     - NAND4, NOR4, AOI21, INV
   * - ``drz_top``
     - ``regs_4`` (308.7, 2,219.2)
     - 12
     - 10
     - NAND4, NOR4
   * - ``drz_top``
     - ``regs_0``, ``sequencer_0`` and ``_1``, ``out_0`` and ``_1``,
       ``stream_in_0``
     - 72
     - 72
     - None

The top keeps 110 of its 120 spares. Of the kinds that the change drew on,
the top has 6 NAND4, 7 NOR4, 9 AOI21, 9 INV and 9 MUX2 left, of which the
register file's five groups hold one NAND4 (in ``regs_0``), two NOR4 and
four each of the AOI21, INV and MUX2. Every other kind is free in all ten
groups. Each of the four partitions keeps all 180 of its spares.

Scan
====

The chains keep release 1.2's pins, clocks, lengths and order, flop for
flop (``make handoff-1-3-chains``, which follows each chain through the
final DEFs of release 1.2 and release 1.3). The base was placed with spares
from release 1.2's placement and not stitched again, and the change
reconnects no scan pin. The partition's eight chains hold 288, 288, 289,
288, 288, 289, 288 and 289 flops, and the top's own chains 223, 224 and 224
on ``clk`` and 136 on ``clk_ring``. The same comparison of release 1.1's
top with release 1.2's, which was stitched anew, fails, as it must (``make
handoff-1-3-chains-bad``).

The chip's description of the chains therefore stays as for release 1.2.
Its test patterns do not, because the change put new logic between the
count and address registers and the counter and read-data registers. The
captured values of those flops must be predicted from release 1.3's
netlist.

The spare flops are scan flops with ``SCE`` and ``SCD`` tied low, outside
the chains. A later change that uses one stitches it into the nearest chain
in metal, and that chain then grows by one flop. Release 1.3's change uses
no spare flop.

Timing models
=============

The models have the same arcs as release 1.2's at every corner, 558 at the
top and 169 at the partition. The comparison reads each new table at the
indices of the old one, and the largest change of any value is given below
(``make handoff-1-3-compare``).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``drz_top`` against 1.2
     - ``drz_band`` against 1.2
     - ``drz_top`` against the base
     - ``minimum_period`` of ``clk`` at the top, 1.2, base and 1.3
   * - Slow
     - 0.577 ns
     - 0.241 ns
     - 0.157 ns
     - 5.035, 5.247 and 5.404 ns
   * - Typical
     - 0.348 ns
     - 0.211 ns
     - 0.091 ns
     - 3.175, 3.294 and 3.385 ns
   * - Fast
     - 0.224 ns
     - 0.177 ns
     - 0.036 ns
     - 2.145, 2.206 and 2.242 ns

Most of the change comes with the base's new layout. At the top it is
largest in the clock-to-output arc of ``scan_out[9]``, and at the partition
in the setup arcs of ``in_drain_address``. Against the base, the change
moves the top's ``minimum_period`` of ``clk`` by 0.157 ns, since it
lengthens the path into the abort counter, and no other arc by more than
0.012 ns. That is still 2.29 ns inside the
7.692 ns period at the slow corner. The partition's ``minimum_period`` of
``clk`` is 7.613 ns at the slow corner (7.546 ns in release 1.2). A chip
built around release 1.2 must be timed again with release 1.3's models.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - Setup, func, slow
     - Hold, fast
     - Setup, shift, slow
     - Power, typical
   * - Base partition (``make signoff-band-1-3``)
     - +0.159 ns
     - +0.071 ns
     - +22.521 ns
     - 39.20 mW
   * - Base top (``make signoff-top-1-3``)
     - +1.227 ns
     - +0.078 ns
     - +4.042 ns
     - 161.56 mW
   * - Changed top (``make signoff-eco-1-3``)
     - +1.227 ns
     - +0.078 ns
     - +3.921 ns
     - 161.56 mW

All three pass the whole sign-off with ``--record`` (runs R27 and R28) and
``--release`` (run R29). The partition's worst setup path is the SRAM read
of ``g_bank[0]`` into ``read_data[4]``, and the top's is ``s_axis_tuser``
into the sequencer. The flat timing of both levels together gives +0.158 ns
and +0.071 ns in func (``make check-flat-1-3``), and the skew at port
registers across the hierarchy is 0.207 ns at most (``make
check-port-skew-1-3``).

The change's top timed from ``build/handoff_1_3`` alone (``make
handoff-1-3-sta``) agrees with its sign-off within 0.048 ns (bound 2% of
the period, 0.154 ns)::

    corner   check   hand-off  sign-off    diff  bound 0.154 ns
    slow     setup     1.1788    1.2266 -0.0478  ok
    slow     hold      0.2461    0.2343 +0.0118  ok
    fast     setup     2.7361    2.7093 +0.0268  ok
    fast     hold      0.0573    0.0778 -0.0205  ok
