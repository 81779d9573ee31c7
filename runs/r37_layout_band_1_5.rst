==========================================================
R37: release 1.5's partition, synthesis to GDS
==========================================================

The first layout of ``drz_band_1_5`` (``make layout-1-5-band``) with the
scripts of commit e0eb96a: the released stage scripts at 115 MHz with
release 1.5's settings, release 1.3's spare stage right after placement,
the new SRAM check after the tree and the ECO stage of release 1.4. The
whole level took a few minutes on eight threads.

Synthesis
=========

First synthesis of the patched copy (``make synth-1-5``), beside release
1.0's partition netlist, which release 1.3's base also lays out:

.. list-table:: Synthesized partition
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0
     - Release 1.5
   * - Cells
     - 14,499
     - 14,810
   * - Logic cells
     - 14,232
     - 14,464
   * - Cell area (um2)
     - 233,339
     - 238,301
   * - Flops
     - 2,307
     - 2,351

The 44 new flops are the controller's 43 (``u_mbist``) and the register of
``in_mbist_start``. The controller keeps one register for the even and one
for the odd bits of the test write data, so 43 flops drive every test pin
of the four macros, against the plan's estimate of about 300. The 1,024 tie
cells of the released test pins are gone, and the cell area grew by
4,962 um2. Synthesis estimated the clock met with 0.10 ns to spare after
layout.

Floorplan
=========

The released floorplan with the height kept::

    floorplan: cells 238352 um2, SRAMs 602601 um2, core 2213.8 x 782.5 um (1.73 mm2, aspect 2.83)
    floorplan: SRAM channel 279.72 um, margins south 29.71 north 33.49 um
    floorplan: die 2223.36 x 790.02 um, 1756499 um2 (limit 1820000), aspect 2.814
    floorplan: region mbist 1048.86 372.17 to 1174.55 414.07 holds 43 registers

The die is 15.36 um wider than release 1.0's 2,208 um and 63,500 um2 under
the locked limit. The controller's registers are held in a region of
125.7 x 41.9 um in the middle of the SRAM channel, between the control
and address pins of the four macros and clear of the read-data keep-outs.

Failed attempt: a region of 400 x 120 um
========================================

The first settings gave the region a fixed 400 x 120 um. Placement met
every class (worst +1.161 ns, global route +1.136 ns, no overflow), but
the placement picture showed that region almost empty. The placer keeps
every other cell out of a region, so its 43 registers held 48,000 um2 of
the channel, where the bank accumulators would otherwise sit. The region
is now sized from the registers' area (40% density, three times as wide
as high). Both placements by class, slow corner, ideal clocks and
estimated wires (``make place-1-5-paths``):

.. list-table:: Worst setup slack by class at placement (ns, period 8.695)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - 400 x 120 um
     - 125.7 x 41.9 um
   * - SRAM port B read
     - +1.207
     - +1.206
   * - BIST port A (test write pins)
     - +6.277
     - +6.307
   * - BIST port B (test read pins)
     - +6.509
     - +5.995
   * - Compare, read data to fail flops
     - +4.177
     - +4.353
   * - Controller registers
     - +2.646
     - +2.362
   * - Read-modify-write from ``read_data``
     - +1.950
     - +1.742
   * - SRAM port A inputs
     - +2.567
     - +2.456
   * - Divider
     - +1.161
     - +0.954
   * - Overlap
     - +1.567
     - +1.560
   * - Coordinates
     - +1.718
     - +1.714
   * - Input ports, output ports
     - +3.686, +3.001
     - +3.744, +2.774
   * - Reset recovery
     - +2.706
     - +1.277

The SRAM read and the self-test classes are positive by far more than 5%
of the period, so the floorplan was kept. The divider and the reset
recovery moved with the placement and stay over 0.9 ns. Placement used
51.6% of the core, the read-data registers sit 23.7 to 27.5 um from their
pins, and the spare stage placed release 1.3's 15 groups (255 cells) with
released cells moved 11.0 um at most.

Tree and SRAM check
===================

