=======================================
R17: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit 590199e, with an empty build
folder, rebuilt both levels from the RTL to GDS, ran the whole sign-off of
the partition and then the top, and every own check, in 32 min 51 s (a CI
rehearsal ran beside it)::

    SIGNOFF PASS drz_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    17 passed, 0 failed

Every figure of both reports equals that of the release runs R14 and R16
(80 and 87 figures compared), and the record check passed at both levels,
so the released layouts are what the committed files build. The lock check
had nothing to compare in that clone, which has no locked limits beside
it; R14 and R16 compared them and passed.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Result
     - Time
   * - Both levels to GDS, with views
     - pass
     - 43 s
   * - Sign-off, partition
     - PASS
     - 804 s
   * - Sign-off, top
     - PASS
     - 1,063 s
   * - Latency, four-state reset, scan shift of both levels
     - pass
     - 3 s
   * - Flat timing (func slow +1.133 ns, func fast hold +0.048 ns)
     - pass
     - 7 s
   * - Port skew across the hierarchy (worst 0.276 ns, bound 0.5 ns)
     - pass
     - 7 s
   * - Bad cases: port skew at 0.1 ns, constraint gap at the top
     - pass
     - 4 s
   * - Floorplan and scan targets, TM2.bR, IR sum, current density
     - pass
     - 23 s
   * - sky130 reference against the IHP netlist, 1,536 beats
     - pass
     - 18 s
