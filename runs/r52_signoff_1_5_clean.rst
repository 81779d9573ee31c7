==================================================================
R52: release 1.5's steps of make signoff from a clean checkout
==================================================================

``tests/signoff_all.sh "release 1.5"`` (``make signoff-1-5``) in a clean
clone of commit 443dcbf, R50's commit, beside the locked limits and with an
empty build folder, on a machine with an empty build cache. It rebuilt
release 1.5's two levels, ran both release sign-offs, every release 1.5
step of ``make signoff`` and the two steps that build and check every
recorded GDS. All 42 steps passed in 3 h 19 min (01:40 to 05:00 UTC).

Both release sign-offs ran alone. The rest of ``make signoff`` (R53)
started once the top's had ended, so release 1.5's later steps, its power
runs among them, ran beside R53's whole sign-offs; that is why the power
step took 4,787 s here against 22.5 min in R43. Both release sign-offs gave
SIGNOFF PASS with the lock compared, both levels' goals met, the record
check holding every figure to ``runs/signoff.csv`` and nothing pending::

    SIGNOFF PASS drz_band_1_5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS drz_top_1_5: 33 passed; not applicable: rebuilt
    figures (partition): setup_slack_ns=1.0952 hold_slack_ns=0.065285 die_area_um2=1.7557e+06 power_mw=35.299 bench_mbist_cycles=10762
    figures (top):       setup_slack_ns=1.6689 hold_slack_ns=0.091814 die_area_um2=1.1313e+07 power_mw=145.62 bench_mbist_cycles=10762
    record  17 of 17 items passed at each level

These are R42's and R43's figures. The partition's sign-off took 2,475 s and
the top's 2,254 s. The power step gave release 1.1's 34.553 and 142.37 mW
from its own runs, release 1.5's 35.299 and 145.62 mW, and 19.95 and 83.7
mW on the self-test run's activity (typical corner), with that run's drop
at 0.031% and 0.040% (partition VDD and VSS) and 0.107% and 0.139% (top)
and the current-density checks passing.

Steps
=====

::

    release 1.5: both levels to GDS: pass (123 s)
    release 1.5: release sign-off, partition: pass (2475 s)
    release 1.5: release sign-off, top: pass (2254 s)
    release 1.5: GDS equal to their recorded checksums: pass (4 s)
    release 1.5: routed partition equals release 1.5's RTL: pass (10 s)
    release 1.5: routed top equals release 1.5's RTL: pass (5 s)
    release 1.5: netlists with exchanged address bits differ from the RTL: pass (58 s)
    release 1.5: lint and the controller's unit bench: pass (14 s)
    release 1.5: the SRAM model's planted faults and pin rules: pass (14 s)
    release 1.5: planted faults in each of the 16 banks: pass (273 s)
    release 1.5: a controller with ascending down elements misses coupling faults: pass (106 s)
    release 1.5: starts and resets against drains, clears and runs: pass (335 s)
    release 1.5: planted faults on the routed netlists: pass (186 s)
    release 1.5: mutants of the self-test: pass (512 s)
    release 1.5: the mutant runner reports the sign-off bench's two survivors: pass (177 s)
    release 1.5: the own runs kill those two and fail on them alone: pass (177 s)
    release 1.5: the SRAM check stops on skewed test clocks: pass (1 s)
    release 1.5: latency at the SRAM pins: pass (1 s)
    release 1.5: the latency check fails with the macros on their test ports: pass (0 s)
    release 1.5: four-state reset check: pass (0 s)
    release 1.5: the reset check fails with the macros on their test ports: pass (1 s)
    release 1.5: scan shift, partition: pass (1 s)
    release 1.5: scan shift, top: pass (5 s)
    release 1.5: flat timing across the hierarchy: pass (8 s)
    release 1.5: skew at port registers across the hierarchy: pass (9 s)
    release 1.5: port skew check fails on a tightened bound: pass (2 s)
    release 1.5: TopMetal2 spacing TM2.bR: pass (6 s)
    release 1.5: IR drop of both levels added: pass (0 s)
    release 1.5: grid current density, partition: pass (9 s)
    release 1.5: grid current density, top: pass (14 s)
    release 1.5: floorplan and scan targets, partition: pass (1 s)
    release 1.5: floorplan and scan targets, top: pass (4 s)
    release 1.5 against release 1.3 on netlists: pass (130 s)
    release 1.5 comparison fails on bad logs and netlists: pass (16 s)
    release 1.5: power on the workload and on a self-test run: pass (4787 s)
    release 1.5: the power table fails on another partition's power: pass (3 s)
    release 1.5 hand-off: pass (15 s)
    release 1.5: top outline, pins and order equal to release 1.1's: pass (17 s)
    release 1.5: the comparison fails on moved, widened and exchanged pins: pass (18 s)
    release 1.5: top timed from its hand-off alone: pass (1 s)
    releases 1.0 to 1.6: every recorded GDS built: pass (187 s)
    releases 1.0 to 1.6: GDS equal to the recorded checksums: pass (1 s)

Not run here
============

Release 1.6's steps (R50), release 1.4's (R51) and the rest of ``make
signoff`` (R53) ran at this commit in clones of their own. CI did not run
in this clone.
