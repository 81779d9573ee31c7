=================================================================
R44: release 1.6's partition, floorplan to GDS
=================================================================

The first layout of ``drz_band_t64_1_6`` (``make layout-1-6-band``) from
release 1.6's first netlist (14,877 cells, 239,861 um2), on six threads,
with release 1.4's partition settings and stage scripts, release 1.5's
controller region and the SRAM check of release 1.6. Each stage of the
level takes under ten seconds, and the level under half a minute.

Floorplan
=========

::

    floorplan: cells 239913 um2, SRAMs 1056669 um2, core 2772.0 x 941.2 um (2.61 mm2, aspect 2.95)
    floorplan: SRAM channel 139.86 um, margins south 15.31 north 15.31 um
    floorplan: die 2781.60 x 948.78 um, 2639126 um2 (limit 2700000), aspect 2.932
    floorplan: region mbist 1326.77 452.96 to 1455.36 495.82 holds 45 cells

These are the plan's figures: a die 14.4 um wider than release 1.4's at its
height, 2.3% under the locked area. The controller's region, 128.6 x 42.9
um, sits across the gap between the SRAM pairs, halfway up the channel and
inside the 49.9 um strip between the spare stage's read-data keep-outs.
``make floorplan-1-6-bad`` shows the stage's stops once each: held to
2,600,000 um2, with the region at an aspect of 0.3, and at the top with a
copy of release 1.4's DEF whose die is wider::

    Error: floorplan.tcl, 22 die area 2639126 um2 exceeds the locked 2600000 um2
    Error: floorplan.tcl, 64 controller region 135.54 um high does not fit the channel's rows
    Error: floorplan.tcl, 130 die 0 0 3997920 3999240 differs from release 1.4's 0 0 13997920 3999240

Failed attempt: the released spare stage
========================================

Placement repair ended at +0.319 ns, and the spare stage then stopped::

    spares: spare_overlap_3_tie_lo_4 lies in a read-data keep-out
    Error: spares.tcl, 270 spares: 1 spare cells in read-data keep-outs

The stage moves a group only when the median point of its slice lies in a
keep-out, and then lays the group out in two rows up to 45 um east of that
point. The overlap unit's fourth group had its median at (607, 514) um, at
the west mouth of the channel just in front of the north-west macro's
keep-out, which starts 45 um west of its first read-data pin at x = 652.7
um. The group's last tie cell ended at x = 653.8 um, 1 um inside. This is
the weakness that R31 met with 60 um keep-outs, and the 45 um keep-outs of
release 1.4 had only made it rarer.

The partition's spare stage is now the released one with a step before its
legalization (``flow/release_1_6/spares.tcl``): a group whose extent, not
only its median, reaches into a keep-out is moved past the keep-out's edge
away from the SRAM, as the released stage moves one whose median lies
inside. The stage then passed with release 1.4's 15 groups::

    spares: group spare_overlap_3 reached into a read-data keep-out and moved -33.97 um
    spares: released cells moved 9.12 um at most (u_coord_gen.row_step_y\[14\]$_DFF_P_), 0 read-data registers moved

Placement
=========

Setup at the slow corner by class on the placement with spares
(``make place-1-6-paths``, ideal clocks and estimated wires), the SRAM
read and the self-test's classes first, beside release 1.4's (R31):

.. list-table:: Worst setup slack by class at placement (ns, period 8.695)
   :header-rows: 1
   :widths: 44 18 18

   * - Class
     - R31
     - R44
   * - SRAM port B read
     - +0.318
     - +0.319
   * - BIST port A, port B inputs
     -
     - +6.583, +6.520
   * - Self-test compare, from the read-data registers
     -
     - +4.360
   * - Self-test registers
     -
     - +2.564
   * - Read-modify-write from ``read_data``
     - +1.272
     - +1.392
   * - SRAM port A inputs
     - +1.440
     - +2.006
   * - Divider
     - +0.357
     - +0.520
   * - Overlap
     - +0.900
     - +0.816
   * - Coordinates
     - +1.530
     - +1.334
   * - Crossbar
     - +2.603
     - +3.216
   * - Input ports, output ports
     - +4.179, +3.092
     - +3.731, +2.318
   * - Reset recovery
     - +4.671
     - +4.457

Every class is positive and the read is where release 1.4 had it, so the
floorplan was kept. The worst output port is a fail flag
(``u_mbist.fail[0]`` to ``out_mbist_fail[0]``), which crosses about 1.3 mm
from the channel to the east edge. The read-data registers sit 18.6 to 21.7
um from their pins, placement used 51.6% of the core, and the eight chains
hold 296 or 297 flops each. ``make band-1-6-check`` passes all its items.

Clock tree and the SRAM check
=============================

The first tree put three ports' clock pins on two leaves each. In each
macro of ``g_bank[0]``, ``g_bank[2]`` and ``g_bank[3]``, ``B_CLK`` had a
leaf of its own and ``B_BIST_CLK`` shared the leaf of ``A_CLK``, 1.5 um
away. The SRAM check passed, but with half its bound used::

    sram check: worst clock slew 0.053 ns (limit 0.100), worst clock difference 0.0246 ns (limit 0.050), ...

