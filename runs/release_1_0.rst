=============
Release 1.0
=============

Release 1.0 is the drizzle stacker as signed off with ``--release`` at both
levels, with nothing pending:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commit
     - What it decided
   * - R14
     - 839e10c
     - Partition, release sign-off, SIGNOFF PASS
   * - R16
     - 92ae060
     - Top, release sign-off, SIGNOFF PASS, the partition's run found
   * - R11
     - 839e10c
     - Partition, the kit's extra DRC rules, no marker
   * - R17
     - 590199e
     - ``make signoff`` from a clean checkout: both sign-offs and 14 own
       checks pass, every figure equal to R14's and R16's
   * - R18
     - 8134d12
     - ``make handoff`` from that checkout, and the top's timing from the
       hand-off alone within 0.045 ns of R16

The RTL is frozen at 08f5fad. The hand-off is built by ``make handoff``
into ``build/handoff``, with checksums in ``MANIFEST.sha256``. The design
views of R18 begin with these sha256 sums (the notes and the port table
follow the documents)::

    28fe1ca65f1e3614  drz_band.gds
    c63255a4635082a3  drz_band.lef
    8082eb0eb9512919  drz_band.v
    f4a6570768dca269  drz_band_fast.lib
    9ac873750a3c25d4  drz_band_fast.spef
    773df2b27c0a6b40  drz_band_func.sdc
    75fd10def25915ae  drz_band_pg.v
    cc2a3fc240e8ef02  drz_band_shift.sdc
    8b49df4cb3460622  drz_band_slow.lib
    6f86ab5ad524badc  drz_band_slow.spef
    aebfb19c7c365639  drz_band_typ.lib
    360b3b49700cf0df  drz_band_typ.spef
    3a2bc6bb4cf4590b  drz_top.gds
    870f63152fa70ae7  drz_top.lef
    28a1ac194cd98fea  drz_top.v
    db48fa6fd7994016  drz_top_fast.lib
    cd8846130cbc1af0  drz_top_fast.spef
    4618c63442250b98  drz_top_func.sdc
    83d0acc0a88d7de7  drz_top_pg.v
    3218fd8eec23c3b0  drz_top_shift.sdc
    cf3a0f9c2a0cd526  drz_top_slow.lib
    42e5b34835da774b  drz_top_slow.spef
    b665e4d6a3a8b961  drz_top_typ.lib
    524de02b695ad571  drz_top_typ.spef

What the release leaves open is listed in the README and in
``doc/integration.rst``, section "Left to the chip".
