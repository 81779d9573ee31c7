==============================================================
R33: the derivative's top, a tree for test_mode by design
==============================================================

The 64-row derivative's top (``drz_top_t64``) laid out again with
``make layout-1-4-top`` on 8 threads, on R31's partition views, with one
new stage between placement repair and the spares. Floorplan, global
placement and placement repair are R32's and give the same figures.

test_mode's net
===============

Both modes hold ``test_mode`` by case analysis, and repair leaves the net
of a held port as it is. The net runs from its south pin past the west
edges of all four partitions to the reset bypass muxes of the ring node
(west column) and of the core's reset synchronizer (east column, 2.8 mm
across a channel). An earlier top failed sign-off on its slew::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _1047_/S 3.094 ns (at most 2.507), u_band1/test_mode 2.598 ns (at most 2.504)

R32 passed only because timing repair had rebuilt part of the logic there
and left three buffers on the net (``rebuffer207`` to ``rebuffer209``),
and a later repair a fourth. With the case analysis lifted, R32's placed
database still reads::

    _1047_/S                                2.507    3.154   -0.646 (VIOLATED)
    rebuffer208/X                           0.600    0.631   -0.031 (VIOLATED)

The new stage (``flow/release_1_4/held_ports.tcl``, ports listed in the
top's settings as ``held_port_trees``) lifts the case analysis of
``test_mode`` for one ``repair_design`` call, with every other cell and net
marked dont_touch for that call and the marks taken off after it. The
constraints are then read again, the new buffers legalized, and the stage
stops if any pin of the tree still misses a slew, load or fanout limit::

    held_ports: repair added or resized 18 cells on the trees and 0 off them, and removed 0
    held_ports: test_mode tree of 21 buffers on 22 nets, largest fanout 3
    held_ports: worst slew on the trees 2.293 ns, 0 limits missed

The 2.293 ns is the placement estimate at ``_1047_/S``, at the end of the
channel crossing. Channels have no rows, so one ``sg13g2_buf_16`` drives
that wire, as it does every other west-to-east net of the top. Routed and
extracted at the slow corner (case lifted), the tree's slews are 0.426 ns
at ``u_band0/test_mode``, 0.363 ns at ``_1047_/S``, 0.121 ns or less
elsewhere. None of its buffers joined a facing group.

The other held port, ``scan_en``, is freed by the flow from the clock tree
on and repaired there. ``rst_n`` and ``rst_ring_n`` are held in neither
mode and are timed by their set_max_delay, so repair buffers them as any
other net (27 and 20 buffers here, worst slews 0.349 and 0.083 ns).

``make held-ports-1-4-bad`` gives the stage R32's placed database with the
whole of test_mode's tree marked dont_touch. The repair can change nothing,
and the stage stops as it must::

    held_ports: worst slew on the trees 3.154 ns, 2 limits missed
    Error: held_ports.tcl, 160 held_ports: 2 slew, load or fanout limits missed on the held ports' trees

The ECO stage's routing guard
=============================

``make eco-1-4-guard-bad`` lays a Metal2 obstruction over the D pin of one
output register in the top's detailed route and runs the ECO stage on it.
The router cannot clear it and the guard stops the stage::

    bad input: Metal2 obstruction over u_out.g_band\[0\].holes\[0\]$_DFF_PP0_/D
    Violations left: 2 Short on Metal2.
    Error: eco.tcl, 110 eco: 2 routing and 0 antenna violations after the repair

Cells over the partitions
=========================

Global placement of the top (target 0.55) leaves 83 cells over the
partitions. 68 are buffers of global placement's own timing repair (it
keeps 4,750 um2 of them, GPL-1013), on nets that run past the stack: rst_n and test_mode from the south pins to
each partition's west pins and to the reset synchronizer in the east
column, scan_en, the stream input's broadcast nets to the four west
regions, and four control nets between u_out and the register file. These
buffers are put on the nets' Steiner points, which lie over the
partitions, and placement then stops (GPL-1010, overflow 0.107 for a
target of 0.100) before density has pushed them out. The partitions are
fixed blocks in its density map already, but a few cells in a block's
bins are a small share of the overflow. The other 15 are input registers
of bands 2 and 3, up to 570 um inside the stack's west edge. The
legalizer moves each to the nearest column, 0.4 to 1.6 mm, and placement
repair times them there.

