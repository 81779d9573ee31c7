==============================================================
R39: release 1.5 laid out again, the core reset synchronizer
==============================================================

Two changes of the RTL after R37 and R38 (every controller flop now takes
the partition's reset, and ``s_axis_tready`` stays low through a
self-test's closing clear) made both levels run again from synthesis with
``make synth-1-5 layout-1-5``. The partition reached GDS as before. The
top failed twice before a region for the core reset synchronizer, in the
scripts of this record's commit, placed it where R38's placement had put
it by chance.

Synthesis
=========

.. list-table:: Synthesized netlists
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - R37, R38
     - R39
   * - Partition cells, cell area (um2)
     - 14,810, 238,301
     - 14,819, 238,037
   * - Partition flops
     - 2,351
     - 2,351
   * - Top cells, cell area (um2)
     - 1,646, 48,936
     - 1,638, 48,812
   * - Top flops on clk, on clk_ring
     - 705, 136
     - 705, 136

Partition
=========

The floorplan is R37's but for 0.96 um of width (die 2,222.40 x 790.02 um,
1,755,740 um2), and the controller's region holds its 43 registers in
125.7 x 41.9 um as before::

    sram check: worst clock slew 0.077 ns (limit 0.100), worst clock difference 0.0001 ns (limit 0.050),
      worst enable margin 7.109 ns, worst read-data load 8.0 fF (limit 10.0)

.. list-table:: Flow's stage report of the partition (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +1.124
     - -0.435
     - -0.175
     - 17,387, 51.7%
   * - Clock tree and repair
     - +1.167
     - +0.231
     - +0.100
     - 18,104, 52.4%
   * - Global route (overflow 0)
     - +1.062
     - +0.242
     - +0.100
     - 18,294, 52.5%
   * - Detailed route (0 DRC, 0 antenna)
     - +1.090
     - +0.223
     - +0.086
     - 18,294, 52.5%

By class at placement and routed (``make place-1-5-paths paths-1-5-band``)::

    PATHS sram_read_b         1.205 (placed)   1.151 (routed)
    PATHS divider             1.124            0.971
    PATHS bist_port_a         6.736            5.197  u_mbist.odd_bits -> g_bank[1]...u_macro/A_BIST_DIN[31]
    PATHS bist_port_b         6.601            6.200
    PATHS mbist_compare       4.556            4.550
    PATHS mbist_registers     2.522            3.087
    PATHS reset_recovery      3.207            2.876

Failed attempt: the synchronizer in the east column
===================================================

With R38's scripts the top stopped in the held-port stage::

    held_ports: test_mode tree of 6 buffers on 7 nets, largest fanout 3
    held_ports: worst slew on the trees 5.349 ns, 3 limits missed
    _1119_/S                                2.507    5.349   -2.841 (VIOLATED)
    Error: held_ports.tcl, 160 held_ports: 3 slew, load or fanout limits missed on the held ports' trees

``_1119_`` is the test bypass mux of the core's reset synchronizer
(``u_reset_sync``). Global placement had put the synchronizer and the mux
in the east column at (2917, 1927), where they are nearer the output
stage's many reset pins, so test_mode's net ran from the west column across
the stack. Repair cannot buffer it there: the estimate leads the wire
round the partitions and no buffer can sit on them or in the channels. In
R38's placement the same mux lay in the west column at (435, 1164), with
the ring node's two bypass muxes, and test_mode's tree of 12 buffers kept
to that column. Nothing holds it there, so a changed netlist moved it.

Failed attempt: the synchronizer in the south-west corner
=========================================================

