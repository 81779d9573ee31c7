==========================================================
R29: release 1.3's release sign-off of its three layouts
==========================================================

R29 ran ``signoff run --release`` on the base's partition, the base's top
and the changed top, one after the other, on the layouts of R27 and R28
(inputs of commit 5ea0442, nothing rebuilt), after those runs had written
their rows into ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 68 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_band_1_3: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 75 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_top_1_3: 32 passed; not applicable: rebuilt, faults

    PASS  frozen       6 of 6 items passed, 72 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_top_1_3_eco: 32 passed; not applicable: rebuilt, faults

Every figure equals the recorded run's: partition +0.159 ns setup and
+0.071 ns hold, both tops +1.227 ns and +0.078 ns, 39.20 and 161.56 mW. The
base's frozen check kept release 1.2's ports, pins, pin order and outline
at both levels, and the change's kept the base's placement and base layers
too, with no cell added, removed, moved or resized and 44 nets rerouted
(bound 48). Nothing was pending. The runs took 15, 16 and 19 minutes, the
last beside a CI rehearsal of the same commit.

A CI rehearsal of commit 5ea0442 (``.ci/run`` in a fresh clone with an
empty HOME) passed 18 of 18 steps in 21 min 42 s, run beside these
sign-offs; there is no lock beside the clone, so its lock check had
nothing to compare, as in R26.

As at every release, the partition's run leaves out the kit's extra DRC
rules (over 10,000 cells), and the tops' runs take the partitions as black
boxes.
