======================================================
R11: the kit's extra DRC rules on the routed partition
======================================================

``make drc-extra-band`` ran the drc check alone on the partition's GDS of
R07, rebuilt from commit 4006e70 with the same database, in a configuration
variant generated into the build folder that differs from
``signoff/drz_band.toml`` only in ``extra_rules = true``. The kit's main
rules (front end, back end, wells) and its extra rules, in six parts of one
core each, ran side by side::

    PASS  drc          3 of 3 items passed, 551 s
    deck: ran 862 KLayout rules
    drc_violations = 0

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Measured
   * - Wall time
     - 9 min 12 s (551 s in the check)
   * - Peak memory, largest process
     - 1.61 GB (``/usr/bin/time -v``)
   * - Peak memory, all rule decks together
     - 4.2 GB (sampled every 15 s)
   * - Longest extra-rule part
     - 493 s, 1.40 GB
   * - Markers
     - none, in every report (main, wells and six extra parts)

No marker, so nothing in the flow had to change. The SRAMs are the kit's
black boxes and were not checked inside, and density was not checked (no
fill is drawn). The top was not run with the extra rules in this run.
