==================================================================
R50: make signoff-1-6 from a clean checkout, release sign-off of 1.6
==================================================================

``tests/signoff_all.sh "release 1.6"`` (``make signoff-1-6``) in a clean
clone of commit 443dcbf beside the locked limits, with an empty build
folder. It rebuilt release 1.6's two levels (and release 1.4's, whose
routed top is the frozen table's start), ran both sign-offs with the
release bars, every release 1.6 step of ``make signoff`` and the two steps
that build and check every recorded GDS. All 52 steps passed in 3 h 26
min. Release 1.4's part (R51) ran beside its last 77 minutes, once its two
whole sign-offs had ended, so that one whole sign-off ran at a time.

``signoff run --release`` gave SIGNOFF PASS on ``drz_band_t64_1_6`` (31
checks, in 37.5 min) and on ``drz_top_t64_1_6`` (33 checks, in 38.5 min),
with the lock compared, the frozen outline, ports, pins and pin order of
release 1.4's top met, both planted controller faults caught, the record
check holding all 17 figures of each level to R48's, and nothing
pending::

    SIGNOFF PASS drz_band_t64_1_6: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS drz_top_t64_1_6: 33 passed; not applicable: rebuilt
    figures (partition): setup_slack_ns=0.227 hold_slack_ns=0.059085 die_area_um2=2.6391e+06
                         power_mw=47.589 bench_mbist_cycles=21514 bench_tile_cycles=19632
    figures (top):       setup_slack_ns=1.5009 hold_slack_ns=0.061755 die_area_um2=1.5989e+07
                         power_mw=195.2 bench_mbist_cycles=21514 bench_tile_cycles=19632
    faults  2 of 2 items passed (partition 705 s, top 746 s)
    frozen  4 of 4 items passed (top)

The layouts rebuilt in the clone equal the working build's byte for byte:
both GDS match the checksums that ``runs/gds_sha256.txt`` took from R44
and R47 (``make release-gds-1-6``).
The last two steps built every GDS that the record lists, releases 1.0 to
1.5 in the clone included, and found all 14 equal to their checksums.

Steps
=====

::

    release 1.6: both levels to GDS: pass (87 s)
    release 1.6: release sign-off, partition: pass (2252 s)
    release 1.6: release sign-off, top: pass (2308 s)
    release 1.6: GDS equal to their recorded checksums: pass (3 s)
    release 1.6: routed partition equals release 1.6's RTL: pass (8 s)
    release 1.6: routed top equals release 1.6's RTL: pass (2 s)
    release 1.6: netlists with a changed self-test signal differ from the RTL: pass (51 s)
    release 1.6: lint and unit benches: pass (21 s)
    release 1.6: the unit benches fail on broken copies: pass (94 s)
    release 1.6: synthesis stops on a copy without the controller: pass (0 s)
    release 1.6: the SRAM model's planted faults and pin rules: pass (15 s)
    release 1.6: planted faults in each of the 16 banks: pass (507 s)
    release 1.6: the fault runs fail on a broken controller: pass (83 s)
    release 1.6: starts and resets against drains, clears and runs: pass (463 s)
    release 1.6: planted faults on the routed netlists: pass (138 s)
    release 1.6: mutants of the self-test: pass (791 s)
    release 1.6: the mutant runner fails on a weakened bench: pass (234 s)
    release 1.6: the SRAM check stops on skewed test clocks: pass (1 s)
    release 1.6: channel load at placement: pass (0 s)
    release 1.6: the channel check stops on a crowded channel: pass (1 s)
    release 1.6: global placement stops on cells over the partitions: pass (3 s)
    release 1.6: placement repair stops on a cell over a partition: pass (3 s)
    release 1.6: the floorplan stops on a die over its limit and a missing region: pass (2 s)
    release 1.6: the SRAM model misses its faults with them turned off: pass (16 s)
    release 1.6: the mode runs fail on a short drain flight: pass (85 s)
    release 1.6: the netlist runs fail on exchanged partitions: pass (117 s)
    release 1.6: the self-test power window refuses bad logs: pass (760 s)
    release 1.6: latency at the SRAM pins: pass (1 s)
    release 1.6: the latency check fails on a bad copy: pass (0 s)
    release 1.6: four-state reset check: pass (1 s)
    release 1.6: the reset check fails on a bad copy: pass (0 s)
    release 1.6: scan shift, partition: pass (1 s)
    release 1.6: scan shift, top: pass (1 s)
    release 1.6: flat timing across the hierarchy: pass (5 s)
    release 1.6: skew at port registers across the hierarchy: pass (5 s)
    release 1.6: port skew check fails on a tightened bound: pass (1 s)
    release 1.6: TopMetal2 spacing TM2.bR: pass (2 s)
    release 1.6: IR drop of both levels added: pass (1 s)
    release 1.6: grid current density, partition: pass (6 s)
    release 1.6: grid current density, top: pass (11 s)
    release 1.6: floorplan and scan targets, partition: pass (1 s)
    release 1.6: floorplan and scan targets, top: pass (4 s)
    release 1.6 against release 1.4 on netlists: pass (52 s)
    release 1.6 comparison fails on bad logs and netlists: pass (25 s)
    release 1.6: power on the workload and on a self-test run: pass (3949 s)
    release 1.6: the power table fails on a wrong figure: pass (4 s)
    release 1.6 hand-off: pass (13 s)
    release 1.6: top outline, pins and order equal to release 1.4's: pass (14 s)
    release 1.6: the comparison fails on moved, widened and exchanged pins: pass (17 s)
    release 1.6: top timed from its hand-off alone: pass (0 s)
    releases 1.0 to 1.6: every recorded GDS built: pass (177 s)
    releases 1.0 to 1.6: GDS equal to the recorded checksums: pass (1 s)

Earlier attempts
================

Two clean runs before this one stopped without a verdict on the design.
The first, at c685b8c, was stopped by hand during its layout, to let the
step list take several release names (943c5c8), so that ``make signoff``
can run in parts. The second, at 943c5c8, rebuilt both levels with GDS
equal to the record, but both release sign-offs stopped at once: the
targets passed ``--record`` always, and the sign-off refuses it beside
``--release`` ("CI and releases compare figures with the record; write it
in a run of your own"). 443dcbf takes ``--record`` out of the targets.
The ten steps that ran after them passed, as they did here.

Mutant draws
============

The draws equal R48's. The partition's leaves release 1.0's two and
``!marching`` held at 1 in the controller's launch. The top's leaves
``tail[2]`` inverted in ``u_band0``'s controller, ``address == '0`` held
at 1 in ``u_band1``'s ``last_address`` and releases 1.0 and 1.1's known
survivors. The three controller survivors are mutants 34 to 36 of ``make
mutants-1-6``, each killed by an own run. Mutants 34 and 35 are in 443dcbf,
so this run's ``make mutants-1-6`` killed 35 of 35 (24 by the sign-off bench,
11 by own runs). Mutant 36 was added after it (6297c17) and ran in the
working build: 36 of 36.

Not run here
============

The other parts of ``make signoff``: release 1.4's ran as R51 from a clean
clone of the same commit, and release 1.5's and the rest (releases 1.0 to
1.3) have not yet run at this commit.
