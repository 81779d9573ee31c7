====================================================================
R53: make signoff from a clean checkout, all but releases 1.4 to 1.6
====================================================================

``tests/signoff_all.sh '!release 1.6,release 1.5,release 1.4'`` in a clean
clone of commit 443dcbf, R50's commit, beside the locked limits and with an
empty build folder, on a machine with an empty build cache. It ran every
step of ``make signoff`` that R50 to R52 did not: release 1.0's two levels,
release 1.1's ECO, release 1.2's two levels and release 1.3's base and
change rebuilt and signed off, every own check, equivalence step,
regression and hand-off of those releases, the bench run to ABORT_COUNT's
limit, and every recorded GDS built and checked. It started once R52's two
whole sign-offs had ended, so that one whole sign-off ran at a time, and
took 3 h 30 min (03:01 to 06:32 UTC). 106 of 107 steps passed; the bench
run to ABORT_COUNT's limit on release 1.3's RTL failed on its time-out.

All eight sign-offs gave SIGNOFF PASS with the lock compared and the record
check holding every figure to ``runs/signoff.csv`` (16 of 16 items at
each)::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_130: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_130: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_band_1_3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS drz_top_1_3: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS drz_top_1_3_eco: 32 passed; not applicable: rebuilt, faults

    setup/hold (ns)  drz_band +1.1335/+0.0485   drz_top +2.4576/+0.0619
                     drz_top_eco +2.4396/+0.0617
                     drz_band_130 +0.1788/+0.0654  drz_top_130 +1.3033/+0.1136
                     drz_band_1_3 +0.1585/+0.0708  drz_top_1_3 +1.2266/+0.0779
                     drz_top_1_3_eco +1.2266/+0.0778

The GDS steps found every recorded GDS of releases 1.0 to 1.6 equal to
``runs/gds_sha256.txt``, and the check failed on a changed figure.

The failed step
===============

``make abort-limit-1-3`` runs release 1.3's bench through 65,540 aborts in
the four-state simulator under the general time-out of 900 s. It took 684 s
when it was written; on this machine, whose whole sign-offs also ran about
20% longer than before (release 1.5's partition 2,475 s here against 2,053
s), it reached the time-out with nothing wrong reported::

    REGRESS run release_1_3/rtl/abort_limit: exit 124, 900 s, 0 beats, 0 ring bytes, no BENCH PASS
    REGRESS FAIL release_1_3/rtl/abort_limit: time-out after 900 s

The run was repeated in the same clone, at the same commit, with the
time-out given on the command line (``make abort-limit-1-3
REGRESS_TIMEOUT=3600``), with nothing else running, and passed in 989
s::

    REGRESS run release_1_3/rtl/abort_limit: exit 0, 989 s, 512 beats, 0 ring bytes, BENCH PASS

Commit 48ec32d gives that target an
hour of its own, as release 1.4's limit run has. A step that passed only
with a setting that its commit does not hold is not a pass of that commit,
so this part of ``make signoff`` is not yet passed at one commit.

Steps
=====

