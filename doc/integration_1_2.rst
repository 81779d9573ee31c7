========================================
Drizzle stacker integration, release 1.2
========================================

Release 1.2 is the 130 MHz speed grade of release 1.1. The RTL and the
synthesized netlists are release 1.1's (the partition's is release 1.0's),
and both levels were placed and routed anew for a 7.692 ns core clock. The
block does exactly what release 1.1 does, cycle for cycle: on the sustained
workload and on a run with aborted tiles, release 1.2's netlists give the
same output beats and ring bytes as release 1.1's, the read data of every
register included (``make regress-130``). Everything that these notes do
not mention is as "Drizzle stacker integration" describes it for release
1.1.

Hand-off
========

``make handoff-1-2`` collects the views in ``build/handoff_1_2``, made and
checked as release 1.0's are. The folder holds the same 26 files as
release 1.1's hand-off, with these notes as a 27th, and every file comes
from the 130 MHz layouts. ``make handoff-1-1`` still builds release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Files
     - Against release 1.1
   * - ``drz_top.lef``, ``drz_band.lef``
     - The same outline, pins, pin shapes and supply pins. The antenna
       figures of the pins differ, because the routing is new.
   * - ``drz_top.gds``, ``drz_band.gds``, ``drz_top.v``, ``drz_band.v``,
       ``drz_top_pg.v``, ``drz_band_pg.v``, ``*.spef``
     - New layouts of the same netlists
   * - ``drz_top_{slow,typ,fast}.lib``, ``drz_band_{slow,typ,fast}.lib``
     - The same arcs, with new values (see Timing models)
   * - ``drz_top_func.sdc``, ``drz_band_func.sdc``
     - The 130 MHz functional constraints
   * - ``drz_top_shift.sdc``
     - Shift at 25 MHz as before, with the clock crossings bounded to
       7.692 ns
   * - ``drz_band_shift.sdc``
     - Release 1.0's shift constraints on the new layout
   * - ``port_table.rst``, ``integration.rst``
     - Unchanged
   * - ``integration_1_2.rst``
     - These notes

Outline, pins and power hookup
==============================

The abstracts of both releases were compared by script
(``make handoff-1-2-compare``), which fails on any change of the outline or
of a pin's direction, use or shapes.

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
     - 67
   * - ``drz_band``
     - 2,208 x 790.02 um, the same
     - 126, the same
     - 343, the same
     - 27

The supply pins (the TopMetal2 strap ends of ``VDD`` and ``VSS``) are among
the pins compared, so both grades take the same power hookup, and a chip
floorplan and grid built for release 1.0 or 1.1 take release 1.2 without a
change. The chip's antenna check of the nets that cross the block's edge
must read release 1.2's ``drz_top.lef``.

The supply current rises with the clock. Release 1.2's sign-off gives
162.1 mW on the sustained workload at the typical corner, against
142.4 mW for release 1.1 at 115 MHz, and a static drop of 0.214% on ``VDD``
and 0.201% on ``VSS`` for the block, the partition's and the top's added,
within the specification's 3% per rail.

Clocks
======

Only the core clock changes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Functional
     - Scan shift
     - Release 1.1
   * - ``clk``
     - 130 MHz (7.692 ns)
     - 25 MHz (40 ns)
     - 115 MHz (8.695 ns), shift 25 MHz
   * - ``clk_ring``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - The same

The two clocks stay asynchronous, and the constraints now bound each
crossing to 7.692 ns with no hold check. The delay from ``rst_n`` and
``rst_ring_n`` to the reset pins inside is bounded to one ``clk`` period of
the mode (7.692 ns in func, 40 ns in shift). The insertion delays of the
new clock trees are in the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. At the slow corner and the tables' least input
slew they are 1.88 to 2.19 ns on ``clk`` and 1.15 to 1.31 ns on ``clk_ring``.

Port budgets
============

The stream and ring budgets keep their values, so the chip's side of each
path is the same as for release 1.1 and the block's side is 1.003 ns
shorter. The scan budgets are 10% of the chain's clock period, as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Release 1.2
     - Release 1.1
   * - West stream, ``s_axis_tready``
     - 3.7 / 0 ns
     - 3.7 / 0 ns
   * - East stream
     - 3.3 / 0 ns
     - 3.3 / 0 ns
   * - Ring
     - 16.0 / 0 ns
     - 16.0 / 0 ns
   * - ``scan_in[34:0]``, ``scan_out[34:0]``, func
     - 0.769 / 0 ns
     - 0.8695 / 0 ns
   * - Scan, shift, and ``scan_in[35]``, ``scan_out[35]``
     - 4.0 / 0 ns
     - 4.0 / 0 ns

The partition's ``in_*`` and ``out_*`` pins now get 3.077 ns outside (40%
of the period), which matters only where the partition is used outside
this top.

Timing models
=============

The models have the same arcs as release 1.1's at every corner, 558 at the
top and 169 at the partition. Their tables have other indices, since they
follow the new drivers, so the comparison reads each new table at the
indices of the old one. The largest change of any value is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``drz_top``
     - ``drz_band``
     - Where (top)
   * - Slow
     - 1.714 ns
     - 0.478 ns
     - Setup of ``scan_en`` against ``clk_ring``
   * - Typical
     - 1.263 ns
     - 0.326 ns
     - The same
   * - Fast
     - 0.891 ns
     - 0.232 ns
     - The same

At the top and the slow corner, clock-to-output arcs change by up to
0.803 ns, hold arcs by up to 0.743 ns and the clock tree paths by up to
0.248 ns. ``scan_en`` is static in functional operation, so its setup arcs
constrain only the tester. A chip built around
release 1.1 must be timed again with release 1.2's models.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``drz_top``
     - ``drz_band``
   * - Setup, func, slow (worst slack)
     - +1.303 ns
     - +0.179 ns
   * - Hold, func, fast (worst slack)
     - +0.114 ns
     - +0.065 ns
   * - Setup and hold, shift
     - +4.165 ns, +0.114 ns
     - +22.509 ns, +0.065 ns
   * - Sign-off run
     - R24, and R25 with --release
     - R24, and R25 with --release

The top timed from ``build/handoff_1_2`` alone (``make handoff-1-2-sta``)
gives setup and hold at the slow and fast corners within 0.028 ns of
the sign-off, against a bound of 2% of the period (0.154 ns).

Scan
====

The chains keep their pins and clocks. The partition's chains have the
same lengths as before. The top's chains were stitched anew with
ABORT_COUNT's 16 flops among them, so its three ``clk`` chains hold 223,
224 and 224 flops (218, 218 and 219 in release 1.0's layout) and the block
has 10,035 scan flops in all (``build/drz_top_130/scan_chains.rpt``). The
longest chain still has 289 flops. Release 1.1's layout had 218, 234 and
219 on ``clk``. Since both levels were placed and stitched anew, the order
of the flops in every chain differs from release 1.1's, and the chip needs
scan patterns of its own for release 1.2.
