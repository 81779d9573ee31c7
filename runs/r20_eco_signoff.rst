==========================================
R20: release 1.1's ECO and its sign-off
==========================================

``make eco`` at commit 3d43b69 applied both patches to the copy,
synthesized it (1,538 cells, 64 more than release 1.0's top) and ran the ECO
script with the fixed clock hookup of R19 on release 1.0's routed top. The
script's own report::

    eco: fill kept 257291, given way 147
    eco: changed paths at placement, setup 2.457 hold 0.193
    eco: 73 cells added, 43 released nets touched
    eco: changed paths routed, setup 3.873 hold 0.196
    stage: eco  2.597 0.000 0.094  3.777 0.000 0.066  -  0  0  3648  63.2

The counter's flops hang on ``clknet_leaf_17_clk``, ``18``, ``19``, ``20``
and ``32``, on the core reset nets of the register file's counters and on its
``scan_en`` nets, and they join the chain of ``scan_in[33]`` ahead of
``u_regs.tile_count[0]``, which grows from 218 to 234 flops.

The whole sign-off of ``signoff/drz_top_eco.toml``, run with ``--record``
so that ``runs/signoff.csv`` gets the configuration's rows, passed::

    PASS  frozen       5 of 5 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 10 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS drz_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (R16)
     - Release 1.1 (R20)
     - Goal or limit
   * - cells_added, cells_removed, cells_resized, cells_moved
     - n/a
     - 73, 0, 0, 0
     - at most 120, 40, none, 0
   * - nets_rerouted
     - n/a
     - 124
     - at most 300
   * - setup_slack_ns (func, slow)
     - 2.458
     - 2.440
     - at least 0
   * - hold_slack_ns (fast)
     - 0.062
     - 0.062
     - at least 0
   * - shift setup at slow (ns)
     - 5.247
     - 4.752
     - at least 0
   * - clock_skew_ns, clock_slew_ps
     - 0.356, 52.5
     - 0.358, 57.8
     - slew at most 150
   * - port_skew_ns
     - 0.194
     - 0.197
     - 0.5
   * - power_mw (workload, typical)
     - 142.27
     - 142.37
     - none
   * - ir_drop_pct (VDD)
     - 0.145
     - 0.145
     - 1.5
   * - Lines, branches covered
     - 100%, 99.5%
     - 100%, 99.5%
     - 90%
   * - Mutants caught, all and control
     - 90%, 95%
     - 90%, 85%
     - 85%, 70%

Shift setup lost 0.5 ns on the same worst path as in release 1.0, from
the ring node's held address (``u_ring_node.core_address[4]``) to bit 0 of
the read data register. That path now also runs through the new address
decode and the two gates that clear ID bit 0 at address 0. It keeps 4.75 ns
of a 40 ns period.

Six mutants survive. Four are release 1.0's (``test_mode`` in a reset
synchronizer, ``drain_emit`` never reset, read packets' data in the held
write data, the ring node's reset-seen flag). Two are new to this draw, both
in the released sequencer: ``header_position[1]`` stuck at 1 on the search
state's branch where no header is expected, and ``framing_error_event``
never reset. ``doc/verification.rst`` says why no port-level test reaches
either. None of the ECO's own logic survived, but only a few of the 50
mutants fell in it, and a count bit from 9 to 15 stuck at 0 would survive,
as the bench's author found.

The project's own checks on release 1.1, from this run's outputs, all
passed: flat timing across the hierarchy (setup 1.133 ns, hold 0.048 ns,
both the partition's, as in release 1.0), port skew across the hierarchy
(at most 0.276 ns against 0.5, as in release 1.0), the IR sum (0.182% on
VDD, 0.169% on VSS), current density (430,429 segments, none over),
TopMetal2 spacing (80 gaps, none under 5 um), the floorplan and scan targets
(chains of 218, 234, 219 and 136), the scan shift through all 36 chains
(674 cycles, no miss), the four-state reset check and the latencies (11 and
9 cycles) on the patched RTL.