::

    both levels to GDS: pass (52 s)
    sign-off, partition: pass (1017 s)
    sign-off, top: pass (1167 s)
    latency at the SRAM pins: pass (0 s)
    four-state reset check: pass (1 s)
    scan shift, partition: pass (0 s)
    scan shift, top: pass (2 s)
    flat timing across the hierarchy: pass (7 s)
    skew at port registers across the hierarchy: pass (8 s)
    port skew check fails on a tightened bound: pass (1 s)
    top's placement stops on a new constraint gap: pass (3 s)
    floorplan and scan targets, partition: pass (1 s)
    floorplan and scan targets, top: pass (2 s)
    TopMetal2 spacing TM2.bR: pass (3 s)
    IR drop of both levels added: pass (0 s)
    grid current density: pass (20 s)
    sky130 reference against the IHP netlist: pass (17 s)
    release 1.1: unit tests: pass (28 s)
    release 1.1: ECO of the released top: pass (20 s)
    release 1.1: sign-off, top: pass (1342 s)
    release 1.1: routed top equals the patched RTL: pass (3 s)
    release 1.1: release 1.0's top differs from the patched RTL: pass (4 s)
    release 1.1: latency at the SRAM pins: pass (0 s)
    release 1.1: four-state reset check: pass (1 s)
    release 1.1: scan shift, top: pass (1 s)
    release 1.1: flat timing across the hierarchy: pass (8 s)
    release 1.1: skew at port registers across the hierarchy: pass (8 s)
    release 1.1: floorplan and scan targets, top: pass (7 s)
    release 1.1: TopMetal2 spacing TM2.bR: pass (3 s)
    release 1.1: IR drop of both levels added: pass (0 s)
    release 1.1: grid current density, top: pass (16 s)
    release 1.1 against 1.0 on netlists: pass (17 s)
    release 1.1 comparison fails on bad logs: pass (3 s)
    release 1.1: sky130 reference against the IHP netlist: pass (17 s)
    release 1.2: both levels to GDS at 130 MHz: pass (65 s)
    release 1.2: sign-off, partition: pass (1257 s)
    release 1.2: sign-off, top: pass (1447 s)
    release 1.2: routed top equals the patched RTL: pass (3 s)
    release 1.2: latency at the SRAM pins: pass (0 s)
    release 1.2: four-state reset check: pass (1 s)
    release 1.2: scan shift, partition: pass (1 s)
    release 1.2: scan shift, top: pass (1 s)
    release 1.2: flat timing across the hierarchy: pass (9 s)
    release 1.2: skew at port registers across the hierarchy: pass (9 s)
    release 1.2: port skew check fails on a tightened bound: pass (2 s)
    release 1.2: floorplan and scan targets, partition: pass (2 s)
    release 1.2: floorplan and scan targets, top: pass (2 s)
    release 1.2: TopMetal2 spacing TM2.bR: pass (4 s)
    release 1.2: IR drop of both levels added: pass (0 s)
    release 1.2: grid current density, partition: pass (8 s)
    release 1.2: grid current density, top: pass (17 s)
    release 1.2 against 1.1 on netlists: pass (37 s)
    release 1.2 comparison fails on bad logs: pass (2 s)
    release 1.2: sky130 reference of release 1.1 against the IHP netlist: pass (14 s)
    release 1.1 hand-off: pass (9 s)
    release 1.2 hand-off: pass (6 s)
    release 1.2: pins and outline equal to release 1.1's: pass (9 s)
    release 1.2: the pin comparison fails on a moved pin: pass (5 s)
    release 1.2: top timed from its hand-off alone: pass (0 s)
    release 1.2: the SRAM check stops on a weakened tree: pass (1 s)
    release 1.3: base of both levels to GDS with spares: pass (58 s)
    release 1.3: sign-off, base partition: pass (1243 s)
    release 1.3: sign-off, base top: pass (1433 s)
    release 1.3: metal-only change of the base's top: pass (23 s)
    release 1.3: sign-off, changed top: pass (1664 s)
    release 1.3: changed top equals the 1.3 RTL: pass (6 s)
    release 1.3: the base's top differs from the 1.3 RTL: pass (5 s)
    release 1.3: register file unit benches: pass (51 s)
    release 1.3: ABORT_COUNT proof: pass (1 s)
    release 1.3: the proof fails on a count that wraps: pass (2 s)
    release 1.3: bench run to ABORT_COUNT's limit: FAIL (900 s)
    release 1.3: latency at the SRAM pins: pass (0 s)
    release 1.3: four-state reset check: pass (1 s)
    release 1.3: scan shift, partition: pass (1 s)
    release 1.3: scan shift, changed top: pass (2 s)
    release 1.3: flat timing across the hierarchy: pass (9 s)
    release 1.3: skew at port registers across the hierarchy: pass (9 s)
    release 1.3: port skew check fails on a tightened bound: pass (3 s)
    release 1.3: TopMetal2 spacing TM2.bR: pass (3 s)
    release 1.3: IR drop of both levels added: pass (0 s)
    release 1.3: grid current density, partition: pass (10 s)
    release 1.3: grid current density, changed top: pass (17 s)
    release 1.3: scan shift, base top: pass (2 s)
    release 1.3: flat timing, base top: pass (9 s)
    release 1.3: skew at port registers, base top: pass (10 s)
    release 1.3: TopMetal2 spacing, base top: pass (3 s)
    release 1.3: IR drop added, base top: pass (0 s)
    release 1.3: grid current density, base top: pass (16 s)
    release 1.3: floorplan and scan targets, partition: pass (2 s)
    release 1.3: floorplan and scan targets, base top: pass (4 s)
    release 1.3: floorplan and scan targets, changed top: pass (9 s)
    release 1.3 base against 1.2 on netlists: pass (42 s)
    release 1.3 base comparison fails on bad logs: pass (3 s)
    release 1.3 change against the base on netlists: pass (41 s)
    release 1.3 change comparison fails on bad logs: pass (4 s)
    release 1.3: sky130 reference against the IHP netlists: pass (20 s)
    release 1.3 hand-off: pass (9 s)
    release 1.3: pins and outline equal to release 1.2's: pass (16 s)
    release 1.3: layers that the change re-cuts, metal and via only: pass (27 s)
    release 1.3: the layer check fails on moved cells: pass (27 s)
    release 1.3: spares left by kind and group: pass (4 s)
    release 1.3: scan chains in release 1.2's order: pass (15 s)
    release 1.3: the chain order check fails on another order: pass (8 s)
    release 1.3: top timed from its hand-off alone: pass (0 s)
    releases 1.0 to 1.6: every recorded GDS built: pass (215 s)
    releases 1.0 to 1.6: GDS equal to the recorded checksums: pass (1 s)
    recorded checksum check fails on a changed figure: pass (1 s)

Not run here
============

Release 1.6's steps (R50), release 1.4's (R51) and release 1.5's (R52) ran
at this commit in clones of their own. CI did not run in this clone.
