==============================================================
R35: release 1.4's steps of make signoff from a clean checkout
==============================================================

``make signoff-1-4`` in a fresh clone of commit 787d4c9 with an empty build
folder built both levels of the derivative to GDS, ran the release
sign-off (``--release``) of ``drz_band_t64`` and then ``drz_top_t64``, then
release 1.4's own checks, regressions and hand-off, and built and checked
every recorded GDS. The 35 steps took 51 min 9 s, and 32 passed and 3
failed::

    SIGNOFF PASS drz_band_t64: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top_t64: 31 passed; not applicable: lock, rebuilt, faults
    32 passed, 3 failed

Both release sign-offs pass with the top's frozen table and both levels'
goals met and nothing pending. The partition's took 1,353 s. The record
check passed at both levels, and every figure of both runs equals R34's
except the simulator's run time (``rtl_simulation_s``), so the layouts of
record are what the committed files build. The ten GDS built in the clone
equal ``runs/gds_sha256.txt``, which covers releases 1.0 to 1.4 with
release 1.4's two.

The lock check was not applicable, because the clone stood outside the
folder that holds the locked limits. R34 compared the lock at both levels
and passed, and ``signoff lock`` on the working tree at 8096b20 gives
``LOCK PASS``, with none of the 9 locked files missing or changed.

Failures
========

The summed IR check failed as in R34. It compared the top's VSS drop as
printed in the report's text, 0.18067%, with the level's unrounded figure,
0.1806667%, and took the rounding for a rail above the level's worst.
Commit 440a395 lets a rail read from text exceed the figure by half a unit
of its last printed digit. It adds two cases under ``tests/cases/grid_ir``,
one that passes on such a rounding and one that fails on a rail 0.0003
points over, and CI now runs the grid check cases.

``regress-1-4-release`` and ``regress-1-4-bad`` stopped because release
1.3's routed netlists, which they compare with, are built only by release
1.3's steps, and this checkout ran release 1.4's steps alone. Commit 6cc031b
names those netlists as prerequisites of each run, so make builds them.

After ``git pull`` to 6cc031b in the same clone, the three failed steps and
the model regression ran again:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - At 787d4c9
     - At 6cc031b
   * - ``check-ir-sum-1-4``
     - fail
     - pass, 1 s
   * - ``regress-1-4-release``
     - fail
     - pass, 13 s
   * - ``regress-1-4-model``
     - pass
     - pass, 38 s
   * - ``regress-1-4-bad``
     - fail
     - pass, 9 s

The summed drop is 0.032% + 0.181% = 0.213% on VSS, against 3%. With the
fix, every release's summed IR check passes in the working tree's build
(``check-ir-sum``, ``-eco``, ``-130``, ``-1-3``, ``-1-3-base`` and
``-1-4``). Before the fix, in that build at 787d4c9, the steps of ``make
signoff`` for releases 1.0 to 1.3 other than their sign-offs and the
11-minute bench run to ABORT_COUNT's limit ran again with this release's
shared scripts, and all 95 passed in 456 s.

Neither fix touches a layout, a constraint or a sign-off configuration, so
the two release sign-offs above stand.

Not run here
============

Releases 1.0 to 1.3 were not signed off in this clone, and their own
checks did not run. Only their GDS were built and checked. They run in
R36, from a clean checkout of 8096b20. The 35 steps were not run again from the start
at 6cc031b, only the four above. As at every release, the partition's DRC
leaves out the kit's extra rules, the top's DRC and LVS take the partitions
as black boxes, density is not checked, the merged top GDS was not checked
as a whole, and power is an estimate at the typical corner alone.
