=================================================
R19: first ECO of release 1.1, early clock leaves
=================================================

The first run of ``flow/eco/release_1_1.tcl`` on release 1.0's routed top
(``build/drz_top/final.odb``, R16's layout as ``make`` rebuilds it) took
two seconds. It wrote 73 cells into the database, placed them with every
released cell locked, and routed 115 nets again. The router's check found
no violation and no antenna. The change's goals had been set in the plan
before this run, from its estimate of about 70 cells. The script was its
first version, run on commit 4761997 and never committed. Commit 3d43b69
holds it with the fix below.

The sign-off's frozen check on this layout (``--only frozen``) gave::

    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    figures: cells_added=73 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=127

The first try had listed ``FILLER_*`` under ``frozen.except``, for the 147
fill cells under the new cells. The check failed it as an entry that
matches no change: its figures count no fill. The entry was removed.

The 22 layout and timing groups of the sign-off (``--only`` with all but
the function, power and record groups) then passed on this layout, DRC and
LVS included (685 s and 320 s). The figures pointed at a fault all the
same:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (R16)
     - First ECO
     - After the fix (R20)
   * - clock_skew_ns
     - 0.356
     - 0.508
     - see R20
   * - clock_slew_ps
     - 52.5
     - 73.0
     - see R20
   * - hold_slack_ns (fast)
     - 0.062
     - 0.042
     - see R20
   * - setup_slack_ns (slow)
     - 2.458
     - 2.442
     - see R20

The top's slow model (``drz_top_slow.lib``) agreed: its
``min_clock_tree_path`` on ``clk`` fell from 1.728 to 1.603 ns (rising)
and from 1.633 to 1.460 ns (falling), while the latest arrival stayed at
2.098 ns. One of the sixteen counter flops (``eco_abort_count_reg_12``) had
been hung on ``clknet_leaf_6_clk``, the nearest net of that name with a free
load. That net is no leaf: it drives the register file's two clock gates
and five buffers of the next level of the tree, and the tree gives it an
earlier edge so that the gated registers line up with the rest. A flop hung
there clocks about 0.15 ns early.

The fix leaves out every net of that name that drives anything but scan
flops. The counter then hangs on leaves 17, 18, 19, 20 and 32, and the earliest arrival in
the model is release 1.0's again (1.728 and 1.633 ns), with the latest
0.0015 ns later. The same change of the script added a repair of the paths
through the new cells at placement, with release 1.0's margins (0.05 ns
setup, 0.1 ns hold) and every released cell held as it is. With the early
leaves still in use, the new cells' paths had 0.032 ns of hold at
placement and the repair added one buffer. On the fixed hookup they had
0.193 ns, and the repair added nothing.

Not run here: the bench, coverage, mutants, power and IR, which need the
bench patch (R20).