The tree put all four clock pins of each macro on one leaf net (for
example ``clknet_leaf_97_clk`` on ``g_bank[0]``), as the plan has it::

    sram check: worst clock slew 0.057 ns (limit 0.100), worst clock difference 0.0001 ns (limit 0.050),
      worst enable margin 6.918 ns, worst read-data load 7.8 fF (limit 10.0)
    sram check: pass

``make sram-check-1-5-bad`` gives the check this tree with one macro's
``A_BIST_CLK`` behind a delay cell and its ``B_BIST_EN`` behind 40. It
stops as it must::

    FAIL g_bank[0].u_bank_acc.u_sram.u_macro A_BIST_CLK against A_CLK at fast: 0.8936:0.9876 against 0.6570:0.7262 ns, differ by 0.2614, limit 0.050
    FAIL g_bank[0].u_bank_acc.u_sram.u_macro/B_BIST_EN latest arrival 28.202 ns at slow, next B_BIST_CLK edge 10.046 ns, margin -18.157

Routing
=======

.. list-table:: Flow's stage report (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +0.954
     - -0.412
     - -0.166
     - 17,229, 51.6%
   * - Clock tree and repair
     - +1.174
     - +0.160
     - +0.100
     - 18,106, 52.4%
   * - Global route (overflow 0)
     - +1.104
     - +0.217
     - +0.101
     - 18,305, 52.5%
   * - Detailed route (0 DRC, 0 antenna)
     - +1.172
     - +0.131
     - +0.070
     - 18,306, 52.5%

Global routing used 12.1% of the resources with no overflow, the tightest
gcell at 77%. The ECO stage found no input port to buffer. Routed, by class
(``make paths-1-5-band``, the flow's extraction at slow)::

    PATHS sram_read_b         1.174  g_bank[0]...u_macro/B_DOUT[28] -> g_bank[0].u_bank_acc.read_data[28]
    PATHS sram_read_b      clock slew 0.054 ns at B_CLK, 5.4 fF on the read data, register clocked 0.016 ns after the SRAM
    PATHS divider             1.071  g_bank[0].u_normalizer.divisor_4[0] -> g_bank[0].u_normalizer.remainder_5[8]
    PATHS reset_recovery      1.102  u_reset_sync.stages[1] -> emit_stage[17]/RESET_B
    PATHS bist_port_a         6.193  u_mbist.write_enable -> g_bank[2]...u_macro/A_BIST_MEN
    PATHS bist_port_b         6.253  u_mbist.read_enable -> g_bank[2]...u_macro/B_BIST_MEN
    PATHS mbist_compare       4.677  g_bank[1].u_bank_acc.read_data[27] -> u_mbist.fail[1]
    PATHS mbist_registers     2.800  u_mbist.register_expected[0] -> u_mbist.fail[1]

The read path keeps 1.17 ns, well over the 50 ps that the test read needs
beside it. ``make band-1-5-check`` passes, with eight chains of 293 to 294
flops.

Sign-off groups
===============

``signoff run signoff/drz_band_1_5.toml --only timing,placement,macros,grid,routing,antenna -j 4``::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: die_area_um2=1.7565e+06 cell_area_um2=3.062e+05 period_ns=8.695 setup_slack_ns=1.1464 hold_slack_ns=0.062004

and ``--only size,equiv,rtl,structure,crossings`` passes all five. The
decks passed on the merged GDS, the SRAM as the kit's black box and the
extra rules left out as for every partition (``--only drc,lvs``, 3.8
minutes)::

    PASS  drc          3 of 3 items passed, 154 s
    PASS  lvs          10 of 10 items passed, 226 s

``--only power,ir``, once the bench's patch had landed, on the sustained
workload (``+test=workload +seed=1``) at typical, with the partition's
TopMetal1 pins as ideal supplies::

    power total pass 35.19 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    ir drop/VDD pass 0.035333 % (at most 1.5), 0.424 mV at clkbuf_0_clk (10.8, 634.532)
    ir drop/VSS pass 0.031667 % (at most 1.5), 0.38 mV at _19074_ (751.66, 389.63)

The SRAMs take 19.0 mW of it. Power on a self-test run's own activity
was not measured here. Not run: lock, design, bench, coverage, mutants,
gatesim, faults, goals and record, which need a whole run or the bench's
own checks.