Scratch runs from the same power grid database, legalizing the global
placement alone, show the same at the released target and with the
regions made exclusive, and show that the buffers are global placement's
own:

.. list-table:: Global placement of the top, legalized alone
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Run
     - Cells over partitions
     - Of these, buffers
     - Cells moved over 100 um
     - Farthest move (um)
   * - 0.55, as the flow
     - 83
     - 68
     - 118
     - 1,608
   * - 0.60
     - 46
     - 42
     - 130
     - 1,558
   * - 0.55, regions exclusive
     - 22
     - 22
     - 88
     - 1,307
   * - 0.55, no repair in global placement
     - 1
     - 0
     - 5
     - 1,460

No region, blockage or padding removes these cells, because the partitions
already are hard blocks to the placer and the regions (inclusive or
exclusive) do not keep other cells out of them in global placement (128 to
253 such cells in these runs, each legalized within 132 um). Turning off
global placement's own repair only moves the problem: placement repair's
buffers then take the same far moves (+1.728 ns, farthest move 2,051 um,
against +1.756 ns and 2,062 um). Nothing was changed for it.

The farthest move of the flow's own placement repair (2,062 um) has a
second cause. Repair buffers can join the facing group of the register
whose net they split, and the legalizer then pulls them into that region.
``load_slew987``, on the scan_out[34] net of a u_band0 output register,
was put at (3890, 1317) by repair and moved into the south-west corner of
region u_band0_east at (3505, 2994). Five buffers of the two repairs
joined groups in this placement. At 0.60 one such buffer moved 258 um, and
placement repair ended at +1.565 ns. R32's failure at 0.60 (122 cells
moved up to 4.2 mm) did not come back on the current partition views, so
its cause could not be read from a layout. The density stays 0.55.

Figures
=======

.. list-table:: Before (R32) and after, flow's stage report and sign-off (ns)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R32
     - R33
   * - test_mode tree, buffers
     - 4
     - 21
   * - test_mode, worst slew routed, case lifted
     - 0.636
     - 0.426
   * - Placed: setup slow, hold slow, hold fast
     - +1.756, +0.382, +0.128
     - +1.756, +0.382, +0.128
   * - Clock tree: setup slow
     - +1.366
     - +1.633
   * - Global route: setup slow, overflow
     - +1.288, 0
     - +1.543, 0
   * - Detailed route: setup slow, hold slow, hold fast, DRC
     - +1.433, +0.281, +0.089, 0
     - +1.615, +0.320, +0.101, 0
   * - Cells, cell area (um2)
     - 3,981, 84,179
     - 4,031, 85,730
   * - Sign-off setup slack, hold slack
     - +1.3643, +0.0962
     - +1.5919, +0.0988

The tree is on no timed path. The layout differs from the spare stage on,
and the slack moved with it by chance. ``signoff run
signoff/drz_top_t64.toml --only slack,electrical,frozen -j 4``::

    PASS  frozen       2 of 2 items passed, 31 s
    PASS  electrical   19 of 19 items passed, 35 s
    PASS  slack        45 of 45 items passed, 35 s
    figures: period_ns=8.695 setup_slack_ns=1.5919 hold_slack_ns=0.098826

The worst slew in the electrical check is now 1.128 ns at
``u_reset_sync.stages[0]$_DFF_PN0_/D`` (limit 2.507). Routed worst paths by
class (``make paths-1-4-top``): west pins +1.547, reset recovery +3.497,
from the partitions +5.555 ns.

The partition was not laid out again. Releases 1.0 to 1.3 run no changed
script, and their GDS files still match ``runs/gds_sha256.txt``. Not run:
the whole sign-off, DRC and LVS, IR drop, flat timing across the hierarchy,
the equivalence steps on the new routed netlist, the project's own checks,
and the routed picture in ``doc/images``, which is still R32's.
