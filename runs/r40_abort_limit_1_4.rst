===========================================================
R40: release 1.4's bench run to ABORT_COUNT's limit in make
===========================================================

The derivative's RTL was run once before through the bench's
``+test=abort_limit`` by hand, in Verilator: 65,540 aborts, 588 ms of
simulated time and 8.7 min. No committed file could repeat that run.
``make abort-limit-1-4`` (``flow/release_1_4_limits.mk``) now builds the
bench from the derivative's design file with its RTL folder replaced, runs
``+test=abort_limit +seed=14 +period_ns=8.695``, and fails on a time-out,
an ERROR line, a missing ``BENCH PASS`` or an abort total other than
65,540. The run counts 65,535 aborts through the stream, three more at
0xFFFF with STATUS[0] set by each, one during ``rst_ring_n``, a drained
tile, and one after ``rst_n`` has cleared the count.

Release 1.3's ``abort-limit-1-3`` runs in the four-state simulator, 684 s
for its 512-address clears. At 64 rows each abort takes about 1,036
cycles, so the run is about 68 million cycles, and the derivative's target
uses Verilator, as the hand run did and as the sign-off runs the bench. The
build is optimized. An unoptimized build, as the mutant runner makes it,
took 1 min 9 s to build but ran the bench's ``aborts`` run at 0.218 ms of
simulated time per second, so the limit run would take about 45 min. The
optimized build ran the same run at 1.02 ms/s.

Run
===

In the working checkout (HEAD at 6be5a18, whose commits since 787d4c9
touch no file of release 1.4's sources, bench or design files), with the
target as committed later in fc26e83 but for two comment lines, on two
build threads::

    LIMIT build: 567 s
    abort_limit: 1024 output beats checked, 1 tiles drained, 65540 aborted, 126 pixels, 0 overflow events
    abort_limit: 182 ring bytes checked, 26 accesses done, 0 refused, 1 core resets, 1 ring resets
    BENCH PASS
    - Verilator: $finish at 588ms; walltime 563.337 s; speed 1.044 ms/s
    LIMIT run: exit 0, 564 s
    CHECK PASS: ABORT_COUNT held at 0xFFFF through 65540 aborts and cleared by rst_n

The whole target took 18 min 52 s. A trial run of the same binary before
the target existed gave the same lines in 586 s.

Bad case
========

``make abort-limit-1-4-bad`` copies the derivative's RTL, takes the hold
out of the count (``framing_error_event && !abort_count_full`` becomes
``framing_error_event``, release 1.1's wrapping count), and runs the same
build and bench on the copy. It passes only if that run fails with the
read after the first abort at 0xFFFF::

    ERROR at 588154407.300 ns (clk edge 67635051, clk_ring edge 14703860): ring edge 14703860: read of register 7 at edge 14703848 returned 00000000, a value it did not hold
    ERROR at 588154607.300 ns (clk edge 67635074, clk_ring edge 14703864): ABORT_COUNT after abort 1 at 0xFFFF: register 7 reads 00000000, expected 0000ffff
    abort_limit: 1024 output beats checked, 1 tiles drained, 65539 aborted, 126 pixels, 0 overflow events
    BENCH FAIL
    LIMIT run: exit 1, 572 s
    CHECK PASS: the run failed on a count that wraps at 0xFFFF

The count passes 0xFFFE and 0xFFFF as the stream's aborts reach them and
wraps on the next abort. The bench stops after ten errors, before its
``rst_n`` step, so the copy counts one abort less. The bad case took
20 min 22 s on one build thread (build 649 s).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before
     - Now
   * - Derivative's RTL, ``abort_limit``
     - by hand, once, 8.7 min
     - ``make abort-limit-1-4``, pass, 564 s run and 567 s build
   * - Wrapping count, ``abort_limit``
     - not run
     - ``make abort-limit-1-4-bad``, fails as it must, 572 s run

What stays unchecked
====================

The run is on RTL only, like release 1.3's. The netlists' count at 0xFFFF
rests on the equivalence of the routed top with the RTL
(``make eq-1-4-top``). The target takes about 19 min and is outside CI and
the sign-off's list of bench runs.

The two targets were first started together. Both ran the patched copy's
checksum rule, which writes ``build/release_1_4/src.sha.new`` and moves it,
and the second one found the file gone, stopped at once and deleted
``src.sha``. The first went on and is the run above. The checksum was
written again by its own rule, and the bad case was run later with
``-o build/release_1_4/src/patched -o build/release_1_4/src.sha``. Any two
``make`` calls that reach ``src-1-4`` at once can meet the same race.
