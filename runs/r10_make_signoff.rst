=======================================
R10: make signoff from a clean checkout
=======================================

``make signoff`` in a fresh clone of commit cf5d062, with an empty build
folder, rebuilt both levels from the RTL to GDS and ran the whole sign-off
of the partition and then the top, and every own check, in 26 minutes::

    SIGNOFF PASS drz_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS drz_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    failed: skew at port registers across the hierarchy
    14 passed, 1 failed

The record check passed at both levels (16 of 16 figures within 2% of
runs/signoff.csv), so the layouts rebuilt from committed files match R07
and R08. The lock check had nothing to compare in that clone, which has no
locked limits beside it; the runs of R07 and R08 compared them and passed.
The one failing own check is the port skew of R09, unchanged.
