=====================================================
R23: make signoff from a clean checkout, with 1.1
=====================================================

``make signoff`` in a fresh clone of commit 6d47e72, beside the locked
limits and with an empty build folder, rebuilt both levels of release 1.0
from the RTL to GDS, made release 1.1's ECO on the rebuilt top, ran the
whole sign-off of the partition, the top and release 1.1's top, and every
own check of both releases, in 44 min 51 s::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults
    31 passed, 0 failed

This time the lock check compared the limits with the locked copies and
passed at all three. Every figure of the three reports equals that of the
release runs R14, R16 and R21 (80, 87 and 92 figures compared), except the
RTL simulation's own time. The ECO's DEF, GDS and netlist have the same
checksums as those of the working tree, so release 1.1 repeats from the
committed files.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Result
     - Time
   * - Both levels to GDS, with views
     - pass
     - 48 s
   * - Sign-off, partition, and top
     - PASS, PASS
     - 714 s, 891 s
   * - Release 1.0's own checks (14 steps)
     - pass
     - 44 s
   * - Release 1.1's ECO, synthesis to views
     - pass
     - 13 s
   * - Sign-off, release 1.1's top
     - PASS
     - 929 s
   * - Release 1.1's own checks (9 steps), regression against 1.0, its
       bad case and its sky130 reference
     - pass
     - 52 s

The equivalence of release 1.1's top with the patched RTL (``make
eq-eco``) and its bad case were added to ``make signoff`` after this run
began. Run by hand in the same clone, brought to commit a6bdadd, both
passed: equivalent at ``test_mode`` 0 and 1, and release 1.0's top found
different.

A CI rehearsal before this run (``.ci/run`` in a fresh clone of commit
96d3bb4, with an empty HOME and a bare environment) passed 12 of 12 steps
in 14 min 43 s, release 1.1's function sign-off and unit benches included.
