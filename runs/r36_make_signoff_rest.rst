==========================================================
R36: make signoff from a clean checkout, all but release 1.4
==========================================================

``tests/signoff_all.sh '!release 1.4'`` in a fresh clone of commit
8096b20, beside the locked limits and with an empty build folder, ran every
step of ``make signoff`` but release 1.4's: release 1.0's two levels,
release 1.1's ECO, release 1.2's two levels and release 1.3's base and
change rebuilt and signed off, every own check, equivalence step,
regression and hand-off of those releases, the bench run to ABORT_COUNT's
limit, and the ten GDS of releases 1.0 to 1.4 built and checked. All 106
steps passed in 2 h 18 min::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_130: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_1_3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_1_3: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_top_1_3_eco: 32 passed; not applicable: rebuilt, faults
    106 passed, 0 failed

The lock check compared the locked files at all eight, and the record check
held every layout to ``runs/signoff.csv``. The GDS steps found all ten
files, release 1.4's two included, equal to ``gds_sha256.txt``, so the
shared scripts that release 1.4 changed (``flow/common.tcl``,
``tools/synth.tcl``, the own checks' bank memory and bench options) left
every earlier release as it was.

With R35, which ran release 1.4's 35 steps at commit 787d4c9, every step of
``make signoff`` has passed from a clean checkout, in two runs at two
commits. Not run here: ``make signoff`` as one run, and the floorplan check
as fixed later in e56121a (R36 ran the older check, which passed).
