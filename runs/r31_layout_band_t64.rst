=========================================================
R31: the 64-row derivative's partition, floorplan to GDS
=========================================================

The first layout of ``drz_band_t64`` (``make layout-1-4-band``) from the
derivative's first netlist (14,494 cells, 234,310 um2 read by the
floorplan), with the plan's floorplan: the released 2 x 2 block of
1024 x 32 SRAMs, a 140 um channel and 15 um to the core's edges. The flow
is the released stage scripts at 115 MHz (commit ea59591), release 1.3's
spare stage right after placement and the SRAM check after the tree. The
whole level takes under half a minute on eight threads.

The floorplan stage printed::

    floorplan: cells 234310 um2, SRAMs 1056669 um2, core 2757.6 x 941.2 um (2.60 mm2, aspect 2.93)
    floorplan: SRAM channel 139.86 um, margins south 15.31 north 15.31 um
    floorplan: die 2767.20 x 948.78 um, 2625464 um2 (limit 2660000), aspect 2.917

which are the plan's figures. Held to 2,600,000 um2 in a scratch copy of
the settings, the same stage stopped with ``die area 2623187 um2 exceeds the
locked 2600000 um2`` on a hand-edited stand-in netlist.

Failed attempt: spare keep-outs of 60 um
========================================

With release 1.3's keep-outs, which reach 60 um from each SRAM's read-data
pins, placement itself was good (+0.318 ns), but the spare stage stopped::

    spares: 15 groups, 255 cells
    spares: released cells moved 10.08 um at most (_16986_), 0 read-data registers moved
    spares: spare_bank_acc_0_flop_reset lies in a read-data keep-out
    ...
    Error: spares.tcl, 270 spares: 21 spare cells in read-data keep-outs

Two facing keep-outs leave 139.86 - 2 x 60 = 19.9 um of the channel, five
rows, and the accumulators fill those rows. The group of the bank
accumulators that was moved there was legalized into the sixth row, 3.3 um
into the north keep-out, and two crossbar groups likewise. A group of the
overlap unit whose median lay just west of a south keep-out reached 37 um
into it, since the stage moves a group only when its median point lies in a
keep-out. The plan had counted 4.3 um to spare for a group of two rows in an
empty strip.

The keep-outs now reach 45 um (commit 8fba67c). That covers the 43 um of
read-data wire that the SRAM check's 10 fF allows, and the read-data
registers sit 22.6 um from their pins at most. The strip between facing
keep-outs is then 49.9 um, and the stage passed with the same groups and
the same bound on moved cells.

Placement
=========

Setup at the slow corner by class on the placement with spares
(``make place-1-4-paths``, ideal clocks and estimated wires), the SRAM read
first:

.. list-table:: Worst setup slack by class at placement (ns, period 8.695)
   :header-rows: 1
   :widths: 40 15 45

   * - Class
     - Slack
     - Worst path
   * - SRAM port B read
     - +0.318
     - ``g_bank[1]`` ``B_DOUT[0]`` to ``read_data[0]``
   * - Read-modify-write from ``read_data``
     - +1.272
     - ``g_bank[3].u_bank_acc.read_data[1]`` to ``newer_word[1]``
   * - SRAM port A inputs
     - +1.440
     - ``newer_hit`` to ``A_DIN[6]``
   * - Divider
     - +0.357
     - ``divisor_1[1]`` to ``remainder_2[0]``
   * - Overlap
     - +0.900
     - ``frame_weight_5[3]`` to ``g_corner[3].weight[5]``
   * - Coordinates
     - +1.530
     - ``y[1]`` to ``y[23]``
   * - Crossbar
     - +2.603
     - ``tile_row[0]`` to ``bank_address[19]``
   * - Input ports, output ports
     - +4.179, +3.092
     -
   * - Reset recovery
     - +4.671
     -

Every class is positive, so the floorplan was kept. The read's +0.318 ns
matches the plan's +0.28 ns for the flow's extraction. The divider, the
worst path of synthesis at -1.40 ns, closed as in release 1.0. Placement
used 51.7% of the core (285,443 um2 of cells), the read-data registers sit
18.8 to 22.6 um from their pins, and the scan enable has a tree of 499
buffers with a largest fanout of 8. In the picture the coordinate
generator and overlap unit fill the west region, the accumulators the
channel and the normalizers the east region, as planned.

Tree, routing and the ECO stage
===============================

::

    sram check: worst clock slew 0.081 ns (limit 0.100), worst read-data load 6.5 fF (limit 10.0)

.. list-table:: Flow's stage report (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +0.318
     - -0.465
     - -0.189
     - 17,271, 51.9%
   * - Clock tree and repair
     - +0.339
     - +0.224
     - +0.100
     - 18,003, 52.3%
   * - Global route (overflow 0)
     - +0.351
     - +0.209
     - +0.100
     - 18,202, 52.4%
   * - Detailed route (0 DRC, 0 antenna)
     - +0.356
     - +0.210
     - +0.088
     - 18,202, 52.4%

Global routing used 8.6% of the resources with no overflow, the tightest
gcell at 76%.

The first ``signoff run --only slack,electrical`` on the routed level
failed on one port::

    FAIL  electrical   18 of 19 items passed, 23 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair after the tree had hung the reset synchronizer's first flop
straight on ``rst_n`` beside the port's buffer. The ECO stage on the routed
database (commit f0ebd3a) gives such a port a new buffer for all its loads
and routes the changed nets again. Its first version also counted delay
cells and inverters as logic and buffered 30 ports. It now adds one buffer,
on ``rst_n``, and the router reports no violation. After it::

    PASS  slack        39 of 39 items passed, 24 s
    PASS  electrical   19 of 19 items passed, 24 s
    figures: period_ns=8.695 setup_slack_ns=0.35398 hold_slack_ns=0.069549

Routed, by class (``make paths-1-4-band``, the flow's extraction at slow)::

    PATHS sram_read_b         0.355  g_bank[3]...u_macro/B_DOUT[2] -> g_bank[3].u_bank_acc.read_data[2]
    PATHS sram_read_b      clock slew 0.065 ns at B_CLK, 4.6 fF on the read data, register clocked 0.119 ns after the SRAM
    PATHS divider             0.364  g_bank[0].u_normalizer.divisor_1[4] -> g_bank[0].u_normalizer.remainder_2[0]
    PATHS overlap             0.984
    PATHS from_read_data      1.355

The routed level has 18,203 cells, 303,497 um2 without the SRAMs, at 52.4%
of the core.

Not run here: the whole sign-off, DRC and LVS decks, IR drop, the flat
timing across the hierarchy and the project's own checks. These are left to
the release sign-off.
