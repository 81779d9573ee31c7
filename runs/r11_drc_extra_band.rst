======================================================
R11: the kit's extra DRC rules on the routed partition
======================================================

``make drc-extra-band`` runs the drc check alone on the partition's GDS, in
a configuration variant generated into the build folder that differs from
``signoff/drz_band.toml`` only in ``extra_rules = true``. The kit's main
rules (front end, back end, wells) and its extra rules, in six parts of one
core each, run side by side. It ran twice: on the layout of R07 (commit
4006e70), and again on the released layout of R14 (commit 839e10c), after
the unloaded scan-output cells were removed. Both gave the same result::

    PASS  drc          3 of 3 items passed, 575 s
    deck: ran 862 KLayout rules
    drc_violations = 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R07 layout
     - R14 layout
   * - Wall time
     - 9 min 12 s
     - 9 min 36 s
   * - Peak memory, largest process (``/usr/bin/time -v``)
     - 1.61 GB
     - 1.61 GB
   * - Peak memory, all decks together (sampled every 15 s)
     - 4.2 GB
     - 6.6 GB, with the partition's release run beside it
   * - Longest extra-rule part
     - 493 s, 1.40 GB
     - 510 s, 1.36 GB
   * - Markers
     - none in any report
     - none in any report

No marker, so nothing in the flow had to change. The SRAMs are the kit's
black boxes and were not checked inside, and density was not checked (no
fill is drawn). The top needs no such run: with under 10,000 cells of its
own, its whole runs include the extra rules on its own layout, with the
partitions as black boxes. The merged GDS of the top as a whole was not run
with them.
