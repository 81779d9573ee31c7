=================================================================
R42: release 1.5's whole sign-off of both levels, with --record
=================================================================

The layouts of R39, signed off whole with ``--record`` in the working
build: the partition (``make signoff-band-1-5 SIGNOFF_FLAGS=--record``) at
commit fc89587 and then the top at 1e9c68a. The commits between the two
touch no design, bench, flow or configuration file. Both runs gave
SIGNOFF PASS, the partition's in 38 min and the top's in 48 min, and
wrote the figures that ``runs/signoff.csv`` now holds. The two GDS went
into ``runs/gds_sha256.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Setup slack, slow (ns)
     - +1.095
     - +1.669
   * - Hold slack, worst corner (ns)
     - +0.065
     - +0.092
   * - Die area (um2)
     - 1,755,740 (limit 1,820,000)
     - 11,313,401 (limit 11,400,000)
   * - Placed cells, cell area (um2)
     - 18,294, 306,058
     - 3,983, 83,495
   * - Power on the workload, typical (mW)
     - 35.30 (SRAMs 19.02)
     - 145.62
   * - IR drop, worst rail
     - 0.031%
     - 0.177%
   * - Lines, branches covered
     - 100%, 98.9%
     - 100%, 99.6%
   * - Mutants caught, control logic
     - 96.7%, 90%
     - 86.7%, 85%
   * - ``bench_tile_cycles``, ``bench_mbist_cycles``
     - 10,416, 10,762
     - 10,416, 10,762

The goals, the frozen table and the planted controller faults, from the
top's report::

    goals   bench_tile_cycles   10416 (at most 10432)
    goals   bench_mbist_cycles  10762 (at most 16384)
    goals   die_area_um2        1.1313e+07 (at most 1.14e+07)
    frozen  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    faults  mbist_compare_never_fails       caught by bench: run test=stalls,seed=7,... register 9 returned 00000002
    faults  mbist_descending_run_ascending  caught by bench: run test=stalls,seed=12,...

The partition's run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 8 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  crossings    3 of 3 items passed, 27 s
    PASS  parasitics   3 of 3 items passed, 30 s
    PASS  corners      12 of 12 items passed, 33 s
    PASS  electrical   19 of 19 items passed, 33 s
    PASS  slack        39 of 39 items passed, 34 s
    PASS  macros       7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  constrained  19 of 19 items passed, 57 s
    PASS  clocks       10 of 10 items passed, 57 s
    PASS  exceptions   3 of 3 items passed, 57 s
    PASS  sdc          20 of 20 items passed, 58 s
    PASS  rtl          6 of 6 items passed, 534 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  bench        15 of 15 items passed, 570 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  lvs          10 of 10 items passed, 596 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  power        3 of 3 items passed, 1142 s
    PASS  ir           2 of 2 items passed, 1174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1121 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=10416 bench_mbist_cycles=10762 synth_cells=14819 die_area_um2=1.7557e+06 core_area_um2=1.7314e+06 cell_area_um2=3.0606e+05 wire_length_um=7.7026e+05 power_mw=35.299 period_ns=8.695 setup_slack_ns=1.0952 hold_slack_ns=0.065285 timed_endpoints=10593 exceptions=6 excepted_endpoints=366 max_delays_ns=48.695
    SIGNOFF PASS drz_band_1_5: 30 passed; not applicable: frozen, rebuilt, levels, record

The top's run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  structure    6 of 6 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 6 s
    PASS  crossings    8 of 8 items passed, 10 s
    PASS  parasitics   3 of 3 items passed, 18 s
    PASS  slack        45 of 45 items passed, 22 s
    PASS  electrical   19 of 19 items passed, 22 s
    PASS  corners      12 of 12 items passed, 35 s
    PASS  frozen       4 of 4 items passed, 73 s
    PASS  placement    3 of 3 items passed, 547 s
    PASS  rtl          6 of 6 items passed, 553 s
    PASS  antenna      1 of 1 items passed, 553 s
    PASS  constrained  19 of 19 items passed, 555 s
    PASS  clocks       16 of 16 items passed, 555 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  sdc          21 of 21 items passed, 555 s
    PASS  routing      6 of 6 items passed, 571 s
    PASS  grid         7 of 7 items passed, 596 s
    PASS  bench        16 of 16 items passed, 607 s
    PASS  macros       7 of 7 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  lvs          10 of 10 items passed, 737 s
    PASS  power        4 of 4 items passed, 1105 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  mutants      2 of 2 items passed, 1262 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 1198 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_tile_cycles=10416 bench_mbist_cycles=10762 synth_cells=1638 die_area_um2=1.1313e+07 core_area_um2=1.1173e+07 cell_area_um2=83495 wire_length_um=7.3326e+05 power_mw=145.62 period_ns=8.695 setup_slack_ns=1.6689 hold_slack_ns=0.091814 timed_endpoints=5539 exceptions=10 excepted_endpoints=1512 max_delays_ns=48.695
    SIGNOFF PASS drz_top_1_5: 32 passed; not applicable: rebuilt, record

The project's own checks that read these runs, in the working build after
them: flat timing +1.095 ns setup and +0.065 ns hold (func, slow and
fast), port skew at most 0.196 ns from the mean against 0.5 ns, summed IR
drop 0.207% on VSS (0.031% + 0.177%), no grid segment over its current
limit at either level, the floorplan and scan targets of both levels, and
scan shift through all 8 and 36 chains.

Not run here: the release bars (``--release``), which need the figures
recorded here, and the steps of ``make signoff`` from a clean checkout.
The top's power counts each partition with the 35.3 mW of its own run,
and every power figure is a typical-corner estimate.
