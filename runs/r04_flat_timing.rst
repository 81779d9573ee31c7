=======================================
R04: first flat timing of the hierarchy
=======================================

The flat check linked both levels' routed netlists, with each partition's
parasitics read under its instance path, at the slow and fast corners in
both modes (F = 8 layout of R03's scripts)::

    func   slow  setup +1.175  hold +0.201
    func   fast  setup +3.632  hold +0.062
    shift  slow  setup -0.101  hold +0.201
    shift  fast  setup +5.193  hold +0.062

The shift-mode miss was a recovery path: rst_n through the top's buffers
(about 3.4 ns), the partition's test_mode bypass and its reset tree (about
5.1 ns), to u_band0/emit_stage[17]. The top bounded its resets by one
functional period in both modes, while the partition's own shift
constraints allow one shift period. Each level's sign-off times the other
through its views, so only the flat run saw it. The top's reset bound is now
one period of the mode's core clock (commit 08f5fad).

The same path listing showed out_overflow of the partition driven by an OR
of four bank flops, the only partition output without its own register; it
now has one (commit 08f5fad).

The port skew check found clock arrivals at registers facing the partition
edges spread by up to 318 ps at the slow corner against a limit of 174 ps
(u_out.g_band[1].overflow at 1.800 ns against a mean of 2.117 ns). That
layout predates the top's tree following the partition's insertion delay,
and the check is run again on the sign-off layouts.
