=====================================================
R26: make signoff from a clean checkout, with 1.2
=====================================================

``make signoff`` in a fresh clone of commit 1c2afa2, beside the locked
limits and with an empty build folder, rebuilt release 1.0's two levels from
the RTL, release 1.1's ECO on the rebuilt top and release 1.2's two levels
at 130 MHz, ran the whole sign-off of all five, and every own check, the
regressions and both hand-offs, in 78 min 39 s::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_130: 32 passed; not applicable: rebuilt, faults
    58 passed, 0 failed

The lock check compared the limits, the testbench and the bench patch with
the locked copies and passed at all five. Every figure of the five reports
equals that of the release runs R14, R16, R21 and R25 (80, 87, 92, 85 and
92 figures compared), except the RTL simulation's own time. The GDS of
every level has the same sha256 as the working tree's, release 1.0's as
recorded in ``release_1_0.rst`` (28fe1ca65f1e3614 and 3a2bc6bb4cf4590b)
and release 1.1's top as in R23 (3ba2380bfe0e6535), so the change to
``flow/common.tcl`` that lets a speed grade name its settings left both
releases byte for byte as they were. Release 1.1's ``eq-eco`` and
``eq-eco-bad`` ran as steps this time.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Result
     - Time
   * - Release 1.0: both levels to GDS, sign-off of both, 14 own checks
     - pass
     - 50 s, 718 s, 926 s, 47 s
   * - Release 1.1: ECO, sign-off, equivalence and its bad case, 9 own
       checks, regression against 1.0 and its bad case, sky130 comparison
     - pass
     - 15 s, 996 s, 59 s
   * - Release 1.2: both levels to GDS at 130 MHz
     - pass
     - 36 s
   * - Release 1.2: sign-off, partition and top
     - PASS, PASS
     - 815 s, 970 s
   * - Release 1.2: equivalence, 13 own checks, regression against 1.1 and
       its bad case, sky130 comparison
     - pass
     - 72 s
   * - Hand-offs of releases 1.1 and 1.2, the pin comparison and its bad
       case, the top timed from release 1.2's folder
     - pass
     - 20 s

The top timed from ``build/handoff_1_2`` alone gave the same slacks as in
R24 (setup +1.2818 and +2.7590 ns, hold +0.3500 and +0.0984 ns at slow and
fast), within 0.028 ns of the sign-off.

A CI rehearsal (``.ci/run`` in a fresh clone of the same commit, with an
empty home folder, at the same time as this run) passed 14 of 14 steps in
16 min 13 s, with release 1.2's function sign-off of both levels and the
sequencer's bench and proof among them. The locked copies are not beside
that clone, so its lock check was not applicable.