The plan takes both clock pins of a port on one leaf net. The partition's
clock tree stage (``flow/release_1_6/cts.tcl``) is now the released one
with one step after the tree is built: each BIST clock pin goes onto the
net of its port's functional clock pin, before repair. It moved three pins,
and the check then read::

    cts: 3 BIST clock pins moved onto their port's functional clock net
    sram check: worst clock slew 0.060 ns (limit 0.100), worst clock difference 0.0001 ns (limit 0.050),
      worst enable margin 7.102 ns, worst read-data load 6.8 fF (limit 10.0)

``make sram-check-1-6-bad`` puts each of the four clock pins behind a delay
cell on a macro of its own and both BIST enables of one macro behind 20,
and the check stops on all of them::

    FAIL g_bank[0].u_bank_acc.u_sram.u_macro A_BIST_CLK against A_CLK at slow: 1.3893:1.5355 against 1.9268:2.1296 ns, differ by 0.5941, limit 0.050
    FAIL g_bank[0].u_bank_acc.u_sram.u_macro/A_BIST_EN latest arrival 15.559 ns at slow, next A_BIST_CLK edge 10.084 ns, margin -5.475
    FAIL g_bank[1].u_bank_acc.u_sram.u_macro B_BIST_CLK against B_CLK at slow: 1.3900:1.5364 against 1.9271:2.1300 ns, differ by 0.5936, limit 0.050
    CHECK PASS: the SRAM check stopped on each of the four clock pins and on both late BIST enables

Routing and sign-off groups
===========================

.. list-table:: Flow's stage report (ns), beside R31's
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +0.319 (+0.318)
     - -0.397
     - -0.159
     - 17,503, 51.8%
   * - Clock tree and repair
     - +0.253 (+0.339)
     - +0.221
     - +0.100
     - 18,168, 52.3%
   * - Global route (overflow 0)
     - +0.219 (+0.351)
     - +0.225
     - +0.100
     - 18,335, 52.3%
   * - Detailed route (0 DRC, 0 antenna)
     - +0.216 (+0.356)
     - +0.190
     - +0.077
     - 18,335, 52.3%

Global routing used 9.1% of the resources, the tightest gcell at 78% just
east of the controller's region. The ECO stage found no port to buffer.
Routed, by class (``make paths-1-6-band``, the flow's extraction at slow)::

    PATHS sram_read_b         0.214  g_bank[3].u_bank_acc.u_sram.u_macro/B_DOUT[0] -> g_bank[3].u_bank_acc.read_data[0]$_DFF_P_/D
    PATHS sram_read_b      clock slew 0.058 ns at B_CLK, 4.8 fF on the read data, register clocked 0.026 ns after the SRAM
    PATHS divider             0.196  g_bank[0].u_bank_acc.newer_hit$_DFF_PP0_/Q -> g_bank[0].u_normalizer.remainder_1[5]$_DFF_P_/D
    PATHS bist_port_a         5.763  u_mbist.odd_bits$_DFF_PP0_/Q -> g_bank[2].u_bank_acc.u_sram.u_macro/A_BIST_DIN[1]
    PATHS mbist_compare       3.704  g_bank[3].u_bank_acc.read_data[5]$_DFF_P_/Q -> u_mbist.fail[3]$_DFF_PP0_/D

``signoff run signoff/drz_band_t64_1_6.toml --only timing -j 6`` (out
``build/signoff_1_6_probe_band``)::

    PASS  slack        39 of 39 items passed, 27 s
    PASS  electrical   19 of 19 items passed, 27 s
    PASS  clocks       10 of 10 items passed, 43 s
    figures: period_ns=8.695 setup_slack_ns=0.227 hold_slack_ns=0.059085

The worst setup path is the read into ``g_bank[3]``'s read-data register,
0.127 ns below R34's +0.354 ns and above the plan's worst case of +0.19 ns.
The worst hold is the write data into ``A_DIN[3]`` of the same bank at the
fast corner. ``--only placement,macros,grid,routing,antenna,size,goals``
and ``--only equiv,rtl,structure,crossings`` passed every group, and so
did the decks without the kit's extra rules, with the macros as black boxes
(``--only drc,lvs``, 3.9 minutes)::

    PASS  lvs          10 of 10 items passed, 230 s
    PASS  drc          3 of 3 items passed, 231 s

The level has 18,335 cells and 308,100 um2 of them, 52.3% of the core.

.. list-table:: Release 1.4's partition (R31, R34) and release 1.6's (ns, um2)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Die
     - 2,767.20 x 948.78, 2,625,464
     - 2,781.60 x 948.78, 2,639,126
   * - Sign-off setup, hold
     - +0.354, +0.0695
     - +0.227, +0.0591
   * - Cells, cell area
     - 18,203, 303,497
     - 18,335, 308,100

Not run here: lock, design, bench, coverage, mutants, gatesim, power, IR
drop, the kit's extra DRC rules, the faults and the record, the project's
own checks, the flat timing across the hierarchy and the equivalence steps
of the project's checker.
