=================================================================
R48: release 1.6's whole sign-off of both levels, with --record
=================================================================

The layouts of R44 (partition) and R47 (top), signed off whole with
``--record`` in the working build on 8 jobs: the partition
(``make signoff-band-1-6``) and then the top, both on the design, bench,
flow and configuration files of commit 71ee193. The commits up to 0922689
change none of these but a comment of the bench. Both gave SIGNOFF PASS,
the partition's in 60 min and the top's in 85 min, each with its
``[[fault]]`` check as the longest item (about 28 min), and wrote the
figures that ``runs/signoff.csv`` now holds. The GDS are not yet in
``runs/gds_sha256.txt``, since release 1.6 has not passed ``--release``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Setup slack, slow (ns)
     - +0.227
     - +1.501
   * - Hold slack, worst corner (ns)
     - +0.059
     - +0.062
   * - Scan shift setup, slow (ns)
     - +21.381
     - +5.046
   * - Die area (um2)
     - 2,639,126 (limit 2,700,000)
     - 15,988,642 (limit 16,800,000)
   * - Cell area (um2)
     - 308,098
     - 88,800
   * - Power on the workload, typical (mW)
     - 47.59
     - 195.20
   * - IR drop, worst rail
     - 0.035% (VSS)
     - 0.181% (VSS)
   * - Lines, branches covered
     - 100%, 98.9%
     - 100%, 99.6%
   * - Mutants caught, control logic
     - 96.7%, 90%
     - 86.7%, 85%
   * - ``bench_tile_cycles``, ``bench_mbist_cycles``
     - 19,632, 21,514
     - 19,632, 21,514

The goals, the frozen table and the planted controller faults, from the
top's report::

    goals   bench_tile_cycles   19632 (at most 19648)
    goals   bench_mbist_cycles  21514 (at most 32768)
    goals   die_area_um2        1.5989e+07 (at most 1.68e+07)
    frozen  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    faults  mbist_1_6_descending_run_ascending  caught by bench: run test=stalls,seed=12 (rise1, bank 13, word 100)
    faults  mbist_1_6_compare_never_fails       caught by bench: run test=stalls,seed=7 (stuck1, bank 6, word 777)

The partition's goal reads ``die_area_um2 2.6391e+06 (at most 2.7e+06)``,
and both faults are caught by the same runs there.

The bench's ``bench_mbist_cycles`` of 21,514 is measured at the ports and
is an upper bound by two edges on the 21,512 that the own runs measure
inside the design, as in release 1.5.

Mutant survivors
================

The partition's draw leaves one survivor in the controller, ``!marching``
held at 1 in the start term (``drz_mbist.sv``, line 65). The top refuses a
start in mid-run before it reaches a partition, so no run of the top can
see it, and no run of the partition alone raises ``in_mbist_start`` during
a run. The top's draw leaves ``tail[2]`` inverted in ``u_band0``'s
controller, and ``address == '0`` held at 1 in ``u_band1``'s
``last_address`` (survivor 98, in control logic), which this record
first left out. None of the three was among the 33 mutants of ``make
mutants-1-6`` at the time. They are now mutants 34 to 36, each killed by
an own run (R50's record and the verification notes give the runs); the
sign-off's draws still count them as survivors.

Own checks on these runs
========================

All passed in the working build after the sign-offs::

    check-flat-1-6         func slow setup 0.227 hold 0.201, fast setup 3.317 hold 0.059 (shift alike)
    check-port-skew-1-6    worst 0.330 ns against 0.500 (u_band0 ports, func slow)
    check-port-skew-bad-1-6  failed on a bound of 0.1 ns, as it must
    check-ir-sum-1-6       VDD 0.034 + 0.178 = 0.211%, VSS 0.035 + 0.181 = 0.216% (limit 3%)
    check-em-band-1-6      310,784 segments, 0 over, 0 unmatched
    check-em-top-1-6       547,163 segments, 0 over, 0 unmatched

``check-em-band-1-6`` failed first on two Via4 segments that the analysis
ends 2.3 um beside their via, at an SRAM pin row's end. The check now also
matches a via inside a segment's box (8f146cb), with cases for a via beside
the ends (passes) and one off the box (fails) in ``make check-grid-cases``.

Not run here: ``signoff run --release`` of either level, and ``make
signoff`` from a clean checkout.
