==================================================================
R51: release 1.4's steps of make signoff from a clean checkout
==================================================================

``tests/signoff_all.sh "release 1.4"`` (``make signoff-1-4``) in a clean
clone of commit 443dcbf, R50's commit, beside the locked limits and with an
empty build folder. It rebuilt release 1.4's two levels, ran both release
sign-offs, every release 1.4 step of ``make signoff`` (the mutant proofs
and the bench run to ABORT_COUNT's limit among them, which R35 did not
have) and the two steps that build and check every recorded GDS. All 41
steps passed in 2 h 6 min.

It started once R50's two whole sign-offs had ended and ran beside R50's
last 77 minutes, so that one whole sign-off ran at a time. Both release
sign-offs gave SIGNOFF PASS with the lock compared (R35's clone stood
outside the folder that holds the lock, so its lock check was not
applicable), the top's frozen table and both levels' goals met, the record
check holding every figure to ``runs/signoff.csv`` and nothing pending::

    SIGNOFF PASS drz_band_t64: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top_t64: 32 passed; not applicable: rebuilt, faults
    figures (partition): setup_slack_ns=0.35398 hold_slack_ns=0.069549 die_area_um2=2.6255e+06 power_mw=47.551
    figures (top):       setup_slack_ns=1.5919 hold_slack_ns=0.098826 die_area_um2=1.5989e+07 power_mw=195.49
    record  16 of 16 items passed at each level

The partition's took 1,329 s and the top's 1,434 s.

Steps
=====

::

    release 1.4: both levels to GDS: pass (48 s)
    release 1.4: release sign-off, partition: pass (1329 s)
    release 1.4: release sign-off, top: pass (1434 s)
    release 1.4: routed partition equals the derivative's RTL: pass (7 s)
    release 1.4: routed top equals the derivative's RTL: pass (2 s)
    release 1.4: netlists with an exchanged address bit differ from the RTL: pass (8 s)
    release 1.4: the sources at 32 rows equal release 1.3: pass (8 s)
    release 1.4: the 32-row proof fails on a short sweep: pass (3 s)
    release 1.4: mutant 9 equals the derivative's partition at its ports: pass (584 s)
    release 1.4: the mutant proofs find three changed designs different: pass (890 s)
    release 1.4: the sequencer miter proves mutant 17 and refutes mutant 14: pass (132 s)
    release 1.4: bench run to ABORT_COUNT's limit: pass (1272 s)
    release 1.4: the limit run fails on a count that wraps: pass (1276 s)
    release 1.4: unit benches: pass (37 s)
    release 1.4: mutants of the derivative's changed units: pass (185 s)
    release 1.4: latency at the SRAM pins: pass (1 s)
    release 1.4: the latency check fails with the 512 x 32 bank: pass (0 s)
    release 1.4: four-state reset check: pass (1 s)
    release 1.4: the reset check fails on a drain of 512 beats: pass (0 s)
    release 1.4: scan shift, partition: pass (2 s)
    release 1.4: scan shift, top: pass (2 s)
    release 1.4: flat timing across the hierarchy: pass (7 s)
    release 1.4: skew at port registers across the hierarchy: pass (6 s)
    release 1.4: port skew check fails on a tightened bound: pass (3 s)
    release 1.4: TopMetal2 spacing TM2.bR: pass (4 s)
    release 1.4: IR drop of both levels added: pass (0 s)
    release 1.4: grid current density, partition: pass (7 s)
    release 1.4: grid current density, top: pass (14 s)
    release 1.4: floorplan and scan targets, partition: pass (2 s)
    release 1.4: floorplan and scan targets, top: pass (2 s)
    release 1.4: test_mode tree stage stops on an unrepaired tree: pass (2 s)
    release 1.4: ECO stage stops on routing violations: pass (6 s)
    release 1.4 against release 1.3 at 34 x 18 on netlists: pass (74 s)
    release 1.4 against its model at 34 x 34 on netlists: pass (37 s)
    release 1.4 comparison fails on bad netlists and logs: pass (10 s)
    release 1.4 hand-off: pass (13 s)
    release 1.4: top pins in release 1.1's edges and order: pass (3 s)
    release 1.4: the pin comparison fails on exchanged and moved pins: pass (6 s)
    release 1.4: top timed from its hand-off alone: pass (0 s)
    releases 1.0 to 1.6: every recorded GDS built: pass (153 s)
    releases 1.0 to 1.6: GDS equal to the recorded checksums: pass (1 s)

Not run here
============

Release 1.5's steps and the rest of ``make signoff`` (releases 1.0 to 1.3)
at this commit.
