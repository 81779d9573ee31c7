=================================================================
R49: release 1.6's partition under the release bars
=================================================================

``signoff run signoff/drz_band_t64_1_6.toml --release -j 8`` on R44's
layout in the working build, at commit 53991a7, whose design, bench, flow
and configuration files are those of R48 but for a comment of the bench.
It gave SIGNOFF PASS in 71 min, with the record check comparing R48's 17
figures and nothing pending::

    PASS  goals        1 of 1 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS drz_band_t64_1_6: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals R48's (setup +0.227 ns, hold +0.059 ns, die
2,639,126 um2, bench_mbist_cycles 21,514, 47.589 mW).

Not run: the top's release run, and either level from a clean checkout.
