=====================================================
R21, R22: release 1.1's release sign-off and hand-off
=====================================================

R21 ran ``signoff run signoff/drz_top_eco.toml --release`` on R20's layout
(commit 3d43b69, nothing rebuilt), after R20 had written the
configuration's rows into ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drz_top_eco: 32 passed; not applicable: rebuilt, faults

Every figure equals R20's: setup +2.440 ns, hold +0.062 ns, 142.37 mW,
73 cells added, none removed, resized or moved, 124 nets rerouted. The
same six mutants survived as in R20. The levels check took the partition's last passing sign-off of the same
GDS and RTL from the build folder.

R22 then built release 1.1's hand-off (``make handoff-1-1``): 26 files in
``build/handoff_1_1``, every checksum of ``MANIFEST.sha256`` good. The
partition's files and ``drz_top.lef`` are byte for byte those of release
1.0's hand-off. The port table and the integration notes are the current
ones, which now also describe release 1.1. Both standalone SDC files of the top read
back to the committed constraints. ``make handoff-1-1-sta`` timed the top
from that folder alone, against R21::

    corner   check   hand-off  sign-off    diff  bound 0.174 ns
    slow     setup     2.4145    2.4396 -0.0251  ok
    slow     hold      0.2343    0.2213 +0.0131  ok
    fast     setup     3.8062    3.7755 +0.0307  ok
    fast     hold      0.0506    0.0617 -0.0111  ok
    COMPARE PASS

Every slack lies within 0.031 ns of the sign-off's. As in R18, shift mode
was not timed from the hand-off.
