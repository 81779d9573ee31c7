=====================================================
R25: release 1.2's release sign-off of both levels
=====================================================

R25 ran ``signoff run --release`` on both 130 MHz configurations, on R24's
layouts (commit 91e55cc, nothing rebuilt), after R24 had written their rows
into ``runs/signoff.csv``. The partition first::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 61 s
    PASS  drc          3 of 3 items passed, 538 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_band_130: 31 passed; not applicable: rebuilt, levels, faults

then the top, whose levels check took the partition's run just before::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1077 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_top_130: 32 passed; not applicable: rebuilt, faults

Every figure equals R24's: partition setup +0.179 ns and hold +0.065 ns,
top setup +1.303 ns and hold +0.114 ns, 39.29 and 162.13 mW. The frozen
check kept the ports, pins, pin order and outline of release 1.0's routed
partition and release 1.1's routed top, and the outline goals (1,760,000
and 11,400,000 um2) held with 1,744,364 and 11,313,401 um2. Nothing was
pending. The runs took 15.5 and 18 minutes. As at release 1.0, the
partition's run leaves out the kit's extra DRC rules (over 10,000 cells),
and the top's runs them with the partitions as black boxes.
