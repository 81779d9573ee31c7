======================================
R18: hand-off views and their own STA
======================================

``make handoff`` ran in the clone of R17, brought to commit 8134d12 (no
change to the flow's inputs), and wrote 26 files into ``build/handoff``.
Their checksums equal those of the same target in the working tree of the
release runs, file for file, so the hand-off repeats from a clean checkout.
Each standalone SDC, read back in a second session, gave the timer the same
constraints as the committed SDC, and none sources a file or reads a
variable (``make handoff-sdc-bad`` showed both checks failing on a bad
copy).

``make handoff-sta`` then timed the top in one session that read only the
hand-off folder (the top's netlist, its slow and fast SPEF, the partition's
slow and fast Liberty models and ``drz_top_func.sdc``) and the kit's cell
libraries. Against the release sign-off of the top (R16)::

    corner   check   hand-off  sign-off    diff  bound 0.174 ns
    slow     setup     2.4134    2.4576 -0.0442  ok
    slow     hold      0.2349    0.2049 +0.0300  ok
    fast     setup     3.8059    3.7752 +0.0307  ok
    fast     hold      0.0508    0.0619 -0.0111  ok
    COMPARE PASS

Every slack lies within 0.045 ns of the sign-off's, against 2% of the period
(0.174 ns). The differences come from the parasitics: the hand-off's SPEF is
the flow's extraction with capacitance scaled at slow and fast, while the
sign-off extracts afresh with its own via resistances. The session read the
partition by its Liberty models, as the top's sign-off does, not flat; the
flat timing of both levels is ``make check-flat`` (R17). Shift mode was not
timed from the hand-off.
