=====================================
R05: whole sign-off of the partition
=====================================

``make signoff-band SIGNOFF_FLAGS=--record`` at commit 3d610c4, on the
routed partition of R03's scripts (F = 10, 17,746 placed cells). The first
whole run, just before, failed on two items: the partition's reset
crossing was not listed yet, and runs/signoff.csv had no row. With the
crossing listed (commit 1adcd13) the run passed every check::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS drz_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +1.124 ns
   * - Hold slack, worst mode and corner
     - +0.076 ns
   * - Clock skew, latency, slew at typical
     - 76 ps, 1.45 ns, 52 ps
   * - Skew at port registers
     - 52 ps
   * - Placed cells, utilization
     - 17,746, 52.3%
   * - Core
     - 2,198.4 x 782.5 um
   * - Power on the workload (typical)
     - 34.5 mW, 19.0 of it in the SRAMs
   * - Static IR drop
     - 0.031% (0.37 mV), fed over the 108 and 111 TopMetal1 pins
   * - Lines, branches covered
     - 100%, 98.5%
   * - Mutants caught
     - 96.7% of all, 90% of control

Not run or left out by configuration: the kit's extra DRC rules and the
density rules (``[decks] extra_rules = false``, as at a release of a block
of over 10,000 cells). The IR drop is fed at every TopMetal1 pin of the
partition, as the top's grid joins them, so the top's own drop is added by
``make check-ir-sum``. Four mutants survived; doc/verification.rst says
why, and the one with a real gap (bank 0's overflow, at the earlier run) got
a better test in the edges run.