A region of the synchronizer's two flops and its bypass mux (found as the
test_mode load that another input joins to a synchronizer flop) was put in
the west column's south corner, beside the reset and test_mode pins. The
held-port stage then passed (9 buffers, 0.979 ns), but the synchronizer's
reset reached the north-east of the die late. Placement ended at +0.435 ns
and the tree at -2.471 ns, both on reset recovery::

    path 0.435 ns u_reset_sync.stages[1]$_DFF_PN0_/Q to u_sequencer.drain_flight[1]$_DFFE_PP0P_/RESET_B
    Startpoint: u_reset_sync.stages[1]$_DFF_PN0_
    Endpoint: u_stream_in.g_band[2].first_row$_DFF_PP0_
              (recovery check against rising-edge clock clk)
    -0.876   slack (VIOLATED)

The flow went on to the detailed route (-0.876 ns), which was not used.

The synchronizer in the middle of the west column
=================================================

The region now lies beside the west facing regions at the stack's middle
height (415.73 to 445.24 um across, 1,677.54 to 1,687.38 um up), where
R38's placement had the synchronizer, so its reset reaches both columns and
all four partitions alike and every test_mode load stays in the west
column::

    floorplan: region reset_sync 415.73 1677.54 to 445.24 1687.38 holds 3 cells
    held_ports: test_mode tree of 3 buffers on 4 nets, largest fanout 3
    held_ports: worst slew on the trees 1.082 ns, 0 limits missed

.. list-table:: The top's flow stage report, R38 and the three attempts here (setup at slow, ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - R38
     - East column
     - South-west corner
     - Middle of the column
   * - Placed, spares
     - +1.527
     - held-port stage stopped
     - +0.429
     - +0.973
   * - Clock tree and repair
     - +1.477
     -
     - -2.471
     - +1.321
   * - Global route (overflow 0)
     - +1.744
     -
     - -1.307
     - +1.610
   * - Detailed route (0 DRC, 0 antenna)
     - +1.912
     -
     - -0.876
     - +1.616
   * - Hold at fast, routed
     - +0.071
     -
     - +0.106
     - +0.100

By class, placed and routed (``make place-1-5-paths-top paths-1-5-top``):

.. list-table:: Worst setup slack of the top by class (ns, period 8.695)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Placement
     - Routed
   * - West pins, sequencer
     - +0.973
     - +1.636
   * - West ready, east pins
     - +2.995, +2.830
     - +3.371, +3.434
   * - Into partitions (self-test start)
     - +6.739
     - +6.417
   * - From partitions (self-test done and fail)
     - +5.419
     - +5.211
   * - Partition scan
     - +3.556
     - +4.729
   * - Register file
     - +2.321
     - +3.970
   * - Stream input
     - +3.709
     - +3.680
   * - Reset recovery
     - +2.222
     - +2.390

The placement's worst path (``s_axis_tvalid`` into the sequencer) is
0.55 ns below R38's, and routed it is 0.11 ns below.

Sign-off groups
===============

.. list-table:: ``signoff run ... --only GROUPS -j 4`` on the layouts of record
   :header-rows: 1
   :widths: 46 27 27

   * - Groups
     - Partition
     - Top
   * - timing, placement, macros, grid, routing, antenna (and frozen at
       the top)
     - pass
     - pass, frozen 0 changes in ports, pins, pin order and outline
   * - lock, size, equiv, rtl, structure, crossings
     - pass
     - pass
   * - Setup, hold (ns)
     - +1.0952, +0.0653
     - +1.6689, +0.0918
   * - drc, lvs (extra rules left out in the partition)
     - pass (2.8 and 4.1 minutes)
     - pass (13.2 and 8.1 minutes)
   * - power, ir on the sustained workload
     - pass, 35.30 mW (SRAMs 19.02), drops 0.029% and 0.031%
     - not run again (R38's 4.28 mW counts no partition)

The top was laid out once more after the region's settings were worded
anew, and gave the same DEF and GDS byte for byte. ``make
sram-check-1-5-bad`` stops on the new partition's tree as in R37, and both
pictures in ``doc/images`` are these layouts. Not run: design, bench,
coverage, mutants, gatesim, faults, levels, goals and record (a whole
run), and the top's power with its partitions' power counted.
