====
Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner for setup and the worse of slow and fast for hold, in ns, with the
SDC's 5% derates and 0.25 ns of setup uncertainty. Cell area excludes the
SRAMs. A record of each run that decided something is linked in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 10 9 12 8 7 8 8 6 12 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 321f06b
     - partition
     - placement, F = 8
     - +1.187
     - 0
     - -0.411
     - 0 (trial route)
     - n/a
     - 269,391
     - `R01 <r01_first_placement.rst>`_
   * - R01
     - 321f06b
     - top
     - placement
     - +1.489
     - 0
     - n/a
     - 0 (trial route)
     - n/a
     - 65,611
     - `R01 <r01_first_placement.rst>`_
   * - R02
     - cceb44a
     - partition
     - synthesis, F = 8, 9, 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 221,044 to 233,032
     - `R02 <r02_fraction_width.rst>`_
   * - R03
     - 011d045
     - partition
     - detailed route, F = 10
     - +1.124
     - 0
     - +0.093
     - 0
     - 0
     - see R05
     - `R03 <r03_clock_trunk.rst>`_
   * - R03
     - 011d045
     - top
     - detailed route
     - +2.193
     - 0
     - +0.109
     - 0
     - 0
     - see R05
     - `R03 <r03_clock_trunk.rst>`_
   * - R04
     - 063817e
     - both, flat
     - detailed route, flat timing
     - -0.101 (shift)
     - n/a
     - +0.062
     - n/a
     - n/a
     - n/a
     - `R04 <r04_flat_timing.rst>`_
   * - R05
     - 3d610c4
     - partition
     - whole sign-off, SIGNOFF PASS
     - +1.124
     - 0
     - +0.076
     - 0
     - 0
     - 296,468
     - `R05 <r05_signoff_band.rst>`_
   * - R06
     - f449c44
     - top
     - whole sign-off, SIGNOFF PASS
     - +2.185
     - 0
     - +0.079
     - 0
     - 0
     - 76,357
     - `R06 <r06_signoff_top.rst>`_
   * - R07
     - ca819a6
     - partition
     - whole sign-off, SIGNOFF PASS
     - +1.041
     - 0
     - +0.051
     - 0
     - 0
     - 296,462
     - `R07 <r07_signoff_band.rst>`_
   * - R08
     - 1032383
     - top
     - whole sign-off, SIGNOFF PASS
     - +2.406
     - 0
     - +0.098
     - 0
     - 0
     - 74,528
     - `R09 <r09_port_skew.rst>`_
   * - R09
     - 9665639
     - both, flat
     - port skew check, one attempt
     - +1.040 (flat)
     - 0
     - +0.051
     - n/a
     - n/a
     - n/a
     - `R09 <r09_port_skew.rst>`_
   * - R10
     - cf5d062
     - both
     - make signoff from a clean checkout
     - +1.041, +2.406
     - 0
     - +0.051, +0.098
     - 0
     - 0
     - as R07 and R08
     - `R10 <r10_make_signoff.rst>`_
   * - R11
     - 4006e70, 839e10c
     - partition
     - kit's extra DRC rules, drc only
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 296,462
     - `R11 <r11_drc_extra_band.rst>`_
   * - R12
     - 5a8373c
     - partition
     - release sign-off, SIGNOFF PASS, superseded
     - +1.041
     - 0
     - +0.051
     - 0
     - 0
     - 296,462
     - `R12 <r12_release_first.rst>`_
   * - R13
     - fe22d1b
     - top
     - release sign-off, SIGNOFF PASS, superseded
     - +2.406
     - 0
     - +0.098
     - 0
     - 0
     - 74,528
     - `R12 <r12_release_first.rst>`_
   * - R14
     - 839e10c
     - partition
     - release sign-off, SIGNOFF PASS
     - +1.134
     - 0
     - +0.049
     - 0
     - 0
     - 296,382
     - `R14 <r14_release.rst>`_
   * - R15
     - 839e10c
     - top
     - figures recorded (placement, routing, slack, exceptions, power)
     - +2.458
     - 0
     - +0.062
     - 0
     - n/a
     - 76,813
     - `R14 <r14_release.rst>`_
   * - R16
     - 92ae060
     - top
     - release sign-off, SIGNOFF PASS
     - +2.458
     - 0
     - +0.062
     - 0
     - 0
     - 76,813
     - `R14 <r14_release.rst>`_
   * - R17
     - 590199e
     - both
     - make signoff from a clean checkout, 17 of 17 steps pass
     - +1.134, +2.458
     - 0
     - +0.049, +0.062
     - 0
     - 0
     - as R14 and R16
     - `R17 <r17_make_signoff.rst>`_
   * - R18
     - 8134d12
     - top
     - hand-off views and STA from build/handoff alone
     - +2.413
     - 0
     - +0.051
     - n/a
     - n/a
     - n/a
     - `R18 <r18_handoff.rst>`_
   * - R19
     - 4761997 and the ECO script's first version, not committed
     - top, release 1.1
     - first ECO, sign-off of the layout groups (SIGNOFF PARTIAL, 22 pass)
     - +2.442
     - 0
     - +0.042
     - 0
     - 0
     - 78,493
     - `R19 <r19_eco_first.rst>`_
   * - R20
     - 3d43b69
     - top, release 1.1
     - ECO, whole sign-off with ``--record``, SIGNOFF PASS
     - +2.440
     - 0
     - +0.062
     - 0
     - 0
     - 78,493
     - `R20 <r20_eco_signoff.rst>`_
   * - R21
     - 3d43b69
     - top, release 1.1
     - release sign-off of the ECO, SIGNOFF PASS
     - +2.440
     - 0
     - +0.062
     - 0
     - 0
     - 78,493
     - `R21 <r21_eco_release.rst>`_
   * - R22
     - 3d43b69
     - top, release 1.1
     - hand-off views and STA from build/handoff_1_1 alone
     - +2.415
     - 0
     - +0.051
     - n/a
     - n/a
     - n/a
     - `R22 <r21_eco_release.rst>`_
   * - R23
     - 6d47e72
     - both, release 1.0 and 1.1
     - make signoff from a clean checkout, 31 of 31 steps pass
     - +1.134, +2.458, +2.440
     - 0
     - +0.049, +0.062, +0.062
     - 0
     - 0
     - as R14, R16 and R21
     - `R23 <r23_make_signoff.rst>`_
   * - R24
     - 91e55cc
     - partition, release 1.2
     - first 130 MHz layout, whole sign-off with --record, SIGNOFF PASS
     - +0.179
     - 0
     - +0.065
     - 0
     - 0
     - 298,235
     - `R24 <r24_grade130.rst>`_
   * - R24
     - 91e55cc
     - top, release 1.2
     - first 130 MHz layout, whole sign-off with --record, SIGNOFF PASS
     - +1.303
     - 0
     - +0.114
     - 0
     - 0
     - 77,119
     - `R24 <r24_grade130.rst>`_
   * - R25
     - 91e55cc
     - both, release 1.2
     - release sign-off at 130 MHz, SIGNOFF PASS at both levels
     - +0.179, +1.303
     - 0
     - +0.065, +0.114
     - 0
     - 0
     - as R24
     - `R25 <r25_release_130.rst>`_
   * - R26
     - 1c2afa2
     - all, releases 1.0, 1.1 and 1.2
     - make signoff from a clean checkout, 58 of 58 steps pass
     - as R14, R16, R21, R25
     - 0
     - as R14, R16, R21, R25
     - 0
     - 0
     - as R14, R16, R21 and R24
     - `R26 <r26_make_signoff.rst>`_
   * - R27
     - afa84eb
     - both, release 1.3 first base
     - spares, routed; replaced after the plan's review
     - +0.207, +1.423 (flow)
     - 0
     - +0.095, +0.086 (flow)
     - 0
     - 0
     - not signed off
     - `R27 <r27_base_1_3.rst>`_
   * - R27
     - d4f8cc1
     - partition, release 1.3 base
     - spares, whole sign-off with --record, SIGNOFF PASS
     - +0.159
     - 0
     - +0.071
     - 0
     - 0
     - 301,842
     - `R27 <r27_base_1_3.rst>`_
   * - R27
     - 229e8a6
     - top, release 1.3 base
     - spares, whole sign-off with --record, SIGNOFF PASS
     - +1.227
     - 0
     - +0.078
     - 0
     - 0
     - 77,787
     - `R27 <r27_base_1_3.rst>`_
   * - R28
     - f782bb9
     - top, release 1.3 change
     - metal-only ECO, whole sign-off with --record, SIGNOFF PASS
     - +1.227
     - 0
     - +0.078
     - 0
     - 0
     - 77,787
     - `R28 <r28_change_1_3.rst>`_
   * - R29
     - 5ea0442
     - all three, release 1.3
     - release sign-off, SIGNOFF PASS at the base's two levels and the change
     - +0.159, +1.227, +1.227
     - 0
     - +0.071, +0.078, +0.078
     - 0
     - 0
     - as R27, R28
     - `R29 <r29_release_1_3.rst>`_
   * - R30
     - 4403f4c
     - all, releases 1.0 to 1.3
     - make signoff from a clean checkout, 105 of 105 steps pass
     - as R14, R16, R21, R25, R29
     - 0
     - as R14, R16, R21, R25, R29
     - 0
     - 0
     - as R14, R16, R21, R24, R27, R28
     - `R30 <r30_make_signoff.rst>`_
   * - R31
     - ea59591
     - partition, release 1.4
     - placement, spare stage stopped (keep-outs of 60 um in a 140 um channel)
     - +0.318
     - 0
     - -0.465
     - n/a
     - n/a
     - 285,443
     - `R31 <r31_layout_band_t64.rst>`_
   * - R31
     - f0ebd3a
     - partition, release 1.4
     - detailed route and ECO, slack and electrical sign-off pass
     - +0.354
     - 0
     - +0.070
     - 0
     - 0
     - 303,497
     - `R31 <r31_layout_band_t64.rst>`_
   * - R32
     - ea59591
     - top, release 1.4
     - placement at density 0.60, failed
     - -19.942
     - -1313.5
     - n/a
     - n/a
     - n/a
     - 69,738
     - `R32 <r32_layout_top_t64.rst>`_
   * - R32
     - f0ebd3a
     - top, release 1.4
     - detailed route, slack, electrical and frozen sign-off pass
     - +1.364
     - 0
     - +0.096
     - 0
     - 0
     - 84,179
     - `R32 <r32_layout_top_t64.rst>`_
   * - R33
     - 80b2de2
     - top, release 1.4
     - test_mode tree stage, detailed route, slack, electrical and frozen sign-off pass
     - +1.592
     - 0
     - +0.099
     - 0
     - 0
     - 85,730
     - `R33 <r33_top_t64_held_ports.rst>`_
   * - R34
     - e2ba275
     - partition, release 1.4
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.354
     - 0
     - +0.070
     - 0
     - 0
     - 303,497
     - `R34 <r34_signoff_t64.rst>`_
   * - R34
     - e2ba275
     - top, release 1.4
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +1.592
     - 0
     - +0.099
     - 0
     - 0
     - 85,730
     - `R34 <r34_signoff_t64.rst>`_
   * - R35
     - 787d4c9
     - both levels, release 1.4
     - ``make signoff-1-4`` from a clean checkout, release sign-off SIGNOFF
       PASS at both levels, 32 of 35 steps pass, and the 3 that failed pass
       at 6cc031b
     - +0.354, +1.592
     - 0
     - +0.070, +0.099
     - 0
     - 0
     - as R34
     - `R35 <r35_signoff_1_4_clean.rst>`_
   * - R36
     - 8096b20
     - all, releases 1.0 to 1.3
     - every step of ``make signoff`` but release 1.4's, from a clean
       checkout beside the locked limits: 106 of 106 steps pass in
       2 h 18 min, eight sign-offs SIGNOFF PASS
     - as R30
     - 0
     - as R30
     - 0
     - 0
     - as R30
     - `R36 <r36_make_signoff_rest.rst>`_
   * - R37
     - e0eb96a
     - partition, release 1.5
     - first layout to GDS with the self-test, ``--only`` groups pass
     - +1.146
     - 0
     - +0.062
     - 0
     - 0
     - 306,200
     - `R37 <r37_layout_band_1_5.rst>`_
   * - R38
     - e0eb96a
     - top, release 1.5
     - first layout to GDS in release 1.1's outline and pins
     - +1.763
     - 0
     - +0.061
     - 0
     - 0
     - see record
     - `R38 <r38_layout_top_1_5.rst>`_
   * - R39
     - ea2bcf2
     - both levels, release 1.5
     - laid out again on the changed RTL, the top's reset synchronizer
       held in a region after two failed attempts
     - +1.095, +1.669
     - 0
     - +0.065, +0.092
     - 0
     - 0
     - 306,058 (partition)
     - `R39 <r39_relayout_1_5.rst>`_
   * - R42
     - 1e9c68a
     - both levels, release 1.5
     - whole sign-off with ``--record``, SIGNOFF PASS at both (the
       partition at fc89587)
     - +1.095, +1.669
     - 0
     - +0.065, +0.092
     - 0
     - 0
     - 306,058, 83,495
     - `R42 <r42_signoff_1_5.rst>`_
   * - R40
     - fc26e83
     - release 1.4, RTL
     - ``make abort-limit-1-4`` and its bad case: 65,540 aborts, BENCH PASS;
       the wrapping count fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R40 <r40_abort_limit_1_4.rst>`_
   * - R41
     - fc26e83
     - release 1.4, RTL
     - proofs of the two surviving mutants: mutant 9 equal, mutant 17
       undecided by the equivalence checker and proved by a miter
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `R41 <r41_mutant_proofs_1_4.rst>`_
   * - R43
     - f2dee6e
     - both levels, release 1.5
     - ``make signoff-1-5`` from a clean checkout beside the locked limits,
       release sign-off SIGNOFF PASS at both levels; 40 of 41 steps pass,
       and the power step passes after its fix in the same clone
     - +1.095, +1.669
     - 0
     - +0.065, +0.092
     - 0
     - 0
     - as R42
     - `R43 <r43_signoff_1_5_clean.rst>`_
   * - R44
     - 221b046
     - partition, release 1.6
     - first layout to GDS with the self-test on the 64-row derivative,
       ``--only`` groups pass; the released spare stage failed first
     - +0.227
     - 0
     - +0.059
     - 0
     - 0
     - 308,100
     - `R44 <r44_layout_band_t64_1_6.rst>`_
   * - R46
     - 221b046
     - top, release 1.6
     - failed: global placement without its own repair left 79 cells over
       the partitions, stopped at the held-port stage
     - -8.984 (placement)
     - -552.1
     - n/a
     - n/a
     - n/a
     - 76,824 (placement)
     - `R46 <r46_top_t64_1_6_unbuffered_placement.rst>`_
   * - R45
     - 221b046
     - top, release 1.6
     - first layout to GDS in release 1.4's outline and pins, no cell left
       over the partitions, largest legalization move 199 um
     - +1.519
     - 0
     - +0.134
     - 0
     - 0
     - 86,003
     - `R45 <r45_layout_top_t64_1_6.rst>`_
   * - R47
     - 8e02647
     - top, release 1.6
     - laid out again with the core reset synchronizer's region and a stop
       on any cell over the partition stack, largest legalization move
       127 um; the partition's SRAM check with a lower bound on the test
       enables
     - +1.501
     - 0
     - +0.062
     - 0
     - 0
     - 88,800
     - `R47 <r47_top_t64_1_6_reset_region.rst>`_
   * - R48
     - 71ee193
     - both levels, release 1.6
     - whole sign-off with --record of R44 and R47: SIGNOFF PASS at both
       levels, goals, frozen table and both planted faults met
     - +0.227 / +1.501
     - 0
     - +0.059 / +0.062
     - 0
     - 0
     - 308,098 / 88,800
     - `R48 <r48_signoff_1_6.rst>`_
   * - R49
     - 53991a7
     - partition, release 1.6
     - ``signoff run --release`` in the working build: SIGNOFF PASS, the
       record check holding R48's 17 figures
     - +0.227
     - 0
     - +0.059
     - 0
     - 0
     - 308,098
     - `R49 <r49_release_band_1_6.rst>`_
   * - R50
     - 443dcbf
     - both levels, release 1.6
     - ``make signoff-1-6`` from a clean checkout: layouts rebuilt with GDS
       equal to the record, ``signoff run --release`` SIGNOFF PASS at both
       levels with R48's figures, 52 of 52 steps
     - +0.227 / +1.501
     - 0
     - +0.059 / +0.062
     - 0
     - 0
     - 308,098 / 88,800
     - `R50 <r50_signoff_1_6_clean.rst>`_
   * - R51
     - 443dcbf
     - both levels, release 1.4
     - ``make signoff-1-4`` from a clean checkout of R50's commit, the
       mutant proofs and limit runs included: ``signoff run --release``
       SIGNOFF PASS at both levels, 41 of 41 steps
     - +0.354 / +1.592
     - 0
     - +0.070 / +0.099
     - 0
     - 0
     - 303,497 / 85,730
     - `R51 <r51_signoff_1_4_clean.rst>`_
   * - R52
     - 443dcbf
     - both levels, release 1.5
     - ``make signoff-1-5`` from a clean checkout of R50's commit:
       ``signoff run --release`` SIGNOFF PASS at both levels, 42 of 42
       steps
     - +1.095 / +1.669
     - 0
     - +0.065 / +0.092
     - 0
     - 0
     - 306,058 / 83,495
     - `R52 <r52_signoff_1_5_clean.rst>`_
   * - R53
     - 443dcbf
     - every level of releases 1.0 to 1.3
     - ``make signoff`` but releases 1.4 to 1.6 from a clean checkout of
       R50's commit: all eight sign-offs SIGNOFF PASS, 106 of 107 steps;
       release 1.3's limit run timed out at 900 s and passed in 989 s with
       a longer time-out
     - as R36
     - 0
     - as R36
     - 0
     - 0
     - as R36
     - `R53 <r53_make_signoff_rest_clean.rst>`_
