=====================================================
R30: make signoff from a clean checkout, with 1.3
=====================================================

``make signoff`` in a fresh clone of commit 4403f4c, beside the locked
limits and with an empty build folder, rebuilt release 1.0's two levels,
release 1.1's ECO, release 1.2's two levels and release 1.3's base and
change, ran the whole sign-off of all eight layouts, and every own check,
the regressions and the three hand-offs, in 2 h 20 min::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_130: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_1_3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_1_3: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_top_1_3_eco: 32 passed; not applicable: rebuilt, faults
    105 passed, 0 failed

The lock check compared the locked files at all eight. Every figure of
``runs/signoff.csv`` for the seven later configurations equals the clean
run's, and the record check passed at all eight (release 1.0's partition
keeps its older rows, within the check's 2%, as in R26). Every GDS has the
sha256 of the working tree's build: releases 1.0 to 1.2 as recorded in
``gds_sha256.txt`` (the step ran on them), and release 1.3's base
partition, base top and changed top as f24b4bed96369c65, 84c607f931a23b58
and 2d0a6a5296c2bf91, which ``gds_sha256.txt`` now holds too.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Result
     - Time
   * - Releases 1.0 to 1.2 as in R26, their GDS against the record, the
       SRAM check's bad case
     - 61 of 61 pass
     - about 4,590 s
   * - Release 1.3: base to GDS, sign-off of both base levels
     - pass
     - 36 s, 821 s, 933 s
   * - Release 1.3: the change and its sign-off
     - pass
     - 13 s, 1,065 s
   * - Release 1.3: equivalence and its bad case, register file benches,
       proof and its bad case, bench to ABORT_COUNT's limit
     - pass
     - 3 s, 3 s, 25 s, 1 s, 0 s, 704 s
   * - Release 1.3: 17 own checks on the partition, the changed top and the
       base top, 3 floorplan and scan checks
     - pass
     - 1 to 12 s each
   * - Release 1.3: regressions and their bad cases, sky130 comparison
     - pass
     - 24 s, 2 s, 27 s, 3 s, 13 s
   * - Release 1.3: hand-off, pins and outline, layers and their bad case,
       spares, chains and their bad case, top timed from the hand-off
     - pass
     - 6 to 17 s each

After this run the step that checks the GDS against ``gds_sha256.txt`` moved
to the end of ``make signoff``, behind release 1.3's layouts, and the record
gained release 1.3's three lines; ``make release-gds`` passes on this
working tree's build with them. That order of steps has not yet run from a
clean checkout.
