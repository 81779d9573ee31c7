===========================================================
R34: whole sign-off of the 64-row derivative, both levels
===========================================================

R34 ran the whole sign-off of ``drz_band_t64`` and then ``drz_top_t64``
with ``--record``, on the inputs of commit e2ba275 and eight jobs each.
The layouts are those of record: R31's partition (the scripts of commit
f0ebd3a) and R33's top (commit 80b2de2, recorded in 388c0bf). Nothing
changed in either layout after those runs. Before the top's checks, make
rebuilt release 1.1's routed top, which the top's frozen table compares
with. The partition took 37.5 minutes and the top 40.7::

    signoff run signoff/drz_band_t64.toml --record -j 8 --out build/signoff/drz_band_t64
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS drz_band_t64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/drz_top_t64.toml --record -j 8 --out build/signoff/drz_top_t64
    PASS  frozen       2 of 2 items passed, 89 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS drz_top_t64: 31 passed; not applicable: rebuilt, faults, record

Both levels pass every check with every goal met. The goals are the die
area of each level and the tile period at the top::

    pass die_area_um2 : 2.6255e+06 (at most 2.66e+06)
    pass bench_tile_cycles : 19632 (at most 19648)
    pass die_area_um2 : 1.5989e+07 (at most 1.68e+07)

The frozen check holds the top's ports and their order to release 1.1's
routed top (``ports: 0 changes``, ``pin_order: 0 changes``). The record
check was not applicable, since this is the first run of both
configurations, and each wrote its 14 figures into ``runs/signoff.csv``,
which a later release run compares with.

Figures
=======

Every figure is from the reports (``figures`` section), beside those of
release 1.3's base at 130 MHz (R27, repeated in R29).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Clock (ns)
     - 7.692
     - 8.695
     - 7.692
     - 8.695
   * - Setup, func, slow (ns)
     - +0.159
     - +0.354
     - +1.227
     - +1.592
   * - Hold, func, fast (ns)
     - +0.071
     - +0.070
     - +0.078
     - +0.099
   * - Setup, shift, slow (ns)
     - +22.521
     - +22.324
     - +4.042
     - +5.170
   * - Die (um)
     - 2,208 x 790.02
     - 2,767.2 x 948.78
     - 3,362.88 x 3,364.2
     - 3,997.92 x 3,999.24
   * - Die area (um2)
     - 1,744,364
     - 2,625,464
     - 11,313,401
     - 15,988,642
   * - Placed cells
     - 18,203
     - 18,203
     - 3,586
     - 4,031
   * - Cell area, SRAMs aside (um2)
     - 301,842
     - 303,497
     - 77,787
     - 85,730
   * - Utilization, cells and macros over the core
     - 52.6%
     - 52.4%
     - n/a
     - n/a
   * - Power on the workload, typical (mW)
     - 39.20
     - 47.55
     - 161.56
     - 195.49
   * - IR drop, worst rail
     - 0.039%
     - 0.032%
     - 0.197%
     - 0.181%
   * - Clock skew at port registers, func, slow (ps)
     - 63
     - 55
     - 152
     - 139
   * - Lines, branches covered
     - 100%, 98.5%
     - 100%, 98.5%
     - 100%, 99.5%
     - 100%, 99.5%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Tile period, 16 frames (cycles)
     - 10,416
     - 19,632
     - 10,416
     - 19,632

The two levels have exactly 18,203 placed cells each, by chance: the
derivative's partition has its own netlist (14,494 synthesized cells
against 14,499) and its own layout.

The partition's worst setup path is still the SRAM read, now into
``g_bank[3]``'s read-data register, and its worst hold the write data into
port A of ``g_bank[1]``'s SRAM::

    pass setup/func/slow_1p08V_125C : 0.35398 ns (at least 0), g_bank[3].u_bank_acc.u_sram.u_macro/B_DOUT[2] to g_bank[3].u_bank_acc.read_data[2]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C : 0.069549 ns (at least 0), g_bank[1].u_bank_acc.write_value[2]$_DFF_P_/Q to g_bank[1].u_bank_acc.u_sram.u_macro/A_DIN[2]

The read's +0.354 ns is above the plan's +0.17 to +0.24 ns (DR-37, DR-39),
at 0.065 ns of clock slew and 4.6 fF on the read data (R31). The top's
worst setup path runs from ``s_axis_tvalid`` into the sequencer, as at
every release, and its worst hold is a stream input bit::

    pass setup/func/slow_1p08V_125C : 1.5919 ns (at least 0), s_axis_tvalid to u_sequencer.row_remaining[4]$_DFFE_PP0P_/D
    pass hold/func/fast_1p32V_m40C : 0.098826 ns (at least 0), s_axis_tdata[37] to u_stream_in.input_data[37]$_DFF_P_/D
    pass min_period/func/slow_1p08V_125C : 0.35492 ns (at least 0), u_band0/clk

The bench ran its twelve runs at both levels, the aborts run included at
the partition (DR-45), and the gate simulation ran all twelve on the
synthesized and routed netlists from four start states. The power check
counts each ``drz_band`` at its own run's figure::

    pass total : 195.5 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    note: each drz_band counts with the 47.55 mW of its own run

Mutant survivors are all survivors of releases 1.0 and 1.1, listed in
"Verification", section Coverage and mutants and section Release 1.1: at the partition ``test_mode`` in the reset
synchronizer, ``out_overflow`` never reset and the normalizer's hole flag
loaded in every cycle, and at the top ``test_mode`` in ``u_band0``'s reset
synchronizer, ``drain_emit`` never reset, the read packets' data bytes,
``header_position[1]``, ``framing_error_event`` never reset and the
ring node's reset-seen flag.

Own checks on these runs
========================

The project's checks that read the two sign-off runs then ran on them:
flat timing across the hierarchy (func setup +0.354 ns at slow, hold
+0.061 ns at fast, shift setup +5.170 ns), port skew across the hierarchy
(0.248 ns at most from the mean, func at slow, against 0.5 ns), grid
current density (308,541 and 551,398 segments, none over its limit) and
the top's timing from its hand-off folder (within 0.061 ns of this run).
The summed IR drop check failed::

    error: build/signoff/drz_top_t64/report.json: VSS reads 0.18067% above the level's ir_drop_pct 0.18066666666666667%
    CHECK FAIL

The check reads each rail's drop from the item's text, which the report
rounds to five digits, and stops when it exceeds the level's unrounded
figure. The top's VSS drop is 0.18067% in the text and 0.1806667% as a
figure. This was a fault of the check's consistency test, not of the grid.
Commit 440a395 allows half a unit of the last printed digit, with a case
that passes on such a rounding and one that fails on a rail 0.0003 points
over. The fixed check passes on the same figures in R35, with a sum of
0.032% + 0.181% = 0.213% on VSS against 3%.

The signed-off GDS files have the sha256 af654c84ec9a9880 (partition)
and fd5cdde4a058a3ce (top), as the reports list them among their inputs,
and ``runs/gds_sha256.txt`` now holds both.

Not run here
============

These were ``--record`` runs, not ``--release`` runs. The release
sign-off of both levels ran in R35, as part of ``make signoff-1-4`` from a
clean checkout of 787d4c9, and passed with every figure but the
simulator's run time equal to these runs'. As at every release, the partition's DRC leaves out the
kit's extra rules (over 10,000 cells), the top's DRC and LVS take the
partitions as black boxes, density is not checked, and the merged top GDS
was not checked as a whole. Power is at the typical corner alone, on
activity from a run without cell delays, and is an estimate.
