=====================================================
R24: release 1.2, both levels laid out at 130 MHz
=====================================================

The first 130 MHz layouts of both levels, made by ``make layout-130`` at
commit f2cf366 from the released netlists with the 130 MHz constraints and
the partition's setup repair margin raised to 0.15 ns. Nothing else in the
flow changed. Each level took under half a minute from floorplan to views
on eight threads. The review's comment change to the partition's settings
(commit 9f9de12) reran every stage, and the DEF, GDS, netlist, LEF and
three models came out byte for byte the same.

Both layouts keep the released outline and pins. Their DEFs have the same
``DIEAREA`` and the same ``PINS`` section, character for character, as
release 1.0's routed partition and release 1.1's routed top, and the
sign-off's frozen check passed on both.

.. list-table:: Flow's stage report, slow setup and fast hold (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Partition, 115 MHz (R14)
     - Partition, 130 MHz
     - Top, 115 MHz (R16)
     - Top, 130 MHz
   * - Placed
     - +1.178
     - +0.206
     - +2.012
     - +1.246
   * - Clock tree and repair
     - +1.130 / +0.100
     - +0.201 / +0.100
     - +1.978 / +0.101
     - +1.240 / +0.100
   * - Global route
     - +1.096 / +0.100
     - +0.188 / +0.101
     - +2.440 / +0.104
     - +1.266 / +0.102
   * - Final
     - +1.131 / +0.068
     - +0.177 / +0.079
     - +2.596 / +0.067
     - +1.307 / +0.112
   * - Cells, utilization
     - 17,737, 52.3%
     - 17,964, 52.4%
     - 3,575, 63.1%
     - 3,498, 63.1%

The 130 MHz partition has 227 cells more than the released one, from
repair at 7.692 ns. The worst path of
each class, from ``make band-130-paths`` and ``make top-130-paths``
(slow corner, the flow's extraction)::

    PATHS sram_read_b         0.178  g_bank[2]...u_macro/B_DOUT[30] -> g_bank[2].u_bank_acc.read_data[30]
    PATHS sram_read_b      clock slew 0.040 ns at B_CLK, 4.9 fF on the read data, register clocked 0.005 ns after the SRAM
    PATHS from_read_data      0.661  g_bank[0].u_bank_acc.read_data[1] -> g_bank[0].u_bank_acc.newer_word[7]
    PATHS sram_port_a_in      1.087  g_bank[1].u_bank_acc.newer_hit -> g_bank[1]...u_macro/A_DIN[0]
    PATHS divider             0.146  g_bank[2].u_normalizer.divisor_3[3] -> g_bank[2].u_normalizer.remainder_4[0]
    PATHS overlap             0.480  u_overlap.g_corner[3].weight[1] -> u_overlap.cell_value[71]
    PATHS coordinates         0.702  u_coord_gen.row_x[1] -> u_coord_gen.x[23]
    PATHS reset_recovery      2.755  u_reset_sync.stages[1] -> g_bank[1].u_normalizer.pixel[10]/RESET_B

    PATHS west_pins           1.294  s_axis_tuser -> u_sequencer.column_remaining[3]
    PATHS east_pins           2.569  u_out.m_axis_tvalid -> m_axis_tvalid
    PATHS register_file       3.031  u_sequencer.framing_error_event -> u_regs.abort_count[15]

Against the budget (plan, section Speed grades), the read-modify-write
went from +0.078 to +0.661 ns and the divider from +0.029 to +0.146 ns by
repair, while the SRAM read stayed where the budget put it, +0.178 ns,
with a fast clock edge and a light load at the SRAM. The plan's useful
skew step was therefore not needed. Every SRAM clock pin has a leaf of its
own (8 of 8).

The whole sign-off of each level then ran with ``--record`` (commit
6240f07 for the partition, 91e55cc's inputs for the top), and both passed::

    PASS  frozen       4 of 4 items passed, 68 s
    PASS  slack        39 of 39 items passed, 38 s
    PASS  gatesim      24 of 24 items passed, 777 s
    SIGNOFF PASS drz_band_130: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       4 of 4 items passed, 68 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS drz_top_130: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition 1.0 (R14)
     - Partition 1.2
     - Top 1.1 (R20)
     - Top 1.2
   * - Setup, func, slow (ns)
     - +1.134
     - +0.179
     - +2.440
     - +1.303
   * - Hold, func, fast (ns)
     - +0.049
     - +0.065
     - +0.062
     - +0.114
   * - Setup, shift, slow (ns)
     - +22.548
     - +22.509
     - +4.752
     - +4.165
   * - Clock skew, port skew (ns)
     - 0.079, 0.043
     - 0.077, 0.048
     - 0.358, 0.197
     - 0.157, 0.079
   * - Cell area (um2)
     - 296,382
     - 298,235
     - 78,493
     - 77,119
   * - Power on the workload, typical (mW)
     - 34.55
     - 39.29
     - 142.37
     - 162.13
   * - IR drop, VDD
     - 0.037%
     - 0.045%
     - 0.145%
     - 0.169%

The partition's worst setup path at sign-off is the SRAM read of
``g_bank[2]`` into ``read_data[30]``, +0.179 ns, the same as the flow's
final report (+0.177 ns) and above its class's figure from
``flow/path_classes.tcl`` (+0.178 ns); the divider, +0.146 ns there, is
not among the sign-off's worst. The top's is ``s_axis_tuser`` into the
sequencer. Coverage and mutants are those of release 1.1's bench: the
partition caught 29 of 30 and 18 of 20 with R14's three survivors, and the
top 27 of 30 and 17 of 20 with R20's six.

The project's own checks on the 130 MHz files all passed (the ``-130``
targets of ``flow/grade130.mk``)::

    FLAT func slow setup_ns 0.179 hold_ns 0.199
    FLAT func fast setup_ns 2.661 hold_ns 0.065
    FLAT shift slow setup_ns 4.166 hold_ns 0.199
    SKEW func slow u_band1 ports    clk   207  2.148  2.403  2.291  2.370  0.222  0.500  ok
    SCAN 36 chains, 674 cycles, 0 misses
    VDD  0.045  0.169  0.214  3.000
    EM segments checked 429483, over the limit 0, unmatched 0
    TM2 pairs checked 80, violations 0

The partition's chains keep 288 and 289 flops. The top's three ``clk``
chains were stitched anew at 223, 224 and 224 flops (218, 234 and 219 in
release 1.1).
