=====================================================================
R43: make signoff-1-5 from a clean checkout, release sign-off of 1.5
=====================================================================

``make signoff-1-5`` (``tests/signoff_all.sh "release 1.5"``) in a clean
clone of commit f2dee6e beside the locked limits, with an empty build
folder. It rebuilt release 1.5's two levels, ran both sign-offs with the
release bars, every release 1.5 step of ``make signoff`` and the steps that
build and check every recorded GDS. 40 of its 41 steps passed in 1 h 43
min. ``signoff run --release`` gave SIGNOFF PASS on ``drz_band_1_5`` (31
checks, the partition's frozen table not applicable) and on
``drz_top_1_5`` (33 checks), with the lock compared, the record check
against ``runs/signoff.csv`` passed and every figure equal to R42's. The
two GDS of release 1.5 equal their recorded checksums, and so do the ten
of releases 1.0 to 1.4, all built in the clone.

::

    SIGNOFF PASS drz_band_1_5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS drz_top_1_5: 33 passed; not applicable: rebuilt
    lock    0 of 11 locked files are missing or changed
    goals   bench_tile_cycles 10416 (at most 10432), bench_mbist_cycles 10762 (at most 16384),
            die_area_um2 1.1313e+07 (at most 1.14e+07)

Steps
=====

::

    release 1.5: both levels to GDS: pass (81 s)
    release 1.5: release sign-off, partition: pass (1666 s)
    release 1.5: release sign-off, top: pass (1896 s)
    release 1.5: GDS equal to their recorded checksums: pass (3 s)
    release 1.5: routed partition equals release 1.5's RTL: pass (6 s)
    release 1.5: routed top equals release 1.5's RTL: pass (5 s)
    release 1.5: netlists with exchanged address bits differ from the RTL: pass (10 s)
    release 1.5: lint and the controller's unit bench: pass (7 s)
    release 1.5: the SRAM model's planted faults and pin rules: pass (9 s)
    release 1.5: planted faults in each of the 16 banks: pass (208 s)
    release 1.5: a controller with ascending down elements misses coupling faults: pass (69 s)
    release 1.5: starts and resets against drains, clears and runs: pass (243 s)
    release 1.5: planted faults on the routed netlists: pass (129 s)
    release 1.5: mutants of the self-test: pass (265 s)
    release 1.5: the mutant runner reports the two survivors: pass (126 s)
    release 1.5: the SRAM check stops on skewed test clocks: pass (1 s)
    release 1.5: latency at the SRAM pins: pass (0 s)
    release 1.5: the latency check fails with the macros on their test ports: pass (0 s)
    release 1.5: four-state reset check: pass (1 s)
    release 1.5: the reset check fails with the macros on their test ports: pass (0 s)
    release 1.5: scan shift, partition: pass (1 s)
    release 1.5: scan shift, top: pass (4 s)
    release 1.5: flat timing across the hierarchy: pass (5 s)
    release 1.5: skew at port registers across the hierarchy: pass (6 s)
    release 1.5: port skew check fails on a tightened bound: pass (1 s)
    release 1.5: TopMetal2 spacing TM2.bR: pass (5 s)
    release 1.5: IR drop of both levels added: pass (0 s)
    release 1.5: grid current density, partition: pass (6 s)
    release 1.5: grid current density, top: pass (10 s)
    release 1.5: floorplan and scan targets, partition: pass (2 s)
    release 1.5: floorplan and scan targets, top: pass (3 s)
    release 1.5 against release 1.3 on netlists: pass (75 s)
    release 1.5 comparison fails on bad logs and netlists: pass (13 s)
    release 1.5: power on the workload and on a self-test run: FAIL (1188 s)
    release 1.5: the power table fails on another partition's power: pass (0 s)
    release 1.5 hand-off: pass (14 s)
    release 1.5: top outline, pins and order equal to release 1.1's: pass (12 s)
    release 1.5: the comparison fails on moved, widened and exchanged pins: pass (15 s)
    release 1.5: top timed from its hand-off alone: pass (0 s)
    releases 1.0 to 1.5: every recorded GDS built: pass (85 s)
    releases 1.0 to 1.5: GDS equal to the recorded checksums: pass (1 s)

The failed step
===============

``make power-1-5`` ran both levels' power on the workload (35.30 and 145.62
mW, as R42) and then stopped at its table, which read release 1.1's
figures from that release's whole sign-off reports::

    POWER FAIL build/signoff/drz_band/report.json: no power figures
    ([Errno 2] No such file or directory: 'build/signoff/drz_band/report.json')

A checkout that runs release 1.5's steps alone has no whole sign-off of
release 1.1, so the step could pass only after ``make signoff`` had run
the other releases first. The table now takes release 1.1's figures from
power runs of its own on release 1.1's two levels (c2775d0). The bad case
passed in the same run for the same missing file, not for the reason it
guards, so it now depends on those runs too and must fail on the top's
count of another partition's power (b3e2b26).

After ``git pull`` to c2775d0, ``make power-1-5`` passed in the same
clone in 22.5 min: release 1.1's partition 34.55 mW and top 142.4 mW
from their own runs, release 1.5's 35.30 and 145.62 mW as before, and
19.95 and 83.7 mW on the self-test run's activity, with that run's IR
drop added and its current density within the limits (three CHECK PASS).
After ``git pull`` to b3e2b26, ``make power-1-5-bad`` passed for the
reason it guards::

    POWER FAIL build/power_1_5/release_1_1/drz_top_eco counts 138.213 mW for its
    partitions, not 4 x 35.299 mW of build/power_1_5/drz_band_1_5
    CHECK PASS: the power table refused a top with another partition's power

Not run here: the steps of releases 1.0 to 1.4 (R35 and R36 ran them at
earlier commits), CI, and the kit's extra DRC rules on the partition.
