===============================================
R12, R13: first release sign-off of both levels
===============================================

With the outline goals in the locked limits, the port skew check on the
sign-off's bound and the constraint gap stop back on at the top, both
levels were signed off with ``--release`` on the layouts of R07 and R08,
rebuilt unchanged: the partition in R12 (commit 5a8373c) and the top in R13
(commit fe22d1b)::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal R07's and R08's (setup +1.041 and +2.406 ns, hold +0.051
and +0.098 ns), and the goals check passed on the die areas (1,744,364 and
11,313,401 um2). These two runs were then superseded: the integration notes
showed that the timing models of the slow and fast corners had been written
from the nominal extraction, and that 12 cells of each partition and 8 of
the top were left driving nothing at the scan outputs. Both were fixed in
the flow, the layouts rebuilt, and the release was run again (R14, R16).
