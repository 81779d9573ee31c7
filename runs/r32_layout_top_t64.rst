=====================================================
R32: the 64-row derivative's top, floorplan to GDS
=====================================================

The first layout of ``drz_top_t64`` (``make layout-1-4-top``) on the views
of R31's routed partition, from the derivative's first top netlist (1,559
cells, 46,967 um2), with release 1.0's top floorplan and settings at
115 MHz and release 1.3's ten spare groups. The floorplan stage printed::

    floorplan: partition 2767.20 x 948.78 um, stack 3885.12 um high, die 3997.92 x 3999.24 um (aspect 1.000)
    floorplan: west column 605.76 um, east column 605.76 um, margins south 46.08 north 45.36 um
    floorplan: die 3997.92 x 3999.24 um, 15988642 um2 (limit 16800000), aspect 1.000

as in the plan. The ports keep release 1.1's edges and order, and the
sign-off's frozen check passed on the routed top (``PASS frozen 2 of 2``).

Failed attempt: placement density 0.60
======================================

With the released target density of 0.60 the top placed at -19.9 ns::

    setup wns -19.942 ns
    setup tns -1313.484 ns
    path -19.942 ns u_reset_sync.stages[1]$_DFF_PN0_/Q to u_out.g_band[0].holes[0]$_DFF_PP0_/RESET_B

    PATHS register_file      -0.476  u_out.g_band[0].overflow -> u_regs.overflow[0]
    PATHS reset_recovery    -19.942  u_reset_sync.stages[1] -> u_out.g_band[0].holes[0]/RESET_B

Repair itself had reached +2.03 ns. The legalizer that followed moved cells
451.7 um on average and 4,104.6 um at most, and the wire length grew by
154% (release 1.2's top: 12.2 um and 893 um). Legalizing the global
placement alone showed the cause. Global placement leaves about 190 cells
that do not belong to a facing region inside one, around the output
registers and the distribution registers, and 44 over the partitions. The
legalizer moved 112 of those in the east regions, the output registers'
clock gates and reset buffers among them, to the west column. The reset
tree of the output registers then crossed the die five times (slews up to
6.9 ns). Without the regions the same placement legalized with 14.6 um on
average. At target densities of 0.45, 0.50, 0.55 and 0.70 (scratch runs
from the same grid) no cell went from an east region to the west, and
placement repair ended at +1.86, +1.48, +1.78 and +0.12 ns. Marking the
regions exclusive at 0.60 also avoided it (+1.62 ns).

The top now places at 0.55 (commit 8fba67c), the value next to the
released one at which no cell leaves an east region. The cells that global
placement leaves over the partitions still move to a column, up to about
2 mm, and placement repair times them where they land.

Placement
=========

.. list-table:: Worst setup slack by class at placement (ns, period 8.695)
   :header-rows: 1
   :widths: 34 22 22

   * - Class
     - 0.60 (failed)
     - 0.55
   * - West pins, sequencer
     - +1.559
     - +1.756
   * - West ready
     - +3.699
     - +3.842
   * - East pins
     - +2.281
     - +2.785
   * - Into partitions
     - +6.244
     - +6.665
   * - From partitions
     - +0.660
     - +5.810
   * - Partition scan
     - +3.051
     - +3.285
   * - Register file
     - -0.476
     - +3.443
   * - Stream input
     - +3.281
     - +3.177
   * - Reset recovery
     - -19.942
     - +2.640

``make place-1-4-paths-top``, slow corner, ideal clocks and estimated
wires, the partition by its slow model. The spare stage placed its groups
with released cells moving 16.8 um at most.

Tree and routing
================

.. list-table:: Flow's stage report (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +1.756
     - +0.382
     - +0.128
     - 2,706, 66.8%
   * - Clock tree and repair
     - +1.366
     - +0.349
     - +0.100
     - 3,412, 66.9%
   * - Global route (overflow 0)
     - +1.288
     - +0.228
     - +0.102
     - 3,981, 66.9%
   * - Detailed route (0 DRC, 0 antenna)
     - +1.433
     - +0.281
     - +0.089
     - 3,981, 66.9%

Global routing used 2.7% of the resources, the tightest gcell at 61%. The
ECO stage found no input port to buffer. ``signoff run --only
slack,electrical``::

    PASS  slack        45 of 45 items passed, 23 s
    PASS  electrical   19 of 19 items passed, 23 s
    figures: period_ns=8.695 setup_slack_ns=1.3643 hold_slack_ns=0.096244

Routed, by class (``make paths-1-4-top``)::

    PATHS west_pins           1.312  s_axis_tuser -> u_sequencer.row_remaining[4]
    PATHS reset_recovery      3.099  u_reset_sync.stages[1] -> u_stream_in.g_band[0].header_index[0]/RESET_B
    PATHS from_partitions     5.656  u_band0/out_valid -> u_out.g_band[0].u_gate.u_cell/GATE

The routed top has 3,981 cells of its own, 84,179 um2.

An earlier routed top, laid out on the partition's views before R31's ECO
stage, failed the electrical check on the slew of ``test_mode``::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst _1047_/S 3.094 ns (at most 2.507), u_band1/test_mode 2.598 ns (at most 2.504)

The flow holds ``test_mode`` by case analysis, so no repair ever sees that
net, which runs past all four partitions. In the top of record a repair
buffer happens to split it, and the check passes, but nothing in the flow
makes sure of that. This stays a weakness of the flow.

Not run here: the whole sign-off, DRC and LVS decks, IR drop, flat timing
across the hierarchy and the project's own checks.
