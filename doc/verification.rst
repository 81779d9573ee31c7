============
Verification
============

The stacker is verified at its ports by one self-checking testbench of
``drz_top``, written from "Drizzle stacker ports" and the plan, with a
bit-exact reference model as its scoreboard. The partition has no bench of
its own: it is tested where it stands, in all four places, by the top's
bench. Unit benches cover the arithmetic and the bank accumulator in more
depth than the top can reach, and a few short simulations of our own cover
what the bench cannot see from the ports.

Testbench
=========

``tb/drz_model.sv`` models the stream framing and step search, tiles and
their abort, the arithmetic, the drain beats and their cycle, the registers
and the ring replies. Where the interface leaves an outcome free (an access
that meets a reset, two accesses closer than the least spacing), the model
accepts every allowed outcome and checks that the registers agree with the
reply. ``tb/drz_tb.sv`` drives the ports, inputs changing on the falling
clock edge, and compares every output beat, every ring byte and every
register read with the model. The eleven runs together take about 1.5 s in
Verilator on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it covers
   * - ``workload``
     - Three full tiles (16 frames of 34 x 18) back to back with
       ``s_axis_tvalid`` held high, pixels of 2048 and more, frame weights
       of 32 and more, drops on the grid, rotated and scaled registrations.
       Prints ``FIGURE tile_cycles`` and gives the activity for power.
   * - ``stalls`` (three seeds)
     - Random gaps in ``s_axis_tvalid``.
   * - ``forwarding``
     - Back-to-back hits on one cell (a a a a, a b a c a, a b c a) and a tile
       whose last pixels hit the cells of the next tile's first pixels.
   * - ``edges``
     - Clipping at all four tile edges, negative origins, scales far from 2,
       bad pixels, saturation of both sums and the overflow bits.
   * - ``framing``
     - ``s_axis_tuser`` and ``s_axis_tlast`` early, late and missing, a
       tile-start bit in mid-tile, resynchronization, and nothing of an
       aborted tile reaching the output or the next tile.
   * - ``ring``
     - Every register (reset values, clamping, W1C, counters, the ID), each
       write reaching its own register alone, writes in mid-tile, reads while
       busy, packets for other nodes, short and long packets, accesses closer
       than 16 ``clk_ring`` cycles.
   * - ``resets``
     - ``rst_n`` alone and ``rst_ring_n`` alone in mid-traffic, both
       together, each at its least length, a stream beat and a ring packet in
       the first cycle after each reset ends, and ``rst_n`` in mid-tile while
       the source keeps streaming.
   * - ``reset_pulses`` (two seeds)
     - ``rst_n`` pulses of one to three ring periods at every ``clk_ring``
       cycle of a ring write and of a ring read (84 accesses a run), checking
       that the register agrees with the reply and that the next access is
       right.

Each of thirteen faults planted one at a time in the model or the bench
(weight rounding, output delay, clipping, wrap instead of saturation, ring
latency, a missing tlast check, configuration staging, a refusal reported as
done, and others) made a run fail. A value sum that does not saturate while
its weight sum does cannot be seen at the output, because the pixel clamps
to 65535 either way.

Coverage and mutants
====================

Coverage and mutants are measured by the sign-off command over the eleven
runs (``signoff run signoff/drz_top.toml --only coverage,mutants``). At
commit 54127a4 coverage passed its bars of 90% of lines and branches, and
mutants passed (at least 26 of 30 drawn over all modules and 14 of 20 in
control logic caught), in 690 s with four jobs. Five mutants survived. One
showed a real gap in the ring run, which now checks that each write reaches
its own register alone (commit 846a0e3). The partition's own run (same
bench, the partition's modules drawn) left five survivors; one showed that
no saturating drop fell in bank 0, 1 or 3, and the edges run now saturates
each bank alone (commit 9bdf35d). In the release runs the same seven
survive: the partition's run (R14) caught 29 of 30 and 18 of 20 in control,
with lines at 100% and branches at 98.5%, and the top's (R16) 27 of 30 and
19 of 20, with lines at 100% and branches at 99.5%. They change nothing that
the ports can show, as far as we could work them through, and stay listed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port-level test reaches it
   * - ``test_mode`` stuck at 0 in ``u_band0``'s reset synchronizer
     - The bypass only shortens the partition's reset release by two
       cycles in test mode, and the sequencer waits four cycles after its
       own release before the clear sweep. Scan capture is not simulated at
       the RTL.
   * - ``drain_emit`` of the crossbar never reset
     - The flag is read only with a valid op, and every valid bit is reset.
   * - Read packets' data bytes loaded into the held write data
     - The held data reaches the core only with a write.
   * - ``out_overflow`` of the partition never reset
     - Its input, the OR of the banks' overflow pulses, is reset, and the
       clock runs during reset, so the register holds 0 before the top's
       reset is released.
   * - A normalizer's hole flag loaded in every cycle, not only on a drain
     - The partition's output register and the top's output register load
       only with a valid drain beat, so the extra loads never reach a port.
   * - The reset-seen flag of the ring node sampled only between accesses
     - The node's view of the core reset stays high for at least three
       ``clk_ring`` cycles after ``rst_n`` rises, longer than the
       acknowledge takes to fall through its synchronizer, so the reply is
       an error at the decision either way. The flag is kept because it
       states the rule directly.

Unit benches
============

``make unit`` runs the benches under ``tests/unit`` in Verilator. The Booth
multiplier is checked exhaustively at every operand size that F = 6, 8 and 10
use (the largest, 6 x 21 bits with the rounding term, is 134 million
products). The bank accumulator bench runs the hit patterns, clears followed
at once by hits, saturation of each sum, ops with w = 0 and 4,000 random ops
against a small model with the kit's SRAM model, and checks that no
forwarded entry older than two edges is used. The normalizer bench covers
every weight from 0 to 1023. A partition bench and a short top bench check
exact cycles of the partition's outputs and a tile through the top; they
were written by the RTL's authors, so they are not independent checks.

Release 1.1
===========

Release 1.1's tests are a patch (``eco/bench.patch``) that the build
applies, after the RTL patch, to a copy in ``build/eco/src``. They were
written from "Drizzle stacker ports", section Registers and section
Releases, by an author who did not write the RTL change. The model gains
ABORT_COUNT and the new ID, and the ring run checks register 7 in place of
the unused registers. One new run covers the rest:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it covers
   * - ``aborts``
     - Eight kinds of framing error, each followed by a drained tile, each
       counting exactly one and the drained tiles none. The addresses next
       to 7, writes to register 7 and to the ID, ``rst_n`` alone with the
       count at 8, ``rst_ring_n`` alone with the core idle, and an abort
       during a ring reset. Then, from a core reset, a read of register 7
       with the breaking beat swept from 8 cycles before to 24 after the
       read's byte 1, where each read must give the count before or after
       and the next read the count after, and both outcomes must occur.
       Then, from another core reset, 256 aborts with the count read at
       every power of two and at 255.

The three parts share one run because the design file allows twelve. The
run takes about 1.4 s in Verilator, and the twelve runs about 3 s.

The unit bench of the register file alone (``tests/unit/top/drz_regs_tb.sv``,
``make eco-unit``) drives its event inputs directly. It checks the ID,
reset values and registers 8 to 127, every bit of the count, the wrap from
0xFFFF to 0 after 65,537 events, writes to register 7, events in each
cycle around a read (one exactly on the read's edge, checking that read
and the next), and ``rst_n`` asserted mid-cycle among events.

Eleven faults planted one at a time in a copy of the RTL (counting drained
tiles, address 7 reading 0 or FRAME_COUNT, a step of 2, the enable
inverted, a read bit inverted or stuck, a lost reset, a write that clears
the count, the old ID, count bit 8 stuck at 0) each failed the top's bench
and the unit bench. These were run while the three parts were still runs
of their own. A count bit from 9 to 15 stuck at 0, or a count that
saturates at 0xFFFF, fails only the unit bench: each abort costs about 520
cycles at the top, so the top's bench cannot reach a count of 512 and more
in its time. Such a mutant would survive the sign-off's mutant check, which
runs the top's bench alone.

Release 1.1's sign-off (R20) draws its own mutants over the patched RTL
and the twelve runs. It caught 27 of 30 and 17 of 20 in control logic, with
lines at 100% and branches at 99.5%. Four of the six survivors are release
1.0's, listed above. Two are new to this draw, both in the released
sequencer:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port-level test reaches it
   * - ``header_position[1]`` stuck at 1 on the search state's branch where
       no header is expected
     - The position is read only while a header is expected, and each way
       of expecting one sets the position first (a beat with
       ``s_axis_tuser`` sets 1, a frame's last pixel sets 0).
   * - ``framing_error_event`` never reset
     - Its input is 0 while the sequencer is in reset, and the clock runs
       during the least reset of four cycles, so it is 0 before release,
       while STATUS[0] and ABORT_COUNT are held in reset.

We took both sequencer survivors to a bench of the sequencer alone
(``tests/mutants/drz_sequencer_tb.sv``). Release 1.1 does not change the
sequencer, so ``tests/mutants/run.sh`` runs the bench on
``rtl/drz_sequencer.sv`` as it is, and then on a copy with the second
survivor made by a small text edit. The first survivor is proved
equivalent instead, as described below. The bench drives the
sequencer's reset as the core reset after its synchronizer. It checks
only what "Drizzle stacker ports" fixes:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Checked at the sequencer's ports
     - Fixed by
   * - ``s_axis_tready`` falls on the edge that takes a tile's last pixel
       beat or a breaking beat, and rises 512 cycles later
     - Sections Tiles and Framing
   * - ``s_axis_tready`` stays low for 510 to 528 cycles after the
       sequencer's reset ends, which is 512 to 530 less the synchronizer's
       two edges, and a waiting beat is taken on the first edge with ready
       high
     - Section Resets
   * - Step search drops beats without a frame start, takes no pixel,
       flags no error and starts no tile from a header without the
       tile-start bit
     - Section Framing
   * - Each of four breaks (tile-start bit in a later frame, early
       ``s_axis_tlast``, ``s_axis_tuser`` on a pixel, ``s_axis_tuser``
       missing) drops the beat and gives exactly one
       ``framing_error_event``, in the cycle after the edge that took the
       beat, and no drained tile
     - Section Registers, with the plan's section Release 1.1, in which
       that flop sets STATUS[0] and counts ABORT_COUNT
   * - One ``frame_done_event`` per frame, one ``tile_drained_event`` per
       drained tile, ``tile_in_progress`` high during a tile and low after
       it
     - Section Registers (FRAME_COUNT, TILE_COUNT, STATUS[8])
   * - Header beat n gives header command n, and each pixel beat one
       pixel command, on the edge that takes the beat
     - Section Input stream, and the sequencer's opening description
   * - ``s_axis_tready``, ``tile_in_progress``, every command valid and
       every event read 0 while ``rst_n`` is low, also 1 ns after
       ``rst_n`` falls in mid-cycle
     - Sections Ports and Resets (the reset is asserted asynchronously
       and clears the sequencer)

The payload fields of a command (header index, first column and row,
drain address and emit) are never checked while their valid is low. The
clean run makes 121 checks, and the whole script, proofs included, takes
just under a minute on four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - ``header_position[1]`` stuck at 1 on the search state's branch
       where no header is expected
     - Equivalent at the sequencer's ports, proved by the miter below,
       and not visible at the top's. The mutant changes the position only on a beat taken in step search
       while no header is expected. Every way of expecting a header sets
       the position first (a beat with ``s_axis_tuser`` sets 1, a frame's
       last pixel sets 0), and the framing check, the step and the end of
       the header read it only while a header is expected. The command
       register alone copies it on every edge, so the two designs differ
       only in ``command_header_index`` while ``command_header_valid`` is
       low, which no document fixes. At the top the stream input and the
       partition carry the index beside its valid, and the coordinate
       generator enables a header register only on a valid with a
       matching index.
   * - ``framing_error_event`` never reset
     - Killed by the sequencer bench:
       ``framing_error_reset killed, ... MISS reset at abort, at
       assertion: framing_error_event low in reset``. The mutant flop
       keeps a pending event from the assertion of ``rst_n`` to the next
       rising edge. At the top's ports it still cannot be seen, for the
       reason given above, because the register file is held in reset
       over that edge.

The proof of the first survivor is a miter (``tests/mutants/miter.sv``)
of two copies of the sequencer on the same inputs. ``run.sh`` makes both
from ``rtl/drz_sequencer.sv`` at run time, in its build folder, with the
same exact text edits as for the bench (the module is renamed
``drz_sequencer_gold`` in the clean copy and ``drz_sequencer_gate`` in
the mutant), and stops if an edit does not find its text. Every input,
the configuration included, is free in every cycle. The first cycle is
assumed to be in reset, and ``rst_n`` is free after it. From the second
cycle on, the miter asserts the following:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Output
     - Asserted equal
   * - ``s_axis_tready``, ``command_pixel_valid``,
       ``command_first_column``, ``command_first_row``,
       ``command_header_valid``, ``command_drain_valid``,
       ``command_drain_emit``, ``command_drain_address``,
       ``tile_in_progress``, ``framing_error_event``,
       ``frame_done_event``, ``tile_drained_event``
     - In every cycle
   * - ``command_header_index``
     - In every cycle in which ``command_header_valid`` is high

So the proof covers every port of the sequencer except
``command_header_index`` while ``command_header_valid`` is low. The
asynchronous reset is modelled at cycle resolution (Yosys
``async2sync``), which is enough here because the mutant does not touch
the reset. ``tests/mutants/sequencer_miter.sby`` runs three SymbiYosys
tasks on the engine abc pdr, each with a limit of 120 s, and ``run.sh``
fails on any result other than the one required:

.. list-table::
   :header-rows: 1
   :widths: 22 38 14 26

   * - Task
     - Second copy and assertions
     - Required
     - Result
   * - ``equivalent``
     - First survivor, the assertions above
     - PASS
     - PASS (35 s to 39 s)
   * - ``reach``
     - First survivor, with ``command_header_index`` also asserted equal
       while ``command_header_valid`` is low
     - FAIL
     - FAIL at step 519 on that assertion
   * - ``bad``
     - Second survivor, the assertions above
     - FAIL
     - FAIL at step 525 on ``framing_error_event``

The ``reach`` task shows that the mutant's change does reach the index,
so the proof holds only because of the qualification by its valid. The
``bad`` task shows that the miter fails on a sequencer that differs.

``make mutant-survivors`` runs the script, and CI runs it. None of the
ECO's own logic survived, but few of the 50 mutants fell in it.

Release 1.1 is also run against release 1.0 on the layout netlists (``make
regress-release``). The released bench's workload and framing runs, with
a monitor of every ``ring_out`` byte, gave 1,536 and 6,656 identical output
beats and 35 and 84 identical ring bytes; only the data of reads of
registers 0 and 7 may differ, and these runs read neither. ``make
regress-release-bad`` shows the comparison failing on a changed beat, a
late beat and a changed ring byte, and passing on changed read data of
registers 0 and 7.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it does
   * - ``make check-latency``
     - Times a pixel from the west pins to its write on the SRAM's port A,
       and the first drain read to the east pins, in the simulator with
       probes on the SRAM pins.
   * - ``make check-xcheck``
     - A four-state run from unknown state: no control output unknown after
       reset, data outputs at their reset and idle values.
   * - ``make check-scan-band``, ``check-scan-top``
     - Shifts a pattern through every chain of a level's netlist and checks
       each chain's length.
   * - ``make check-flat``
     - Flat timing of both levels' final netlists, each partition's
       parasitics read under its instance path, both modes, slow and fast.
   * - ``make check-port-skew``
     - Clock arrival at port registers across the hierarchy against the
       clock's mean arrival, held to the sign-off's bound for a level with
       macros (the larger of 3% of the period and 500 ps).
       ``make check-port-skew-bad`` runs it against 0.1 ns and passes only
       if it fails.
   * - ``make check-gaps-bad``
     - Global placement of the top on constraints without the output delay
       of ``m_axis_tdata[7]``; passes only if the stage stops on that one
       gap. The top's placement stops on every constraint gap but the four
       exempted ones (each partition's ``rst_n``, asserting edge).
   * - ``make handoff``
     - Reads each standalone SDC back in a session of its own and holds the
       constraints that the timer then has to those of the committed SDC,
       and refuses an SDC that still sources a file or reads a variable.
       ``make handoff-sdc-bad`` drops one hold exception and adds a line
       that reads a variable, and passes only if both are caught.
   * - ``make handoff-sta``
     - Times the top from ``build/handoff`` alone and holds each slack to
       the sign-off's within 2% of the period. ``make handoff-sta-bad``
       moves one slack by 0.3 ns and passes only if the comparison fails.
   * - ``make cell-counts``
     - Counts each level's placed cells by unit and holds the total and
       cell area to the sign-off's report. ``make cell-counts-bad`` renames
       one register to a unit that does not exist.
   * - ``make band-check``, ``top-check``
     - Floorplan and scan targets of the placed layout.
   * - ``make check-tm2``
     - TM2.bR on the top's GDS.
   * - ``make check-ir-sum``, ``check-em``
     - Both levels' IR drop added per rail, and each grid segment's current
       against the technology LEF's DCCURRENTDENSITY. A rail's drop read
       from a report's text may exceed the level's figure by half a unit
       of its last printed digit, since the report rounds it. ``make
       check-grid-cases``, which CI runs, gives both checks and the
       TopMetal2 check small cases under ``tests/cases`` that must pass or
       fail, among them a rail rounded up, which passes, and a rail
       0.0003 points above the level's figure, which fails.
   * - ``make compare-sky130``
     - The sustained workload on the sky130 reference netlist and on the IHP
       netlist, beat by beat.
   * - ``make regress-release``
     - Release 1.0's bench, workload and framing runs, on both releases'
       netlists with a monitor of ``ring_out``: beats and ring bytes must
       be identical, except the data of reads of registers 0 and 7.
       ``make regress-release-bad`` alters copies of the logs and passes
       only if each altered beat or byte fails the comparison.
   * - ``make eq-eco``
     - Release 1.1's routed top against the patched RTL, registers matched
       by function, at ``test_mode`` 0 and 1. ``make eq-eco-bad`` gives it
       release 1.0's top, which must be found different.
   * - ``make eco-check`` and the ``-eco`` targets
     - The checks above, run on release 1.1's top: ``check-latency-eco``,
       ``check-xcheck-eco`` (on the patched RTL), ``check-scan-top-eco``,
       ``check-flat-eco``, ``check-port-skew-eco``, ``check-tm2-eco``,
       ``check-ir-sum-eco``, ``check-em-top-eco``, and the floorplan and
       scan targets of its placement (``eco-check``), all in
       ``make signoff``.

   * - The ``-130`` targets, ``band-130-check``, ``top-130-check``
     - The checks above, run on release 1.2's two levels: latency and reset
       on the patched RTL, scan shift of both levels, flat timing and port
       skew with the 130 MHz constraints, TopMetal2 spacing, the summed IR
       drop, grid current density of both levels, and the floorplan and
       scan targets, all in ``make signoff``.
   * - ``make regress-130``
     - Release 1.1's patched bench, workload and aborts runs, on release
       1.1's and release 1.2's netlists with the ring monitor: beats and
       ring bytes must be identical, read data included. ``make
       regress-130-bad`` alters copies of the logs as for release 1.1, and
       a changed read of register 7 or 0 must now fail too.
   * - ``make eq-130``
     - Release 1.2's routed top against the patched RTL, with release 1.1's
       job.
   * - ``make handoff-1-2-compare``
     - Release 1.2's abstracts against release 1.1's: outline, pin
       direction, use and shapes. ``make handoff-1-2-compare-bad`` moves a
       pin by 0.42 um and widens the outline by 2 um, and each must fail.

Each was seen to fail once on a bad input: an altered copy of the RTL or
netlist, a tightened limit, or a small case under ``tests/cases``. The
``-eco`` and ``-130`` targets are the same checks with release 1.1's and
release 1.2's files. Of their bad cases, only the port skew check's was run
again on release 1.2's files (``check-port-skew-bad-130``), and
``eq-eco-bad`` stands for the equivalence job of both.

Release 1.2 changes no RTL and no test. Its function sign-off runs release
1.1's bench on both 130 MHz configurations (lock, design and bench in CI,
and coverage and mutants in the whole runs), with the same coverage and
survivors as release 1.1's top and release 1.0's partition (R24).

Release 1.3
===========

Release 1.3 changes ABORT_COUNT to hold at 0xFFFF and ID to 0x445A0003.
Its RTL is ``eco/rtl_1_3.patch`` on release 1.1's patch, and its tests are
``eco/bench_1_3.patch`` on release 1.1's bench patch, both applied to
``build/release_1_3/src`` by ``make src-1-3``. The tests were written from
"Drizzle stacker ports", sections Registers and Releases, apart from the
RTL change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it does
   * - ``make regs-1-3-unit``
     - The register file's unit bench on the 1.3 copy, 1,295 checks: the
       count run to 0xFFFF and past it (single aborts, a burst of 100,
       spaced aborts, each read back as 0xFFFF with STATUS[0] set), an
       abort in every cycle around a read of ABORT_COUNT at 0xFFFF, at a
       low count and from 0xFFFE, six ring resets with aborts during them
       (one from 0xFFFD past the limit), TILE_COUNT and FRAME_COUNT still
       wrapping, and ``rst_n`` at 0xFFFF giving 0 and then 1 and 2.
   * - ``make regs-1-3-proof``
     - SymbiYosys proves on the register file that the count is 0 in
       ``rst_n``, never goes from 0xFFFF to 0, holds at 0xFFFF on an abort,
       adds exactly one below it and is otherwise unchanged (five
       assertions, abc pdr), and reaches each case (four covers).
   * - ``make regs-1-3-proof-bad``
     - The same proof on release 1.1's register file, which wraps. It passes
       only when the proof fails with a counterexample on the hold or the
       wrap.
   * - ``make abort-limit-1-3``
     - The top's bench with ``+test=abort_limit`` on the 1.3 RTL: 65,535
       aborts through the stream, then aborts at 0xFFFF, an abort during
       ``rst_ring_n`` at 0xFFFF, a drained tile, and ``rst_n`` clearing the
       count (65,540 aborts, BENCH PASS in 684 s).
   * - Sign-off bench
     - The twelve runs of the sign-off's list on the 1.3 RTL and netlists,
       with ID 0x445A0003 expected.
   * - ``make eq-1-3``
     - The ECO'd top against the 1.3 RTL at ``test_mode`` 0 and 1.
       ``make eq-1-3-bad`` gives it the base's top, found different at
       ``ring_out_data[0]``.
   * - ``make regress-1-3``, ``regress-1-3-eco``
     - The base's netlists against release 1.2's, identical in every beat
       and ring byte, and the ECO'd top against the base, identical but for
       ID[7:0] in the two ID reads of the aborts run. Their bad cases alter
       copies of the logs, and each must fail.

A mutant of the register file that wraps again fails the proof (release
1.1's file), and the unit bench caught nine hand-made mutants
of the register file: release 1.1's file, 1.1 with ID 3, a hold at 0xFFFE
or 0x7FFF, STATUS[0] not set at 0xFFFF, a saturating TILE_COUNT, an abort
lost when it meets a read, counting only while a request is up, and a wrap
only while the acknowledge is high. The top's ``+test=abort_limit`` failed
on a 1.3 build whose count wraps but whose ID reads 3 ("reads 00000000,
expected 0000ffff"), in Verilator. Those mutants were run by hand, once,
and are not kept as targets.

The sign-off's draw on the ECO'd top caught 27 of 30 mutants and 18 of 20
in control logic (R28). Its survivors are the five of release 1.0 and 1.1
listed above, and the sequencer's ``header_position[1]`` mutant is proved
equivalent by the sign-off in this draw. The base's two configurations draw
as release 1.2's do, with the same figures.

The layout's own checks gained three for release 1.3, each seen to fail:

- the SRAM check after the partition's tree stops on a tree with one
  SRAM's clock leaf weakened and a read-data register moved 400 um
  (``make sram-check-bad``: 0.505 ns and 74.0 fF);
- the floorplan and scan check fails on a register without a scan input
  and on a used or enabled spare flop off the chains (it failed on the
  first base's 30 plain spare flops, R27);
- ``make handoff-1-3-layers`` fails when a base layer differs (the base's
  top against release 1.2's, 8 base layers).

Weaknesses that stay: the sign-off's bench runs count aborts only up to
256, so the hold at 0xFFFF is seen by the unit bench, the proof and
``abort-limit-1-3`` alone, and by the equivalence of the routed top. The
proof starts from any state and checks the stored count, not the value
read over the ring; the read path is checked by simulation only, and the
proof replaces the kit's clock gate by a latch model of its own. No
regression run reaches 0xFFFF. ``flow/gds_layer_diff.py`` compares merged
geometry, so a change in how shapes are split is not seen, and its bad
case is a large difference. ``flow/spare_table.py`` is a report with no
bad case.

Release 1.4
===========

Release 1.4, the 64-row derivative, is release 1.3's RTL with
``eco/rtl_t64.patch`` on top. Its tests are ``eco/bench_t64.patch`` on
release 1.1's and 1.3's bench patches, and ``make src-1-4`` applies them
all to ``build/release_1_4/src``. The tests were written from "Drizzle
stacker ports", section Releases, apart from the RTL patch. The model takes
the 64 x 64 tile, drains and clears of 1,024 addresses, the reset clear of
1,024 to 1,042 cycles, ID 0x445A0104 and FRAME_SIZE 0x2222, and it checks
every clear against those bounds. The sign-off's twelve runs keep their
names, and the patch adds these parts to them:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What the derivative adds
   * - ``workload``
     - Patches of 34 x 34, with ``FIGURE tile_cycles`` at 19,632 (goal
       19,648) and a watchdog of 600 us.
   * - ``forwarding``
     - Drops on bank addresses that differ in bit 9 alone, one and two ops
       apart. A tile whose first and last frames land in rows 32 to 63 and
       whose middle frames land 32 rows lower, and the reverse. Two tiles
       that meet in rows 56 to 63.
   * - ``edges``
     - Footprints across rows 31 to 32, where release 1.3 clipped, and
       rows 62 to 64, with one band exactly on rows 63 and 64. A drain of
       all 1,024 quads with holes in both halves.
   * - ``framing``
     - Badly framed beats offered in every cycle with ``s_axis_tready``
       low, from the reset clear on (none is taken, nothing is flagged). A
       break in a tile's last frame after its drops have reached rows 32 to
       63, followed by a tile on the same cells, which must see none of
       them.
   * - ``ring``
     - Accesses through the drain, the clear after an abort and the clear
       after ``rst_n``, with badly framed beats offered meanwhile. ID and
       FRAME_SIZE after ``rst_n``.
   * - ``resets``
     - Every reset clear, the one at power-up included, runs to its end.
       ID and FRAME_SIZE after both resets.
   * - ``aborts``
     - Release 1.3's run with clears of 1,024 cycles. The partition's
       configuration runs it too (DR-45).

The ``abort_limit`` run of release 1.3, outside the sign-off's list, takes
about 68 million cycles on the derivative. ``make abort-limit-1-4`` runs
it on the derivative's RTL in Verilator with an optimized build: 65,540
aborts and 588 ms of simulated time, BENCH PASS in a 564 s run after a
567 s build (R40). ``make abort-limit-1-4-bad`` runs it on a copy whose
count wraps, which must fail at the read after the first abort at 0xFFFF.

Release 1.4's whole sign-offs (R34) ran the twelve runs on the RTL and, in
gate simulation, on the synthesized and routed netlists of each level.
Every run passed at both levels, and ``FIGURE tile_cycles`` gave 19,632
cycles at each. The release sign-offs from a clean checkout (R35) ran them
again with the same results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it does and gave
   * - ``make unit-1-4``
     - Lints both levels with every warning on and runs four unit benches
       on the patched copy in Verilator, 6 of 6 passing. The bank
       accumulator bench covers all 1,024 addresses, with forwarding at
       the top addresses and between addresses that differ in bit 9 alone
       (21 groups). The partition bench runs 34 x 34 patches across rows
       31 to 32 and 63 to 64 and drains all 1,024 quads (3,072 outputs
       checked). The top bench checks 1,024-beat drains and clears, the
       reset clear's length and the new ID and FRAME_SIZE (47 checks), and
       the register file bench, release 1.3's checks with the new ID and
       FRAME_SIZE, makes 1,295 checks.
   * - ``make mutants-1-4``
     - Seventeen mutants of the overlap clip, the bank address and its
       forwarding compare, the partition's drain address, the sequencer's
       drain count, ID and FRAME_SIZE at reset, built into one copy of the
       RTL and selected at run time. Fifteen are killed by the bench. Two
       change no port and must pass: bank address bit 9 inverted at every
       access, pixel and drain alike, and the sequencer's height reset to
       18, which its copy reloads from the register file on the first edge
       after reset. ``make mutants-1-4-bad`` lists those two as ones to
       kill and passes only if both are reported as survivors.
   * - ``make eq-1-4-mutant-9``
     - Mutant 9 against the clean RTL and the clean RTL against mutant 9,
       one way each, at ``test_mode`` 0 and 1, with the kit's functional
       1024 x 32 model in every bank and the candidate's memory words
       renamed by address bit 9. All four are equal, about 110 s each (R41).
   * - ``make eq-1-4-mutant-17``
     - The same four jobs on the top, partitions as boxes. The first ends
       undecided after 308 s and the target fails. The heights differ for a
       cycle after every ``rst_n``, which no pairing of registers covers.
   * - ``make mutants-1-4-miter``
     - A miter of the clean and mutated sequencers, reset in the first
       cycle and ``rst_n`` free after it, proves every output equal for
       mutant 17 and refutes mutant 14.
   * - ``make eq-1-4-mutants-bad``
     - The jobs above must find mutant 16 at the top, the partition with
       every clear emitted, and the bank wrapper with bit 9 inverted at its
       write address alone different (2 s, 801 s, 72 s).
   * - ``make eq-1-4-param``
     - The patched sources with ``TILE_HEIGHT`` back at 32 and the
       512 x 32 wrapper, synthesized and proved equal to release 1.3's RTL
       at both levels, ``test_mode`` 0 and 1. ``make eq-1-4-param-bad``
       shortens the clear sweep by one address, and the top is found
       different.
   * - ``make eq-1-4-band``, ``eq-1-4-top``
     - Each routed netlist against the derivative's RTL at ``test_mode`` 0
       and 1. ``make eq-1-4-bad`` exchanges bank address bits 9 and 8 in a
       copy of each, and both must be found different.
   * - ``make regress-1-4-release``
     - Release 1.3's workload with FRAME_SIZE written to 34 x 18, on
       release 1.3's routed netlists and the derivative's, each under its
       own model and one copy of release 1.3's bench. In all 3 tiles beats
       0 to 511 equal release 1.3's (1,536 beats, no mismatch), each tile's
       drain starts exactly 512 cycles later, relative to release 1.3's,
       than the tile's before it, and the ring bytes are equal but for the
       reads of ID and of FRAME_SIZE before its write. Make builds
       release 1.3's routed netlists first where they are missing, as in
       a checkout that runs release 1.4's steps alone.
   * - ``make regress-1-4-model``
     - The derivative's own workload (3,072 beats) and aborts run (10,240
       beats, 299 aborted tiles) on its routed netlists and its RTL, each
       held to the model by the bench, and the netlists' logs equal to the
       RTL's beat for beat and ring byte for ring byte.
   * - ``make regress-1-4-bad``
     - Altered logs, each with the verdict it must give, and a copy of the
       partition netlist with ``B_ADDR[9]`` of bank 0's SRAM tied low,
       which reads rows 32 to 63 from rows 0 to 31. The bench fails on it
       at tile 1, beat 512, on both workloads.
   * - The ``-1-4`` own checks
     - Latency, four-state reset, scan shift of both levels, flat timing,
       port skew and its bad case, TopMetal2 spacing, summed IR drop, grid
       current density and the floorplan and scan targets, as for every
       release, on the derivative's files with the 1024 x 32 bank.
       ``make check-latency-1-4-bad`` and ``check-xcheck-1-4-bad`` show
       that the derivative's RTL fails both simulations with the released
       bank settings. Their results are in the README's targets table.
       All pass on R35's runs. The summed IR drop check stopped in R34,
       and again in R35, on its own comparison of a rail's rounded text
       (0.18067%) with the level's unrounded figure (0.1806667%). It now
       allows half a unit of the last printed digit, and gives 0.213% on
       VSS (R35, at 6cc031b).

The sign-off's own mutant draw on the partition (R34) caught 29 of 30 and
18 of 20 in control logic, with lines at 100% and branches at 98.5%. Its
three survivors are release 1.0's partition survivors listed above
(``test_mode`` in the reset synchronizer, ``out_overflow`` never reset, a
normalizer's hole flag loaded in every cycle). The top's draw caught 27 of
30 and 17 of 20 in control logic, with lines at 100% and branches at
99.5%. Its six survivors are those of releases 1.0 and 1.1 listed above:
``test_mode`` in ``u_band0``'s reset synchronizer, ``drain_emit`` never
reset, the read packets' data bytes, the ring node's reset-seen flag,
``header_position[1]`` and ``framing_error_event`` never reset. No
survivor lies in logic that the derivative changes.

Weaknesses that stay:

- The release regression compares logs for beats 0 to 511 of each tile
  only. A changed beat in 512 to 1,023 is seen by the bench's own model
  check while the run goes, and the tied address bit of the bad case shows
  that this check works. Ring byte timing is not compared in that run,
  only the bytes.
- Every gate-level run, in the regressions and in the sign-off's gate
  simulation, is without cell delays.
- The 32-row proof covers the patch's sizes, not the 1024 x 32 wrapper,
  which only the derivative's own equivalence and bench runs cover.
- The unit benches run in Verilator only.
- The sign-off's bench counts aborts only up to 256, so ABORT_COUNT's hold
  at 0xFFFF on the derivative rests on ``make abort-limit-1-4`` (RTL only,
  outside CI and the sign-off's list) and on release 1.3's unit bench and
  proof of the same register file.
- Mutant 17 is proved by the sequencer's miter only. The equivalence
  checker leaves it undecided, and ``make eq-1-4-mutant-17`` fails.
- The proofs of mutant 9 use the kit's functional memory model, not the
  macro, and no mutant of the list is refuted by the partition's job:
  mutant 7, tried as its bad case, ended undecided after 1,379 s.
- ``flow/check_floorplan.py`` took the top row's origin as the core's top
  edge, so it read the north SRAM margin one row short (11.5 um for the
  derivative's 15.3 um) at every release. It now adds the row pitch. The
  ten floorplan checks of releases 1.0 to 1.4 pass with it in the working
  build, and the derivative's fails with a margin window of 15.4 to 20 um.
  The clean-checkout runs R35 and R36 ran the older check.

Release 1.5
===========

Release 1.5, the memory self-test, is release 1.3's RTL with
``eco/rtl_1_5.patch`` and the controller ``rtl/drz_mbist.sv``. Its bench
is ``eco/bench_1_5.patch`` on release 1.1's and 1.3's bench patches, with a
model of the SRAM macro of our own, ``tb/drz_sram_2p_512x32_model.sv``.
The tests were written from "Drizzle stacker ports", section Memory
self-test, and the plan, not from the RTL.

The SRAM model
--------------

The model has the kit's ports and behaviour: the test enable selects the
test pins, a write and a read of one word on one edge read the old word,
and ``B_DOUT`` holds between reads. It plants faults from plusargs in one
chosen macro, which each instance finds from the digits after "band" and
"bank" in its own path, so the same runs work on the RTL and on both
netlists. It stops a run, whether a fault is planted or not, when a pin
rule is broken:

- a port's ``MEN`` or ``BIST_MEN`` is high on the edge before or the edge
  after a change of its ``BIST_EN``;
- a functional access while ``BIST_EN`` is high, or a test access while it
  is low;
- an edge that reads and writes one address;
- a test access earlier than the second edge after ``BIST_EN`` rose.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Model
   * - Stuck-at 0, stuck-at 1
     - One bit of one word reads and keeps the stuck value.
   * - Transition, up or down
     - One bit of one word cannot change in one direction.
   * - Two addresses on one word
     - Accesses to address a reach word b too, adjacent and apart, in both
       orders. Also an address that reaches no word, and one that reaches
       two.
   * - Idempotent coupling <up;1>, <up;0>, <down;1>, <down;0>
     - A transition of a bit of the aggressor forces the same bit of the
       victim, with the aggressor above and below, adjacent and apart.
   * - Inversion and state coupling
     - A transition inverts the victim's bit, or a state of the aggressor
       holds it.
   * - Bridge between neighbouring bits
     - Bits i and i+1 of one word read as their AND or OR once the word is
       written.
   * - Odd bit between two ones (``checker_odd``)
     - An odd bit of an even word reads 1 while it holds 0 and the same bit
       of both neighbouring words holds 1. Of the two backgrounds, only the
       checkerboard puts the three cells in that state, and only with its
       phase following the address on the odd bits.

The sign-off bench
------------------

The sign-off's twelve runs keep their names, and extra plusargs fold the
self-test into five of them:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What release 1.5 adds
   * - ``stalls`` seed 7
     - A stuck-at-1 cell (band 1, bank 2, word 77, bit 13). The first run
       must fail with exactly that bank in the map, and a second run with
       the fault gone must come back clean.
   * - ``stalls`` seed 12
     - The coupling fault <up;1> from word 300 to word 100, bit 5 (band 3,
       bank 1), which only the descending elements catch (DR-46).
   * - ``forwarding``
     - A start in mid-tile (refused), a start during the drain (taken,
       every beat out), a start in mid-run (refused), ring traffic and
       CONTROL written during the run, ``FIGURE mbist_cycles``, a tile
       stacked after the run that equals the model (every cell zero), and
       a second clean run with its own done, fail and map.
   * - ``resets``
     - ``rst_n`` in mid-run, then a start during the clear after the reset.
   * - ``aborts``
     - A start refused with CONTROL[0] set while tiles stream, a start
       during the clear after an abort, and every register read during the
       run.
   * - ``ring``
     - Registers 8 and 9, ID 0x445A0005.

The bench cannot see the edge on which a run begins, so it measures from
the first edge with ``m_axis_tvalid`` low after the drain to the edge on
which ``s_axis_tready`` rises, with CONTROL written to 1 during the run.
That gives 10,762 cycles, an upper bound by two edges on the run's 10,760.
The model accepts the rise 10,760 to 10,762 edges after the idle edge, so
a run one or two cycles off would still pass the sign-off bench. The own
runs below pin the exact figure.

The two sign-off faults of both levels plant a controller whose compare
never fails (the stuck-at and coupling runs then fail) and one whose
descending elements run ascending (the coupling run then fails).

Own runs
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it does
   * - ``make unit-1-5``
     - Lints both levels with every warning on and runs the controller's
       unit bench (12 groups: the op sequence and guard edges, each fault
       kind, a second run, ``test_mode`` and ``rst_n`` in mid-run).
   * - ``make mbist-model-1-5``
     - The SRAM model alone, 168 fault placements found by March C- in
       exactly their macro, and each pin rule seen to stop a run.
   * - ``make mbist-faults-1-5``
     - 34 fault placements in each of the 16 banks on the RTL, and a clean
       run: each sets fail and exactly its bank's bit in the map, and each
       run takes exactly 10,760 cycles. ``make mbist-faults-1-5-bad`` runs
       the coupling faults with the aggressor above and apart under the
       controller whose descending elements run ascending, and both must
       fail.
   * - ``make mbist-modes-1-5``
     - Mode changes and sweeps, with probes inside the design: a start on
       every edge around a drain's end, the 19 edges after its last issue
       included, ``rst_n`` between the start and the run, on each guard
       edge and in the closing clear, and a start of one edge forced onto
       partition 1's ``in_mbist_start`` 100 and 10,100 edges into a run,
       which its controller must ignore. No run may begin with a drain
       operation in flight or ``m_axis_tvalid`` high,
       ``s_axis_tready`` must stay low while busy, and the four
       partitions' done flags must be equal on every edge.
   * - ``make mbist-netlist-1-5``
     - Ten fault and clean runs on both routed netlists, from a random
       start, with cells from the slow Liberty and no delays.
   * - ``make mutants-1-5``
     - 28 mutants of the controller and the start logic (march order,
       address direction, backgrounds, compare, map, refusal, test
       enables, and the three controller survivors of the sign-off's
       draws) against the sign-off bench, and the own runs for those
       that it misses. All 28 are killed: 19 by the sign-off bench and 9
       by own runs (all read-write elements descending, no checkerboard, a
       fixed checkerboard phase on the odd bits, a compare of bits 15:0
       only, done one edge early, ``test_mode`` ignored on the test
       enables, ``!marching`` held at 1 in the launch, killed by a start
       forced onto partition 1's port in mid-march, and ``tail[2]`` and
       ``address == 9'd0`` inverted in ``u_band0``'s controller alone,
       killed by the probe's check that the four partitions' done flags
       are equal). The clean design passes the 12 sign-off runs and all
       own runs first. ``make mutants-1-5-bad`` lists the fixed phase and
       the ``test_mode`` mutant as ones that the sign-off bench must kill
       and passes only if both are reported as its survivors.
       ``make mutants-1-5-own-bad`` runs the same two as listed and passes
       only if each fails its own run.

Weaknesses that stay:

- The sign-off figure ``bench_mbist_cycles`` is an upper bound by two
  cycles, and the sign-off bench would pass a run one or two cycles off.
- A planted fault appears only from the self-test run that it is set for,
  so tiles stacked earlier in the same run use a good memory.
- The model accepts a test enable that drops between edges if both memory
  enables drop with it, since ``rst_n`` in mid-run does exactly that.
- Near the end of a run the bench accepts busy, done and fail either way
  within its window, and the map bits from 540 edges before done.
- Every gate-level run is without cell delays.
- The ``checker_odd`` fault is planted by the mutant runner alone (bank 9,
  word 200, bit 1), not by the fault sweep over the 16 banks, the model's
  own bench or the netlist runs.
- The ``test_mode`` window ends its run, so nothing is checked after
  ``test_mode`` falls again, and the window is only simulated on the RTL.
  Scan shift itself is not simulated.

Two mutants that the sign-off bench misses
------------------------------------------

Mutant 9 gives the odd bits a checkerboard of fixed phase, so every odd
bit of the second background holds the same value at every address and
only the even bits alternate. No fault of the sign-off runs or of the fault
sweep tells the two apart. The ``checker_odd`` fault does. Bit 1 of word
200 in bank 9 reads 1 only while it holds 0 and bit 1 of words 199 and 201
both hold 1. The solid background never reaches that state. Inside a
read-write element one neighbour has already been written and the other
has not, so they differ, and the final r0 reads all zeros. A checkerboard
whose odd bits all hold one value behaves the same on those bits. The
address-phased checkerboard reaches it once its final r0 begins, with
0x55555555 in every even word and 0xAAAAAAAA in every odd one, and that
element's read of word 200 finds the bit at 1. The own run (seed 46) gave
these results in ``make mutants-1-5``, but for mutant 8's row:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Controller
     - MBIST_STATUS
     - Fail map
   * - Clean
     - 0x00002006
     - 0x0200, bank 9 alone
   * - Mutant 9, fixed phase on the odd bits
     - 0x00000002
     - 0x0000, no fail
   * - Mutant 8, second background solid
     - 0x00000002
     - 0x0000, no fail

The clean controller also caught the fault at bank 0 (word 2, bit 31),
bank 6 (word 256, bit 17) and bank 15 (word 510, bit 1), each with exactly
its bank in the map, and mutant 9 missed it at bank 0 too. These four extra
runs and mutant 8's were run once by hand on the mutant runner's build and
are not part of any target. The model stops a run whose fault sits on an
odd word or an even bit.

Mutant 25 drops ``test_mode`` from the test enable, which every sign-off
run holds low. Its own run runs on every mutant and on the clean design.
``test_mode`` is raised at a falling edge 2,000 edges into the march, with
the enable register of all four controllers at 1, and held for 64 edges.
On each of them, 1 ns after the rising edge, every macro's ``A_BIST_EN``
and ``B_BIST_EN`` must be low while the four enable registers still hold 1,
and all 32 must have been high on the edge before the window. The run then
ends, because the march goes on while the macros see none of it and the
bench's compare would rightly fail. The clean design passes, mutant 25
fails on the first edge of the window with all 32 enables high, and six
other mutants (17 to 20, 22 and 23, in the start, the refusal and the
enables) fail it too. A scan-inserted netlist can never carry an RTL
mutant, so this window is an RTL run.

Release 1.6
===========

Release 1.6 carries release 1.5's memory self-test to the 64-row
derivative. Its RTL is release 1.4's with ``eco/rtl_1_6.patch`` on top,
which patches the copy's ``rtl/drz_mbist.sv`` too, so that the controller
takes its 10-bit address from the bank depth. Its tests are
``eco/bench_1_6.patch`` on release 1.1's, 1.3's and 1.4's bench patches,
with a model of the 1024 x 32 macro of our own,
``tb/drz_sram_2p_1024x32_model.sv``, and ``make src-1-6`` applies them all
to ``build/release_1_6/src``. The bench, the model and the own runs were
written from "Drizzle stacker ports", section Memory self-test, and the
plan, not from the RTL. The unit benches were written by the RTL's author.

Every test below holds the design to two figures of the plan. A run takes
21,512 cycles from the edge on which it begins to the edge on which done
rises, the closing clear of 1,024 addresses included. A start that waits
for a drain begins 20 edges after the command register takes the drain's
last op, on the edge after ``m_axis_tvalid`` falls, because the sequencer
counts 19 edges of flight after that op, as in release 1.5.

The SRAM model
--------------

The model is release 1.5's at 1,024 words, with the ports of the kit's
``RM_IHPSG13_2P_1024x32`` macro and 10-bit addresses. Its plusargs, its
fault kinds (``checker_odd`` included) and its pin rules are those given
for release 1.5, and it checks the pin rules in every run, on the RTL and
on the netlists. Each instance takes its macro number (four times the band
plus the bank) from its own path.

``make mbist-model-1-6`` drives the model alone with a March C- of its own.
All 306 of its expectations were met:

- every fault kind in three macros, with the two words adjacent in both
  orders, apart, and 512 apart (words 100 and 612), each found in exactly
  its macro;
- <up;1> and <down;0> from word 612 to word 100 missed when every element
  ascends, and <up;1> from word 100 to word 612 found;
- ``checker_odd`` missed by the solid background alone and by a
  checkerboard whose odd bits keep one phase, and found by the
  address-phased checkerboard;
- each pin rule seen to stop a run (six cases, among them a test enable
  that changes away from a clock edge), and a test enable dropped by
  ``rst_n`` accepted;
- six faults that the model cannot place refused with their reason.

The same bench shows that a checkerboard of fixed phase on the odd bits
also misses a bridge between neighbouring bits of an even word, while it
finds one on an odd word. Such a bridge would have told release 1.5's
mutant 9 apart as well. ``make mbist-model-1-6-bad`` runs the bench on a
copy of the model in which ``checker_odd`` never shows, and passes only if
exactly the six runs that plant it under the address-phased checkerboard
go wrong. They did.

The sign-off bench
------------------

The sign-off's twelve runs keep release 1.4's names, and extra plusargs
fold the self-test into five of them, as for release 1.5. Both design
files (``designs/drz_band_t64_1_6.json`` and
``designs/drz_top_t64_1_6.json``) give the same list.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What release 1.6 adds
   * - ``stalls`` seed 7
     - A stuck-at-1 cell in band 1, bank 2, word 777, bit 13. The first run
       must fail with exactly that bank in the map, and a second run with
       the fault gone must come back clean, followed by a tile.
   * - ``stalls`` seed 12
     - The coupling fault <up;1> from word 612 to word 100, bit 5, in band
       3, bank 1. The two words differ in address bit 9 alone, so a 9-bit
       address would alias them, and only the descending elements catch the
       fault.
   * - ``forwarding``
     - A start in mid-tile (refused), a start during the drain (taken,
       every beat out), ring reads and writes during the run, a start in
       mid-run (refused, then cleared), CONTROL written to 1 during the run,
       ``FIGURE mbist_cycles``, a tile after the run that equals the model
       (every cell zero), and a second run while idle with its own done,
       fail and map, and a tile after it.
   * - ``resets``
     - ``rst_n`` 3,000 edges into a run, MBIST_STATUS at zero in the first
       access after it, a start during the clear after the reset (taken),
       and a tile after that run.
   * - ``aborts``
     - A start refused with CONTROL[0] set while tiles stream, a start
       during the clear after an abort (taken), registers 0 to 11 read
       during the run with FRAMES and FRAME_SIZE written back, STATUS and
       CONTROL written, and a tile after the run.
   * - ``ring``
     - Registers 8 and 9 after reset and after writes of all ones and all
       zeros, starts refused with CONTROL[0] set, the refusal kept by a
       write of 0 to bit 3 and cleared by a 1, and ID 0x445A0106.

The bench polls MBIST_STATUS as a test program would, every 300 edges,
each poll with a ring read of about 80 edges, and gives up after 90 polls,
about 34,000 edges. A start taken on the edge after the tile's last pixel
beat waits 1,043 edges for the drain and its flight, and then runs at
most 21,514, about 22,560 edges in all. The bound therefore has half as
much again in hand, where release 1.5's 60 polls would have left about
0.5% (DR-64). The watchdog of a run with a self-test gets 1,200 us more.
In the sign-off the twelve runs took about 9 s together at the top, the
longest 4.1 s (``aborts`` with its self-test), and 11.9 s and 5.1 s in the
partition's configuration, under the 40 s that the sign-off allows all
runs together.

As in release 1.5, the bench cannot see the edge on which a run begins.
It counts from the first edge with ``m_axis_tvalid`` low after the drain
to the edge on which ``s_axis_tready`` rises, with CONTROL written to 1
during the run. That gives 21,514 cycles (``FIGURE mbist_cycles``, and
``bench_mbist_cycles`` at both levels against the limit of 32,768), two
more than the run. The model allows done up to two edges late for the same
reason, so a run one or two cycles off would still pass. The own runs below
pin the exact length and the begin edge.

``signoff run signoff/drz_top_t64_1_6.toml --only design,bench`` passed
14 of 14 design items and 16 of 16 bench items, with
``bench_tile_cycles`` 19,632 and ``bench_mbist_cycles`` 21,514. The
partition's configuration passed 14 of 14 design and 15 of 15 bench
items with the same figures.

The two ``[[fault]]`` entries of each level patch the controller
(``tests/faults/mbist_1_6_compare_never_fails.patch`` and
``mbist_1_6_descending_run_ascending.patch``). The compare that never
fails made the stuck-at and coupling runs fail, each reading
MBIST_STATUS as 0x00000002 where the map must hold the bank. The
descending elements that run ascending made the coupling run fail. The
faults check passed 2 of 2 items at the top (``--only faults``, 1,895 s)
and in the partition (1,913 s).

The partition's whole sign-off (R48) gave SIGNOFF PASS. It ran the twelve
runs on the RTL and, in gate simulation from four start states, on the
synthesized and routed netlists, all passing, with ``bench_mbist_cycles``
21,514. Both faults were caught again. Coverage passed its three items
(lines 100%, 329 of 329, and branches 98.9%, 94 of 95), and mutants its
two (29 of 30, and 18 of 20 in control logic). Two of the three survivors
are release 1.0's partition survivors (``test_mode`` in the reset
synchronizer, ``out_overflow`` never reset). The third is new to the
derivative's draws. It holds ``!marching`` at 1 in the controller's launch
term, so that a start during a march would be taken as a new launch. The
controller gets its start as a pulse of one edge from the top's register
file, which refuses a start while a run is busy, so no run at the top's
ports can bring a start into a march. An own run forces a start of one
edge onto partition 1's ``in_mbist_start`` in mid-march, and the probe
requires the run to keep its 21,512 cycles and the four partitions' done
flags to stay equal: mutant 34 of ``make mutants-1-6`` holds the term at 1
and dies there, partition 1's done coming one edge after the others'.
Release 1.5's controller has the same term, and its partition's draw left
the same survivor, killed the same way in ``make mutants-1-5``.

The top's whole sign-off (R48) covers 100% of lines and 99.6% of branches
(268 of 269, the reset synchronizer's bypass in mode ``test_mode`` left
out), catches 86.7% of its mutants and 85% of those in control logic, and
passes its 24 gate-level runs. Two of its survivors are in the
controller: ``tail[2]`` inverted in ``u_band0``'s controller alone, and
``address == '0`` held at 1 in ``u_band1``'s ``last_address`` alone, so
that its descending elements end after their first address. The top ANDs
the four partitions' done flags, so a flag that rises early in one
partition changes nothing at the ports, and the sign-off's stuck-at fault
in band 1 (bank 6) is caught by the ascending elements as well. The probe
of the own runs now requires the four flags to be equal on every edge.
Mutants 35 and 36 of ``make mutants-1-6``, each drawn in its one instance
as the sign-off draws it, die there: the first on the tenth edge after
reset (flags 0001), the second when partition 1's march ends early (flags
0010). The second survivor was in R48's report but left out of its record
at first; R50's top draw left the same seven survivors.

Own runs
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it does and gave
   * - ``make unit-1-6``
     - Lints the controller and both levels with every warning on (3 of 3)
       and runs two unit benches. The controller's bench passed 16 of 16
       groups: a clean run, stuck-at faults in word 77 and in the last
       word, transition faults, decoder faults adjacent across bit 9 and 512
       apart in both orders, <up;1> with the aggressor 512 above, 512
       below and adjacent below, a bridge, an odd bit between two ones as
       ``checker_odd`` plants it, a second run
       after a failing one, ``test_mode`` during a run and a run after a
       reset in mid-run. The controller alone takes 20,483 edges from the
       edge that takes the start to done. The top's bench, with the kit's
       1024 x 32 models, passed 28 of 28 cases: the ID, a start refused
       with CONTROL[0] set, a start over the ring with a refusal in
       mid-run and CONTROL written during it, starts 600 and 1 edges
       before the drain's last issue, on it, on each of the 19 edges of
       the flight and 20 and 45 edges after it, and a tile after the last
       run. Every case holds each edge of the run to the plan: the test
       enable at B+2, 20,480 test accesses from B+4, the enable low at
       B+20,484, the partitions' done at B+20,485, 1,024 clear issues from
       B+20,488 and done at B+21,512.
   * - ``make unit-1-6-bad``
     - Twenty copies of the patched RTL, each with one thing broken, among
       them a march over 512 addresses, address bit 9 lost at the pins,
       descending elements that ascend, a fixed phase on the odd bits, a
       compare that never fails, a read on the write's edge, done one edge
       early, ``test_mode`` ignored, a flight of 18 edges, a wait without
       the flight, a closing clear of 512 addresses, a start in mid-run
       that is not refused and release 1.4's ID. Each must fail its bench
       with the lines that it expects, and each did.
   * - ``make mbist-faults-1-6``
     - 47 fault placements in each of the 16 banks on the RTL, and a clean
       run, 753 runs: stuck-at faults in the first, last and other words,
       transitions, decoder faults and the four idempotent couplings
       adjacent, apart and 512 apart in both orders, inversion and state
       couplings, bridges, and ``checker_odd`` below and above word 512.
       Each must set fail and exactly its bank's bit in the map, and the
       probe must measure 21,512 cycles. All 753 passed (487 s, with the
       probe's check of the begin edge; again in 325 s on four threads
       with its check that the four partitions' done flags are equal on
       every edge). ``make
       mbist-faults-1-6-bad`` runs the <up;1> faults with the aggressor 512
       above in banks 0 and 15 under the controller whose descending
       elements ascend, and both failed as they must.
   * - ``make mbist-modes-1-6``
     - 583 runs with probes inside the design: the sign-off bench's
       self-test parts alone and after their own runs' traffic, the ring
       run, a second run with its own map, a start of one edge forced onto
       partition 1's ``in_mbist_start`` 100 and 20,400 edges into a run
       (the controller must ignore it), a start swept across a drain's
       end (nine shifts against the ring clock and 56 offsets, so that a
       start is taken on every edge from 1 to 19 after the last issue),
       starts from the drain's first beat to past its end, and ``rst_n``
       at 59 points from before the take to the last edges of the closing
       clear. The probe requires each run to begin exactly on the edge
       after the take or after the flight, whichever is later, never with
       a drain op in flight, in a sweep or with ``m_axis_tvalid`` high,
       with ``s_axis_tready`` low while busy, and to last 21,512 cycles,
       and the four partitions' done flags to be equal on every edge.
       All 583 passed (292 s on four threads), and takes 1 to 19 edges
       after the last issue and ``rst_n`` before a run, 0, 1 and 2 edges
       into it and in its closing clear were each seen. The earliest start in a drain was taken 948
       edges before the last issue (76 beats in), and done came after 59
       polls.
   * - ``make mbist-modes-1-6-bad``
     - Twenty runs of the sweep (one shift, offsets 20 to 39) on a copy
       whose sequencer counts 12 edges of flight. The probe must report a
       run that began with a drain op in flight, and did in 1 of the 20
       ("14 edges after its issue").
   * - ``make mbist-netlist-1-6``
     - Eleven runs on the routed netlists of both levels (R44 and R47),
       from a random start, with cells from the slow Liberty and no delays:
       a clean run, the ring and resets runs, and faults in banks 0, 5, 6,
       9, 10, 11, 13 and 15, among them the sign-off's two, a decoder fault
       across bit 9 and ``checker_odd`` in bank 9 (map 0x0200). All 11
       passed. ``make mbist-netlist-1-6-bad`` swaps the names of
       ``u_band0`` and ``u_band1`` in a copy of the top's netlist, and the
       fault planted in band 0 failed as it must, read back as map 0x0010.

CI runs the function sign-off of both levels (lock, design and bench),
``make unit-1-6`` and ``make mutants-1-6``. ``make signoff`` runs every
target above with its bad case.

Mutants
-------

``make mutants-1-6`` (``tests/mutants_1_6``) builds 36 mutants of the
controller, the register file and the sequencer into one copy of the RTL,
selected at run time. Mutants 35 and 36 are drawn in ``u_band0``'s and
``u_band1``'s controller alone, as the sign-off's draw of the top draws
them; the others change every instance. Each runs the sign-off's twelve runs until one
fails, and a mutant that passes them all runs the own run listed for it.
The clean design passes the twelve runs and all nine own runs first. All
36 were killed, 24 by the sign-off bench and 12 by own runs, in about 12
minutes on three threads:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant missed by the sign-off bench
     - Own run that kills it
   * - 6, every read-write element descends
     - <up;1> from word 100 to word 612 in bank 3, aggressor below
   * - 8, second background solid
     - A bridge between bits 10 and 11 of word 64 in bank 8
   * - 9, odd bits of the checkerboard on a fixed phase
     - ``checker_odd`` in bank 9, word 200, bit 1
   * - 10, bits 31:16 never compared
     - Stuck-at 1 in bank 12, word 1023, bit 31
   * - 24, done one edge before the last compare
     - A clean run whose probe requires 21,512 cycles (21,511 seen)
   * - 25, ``test_mode`` ignored on the test enable
     - The ``test_mode`` window, every test enable still high on its
       first edge
   * - 29, ``A_BIST_MEN`` ignores ``test_mode``
     - The ``test_mode`` window, stopped by the model's rule on a test
       enable that changes away from a clock edge
   * - 30, ``B_BIST_MEN`` ignores ``test_mode``
     - The same
   * - 33, a flight of 18 edges
     - A clean run, whose probe finds the run begun one edge early
   * - 34, ``!marching`` held at 1 in the launch term (the partition's
       sign-off survivor of R48)
     - A start of one edge forced onto partition 1's ``in_mbist_start``
       5,000 edges into the run: partition 1 launches again, and its done
       comes one edge after the others' (flags 1101)
   * - 35, ``tail[2]`` inverted in ``u_band0`` alone (the top's sign-off
       survivor of R48)
     - A clean run, whose probe finds ``u_band0``'s done flag high alone
       on the tenth edge after reset (flags 0001)
   * - 36, ``address == '0`` held at 1 in ``u_band1``'s ``last_address``
       alone (the top's other sign-off survivor of R48)
     - The same clean run: ``u_band1``'s march ends early and its done
       flag rises alone (flags 0010)

Release 1.5's two former survivors, mutants 9 and 25, are killed here by
runs of the same kind as in release 1.5. In the ``test_mode`` window,
``test_mode`` rises at a falling edge once the enable registers of all
four controllers have held 1 for 4,000 edges, and stays high for 64 rising
edges while the enable, write-enable and read-enable registers of all four
are forced to 1. On each of those edges every macro's ``A_BIST_EN``,
``B_BIST_EN``, ``A_BIST_MEN`` and ``B_BIST_MEN`` must be low. The clean
design passes, and mutant 25 fails on the window's first edge with every
test enable high. The window ends its run and is only simulated on the
RTL, because a scan-inserted netlist never carries an RTL mutant. ``make
mutants-1-6-bad`` lists mutants 9 and 25 as ones that the sign-off bench
must kill, and passes only if both are reported as its survivors. They
were.

Equivalence, regression and power
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - What it does and gave
   * - ``make eq-1-6-band``
     - The routed partition (R44) against release 1.6's RTL with the SRAMs
       as boxes, at ``test_mode`` 0 and 1: proved equal, about 5 s each.
   * - ``make eq-1-6-top``
     - The routed top (R47), partitions and SRAMs as boxes: proved equal at
       both, about 1 s each.
   * - ``make eq-1-6-bad``
     - ``A_BIST_ADDR[9]`` and ``A_BIST_ADDR[8]`` of bank 0's macro
       exchanged in a copy of the partition's netlist, and ``u_band0``'s
       ``in_mbist_start`` tied low in a copy of the top's. Each was found
       different at ``test_mode`` 0 and 1.
   * - ``make regress-1-6-release``
     - Release 1.4's bench and model with the ring monitor, on release
       1.4's routed netlists and on release 1.6's (R44 and R47), release
       1.6 under a copy whose model expects ID 0x445A0106. No self-test is
       started. Every beat of every 1,024-beat drain is compared by index,
       cycle, data and hole flags, beats 512 to 1,023 included. The
       workload gave 3,072 identical beats (3 drains) and 35 identical
       ring bytes. The aborts run gave 10,240 identical beats (10 drains,
       299 aborted tiles) and 1,043 identical ring bytes but for ID[7:0]
       in the two ID reads (0x04 and 0x06).
   * - ``make regress-1-6-release-bad``
     - The comparison's ten cases on both logs, and copies that must fail:
       an ID read with its last byte changed, another register's read
       changed, release 1.4 against itself, beat 1,023 changed and beat
       1,023 removed. Release 1.4's netlists fail under release 1.6's copy
       on the ID, and release 1.6's with ``B_ADDR[9]`` of bank 0's SRAM
       tied low fails first at tile 1, beat 512. All failed as they must.
   * - ``make power-1-6``
     - The sign-off's power check of each level alone on the workload at
       the typical corner, the top counting each partition at the
       partition's figure, beside release 1.4's own runs, and
       ``power-1-6-mbist`` below.
   * - ``make power-1-6-mbist``
     - The power and IR checks of both levels on the activity of one clean
       self-test run, in a window of 21,512 cycles (edges 1,162 to 22,674)
       that an RTL run with a probe finds, and the summed drop and both
       grids' current density after them.
   * - ``make power-1-6-bad``
     - The table must fail with the workload's top and the self-test run's
       partition, and did.

Both equivalence jobs also passed on the synthesized netlists before
layout. An exchange of ``u_band0``'s two fail bits at the top was tried as
a bad case, and the checker ended undecided after 306 s, so it is not one.

The power figures rest on the typical corner alone and on activity without
cell delays, so they are estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Typical corner, estimate
     - Release 1.4
     - Release 1.6
   * - Partition, workload
     - 47.55 mW
     - 47.59 mW
   * - Top with four partitions, workload
     - 195.49 mW
     - 195.20 mW
   * - Partition, one self-test run
     - No self-test
     - 24.98 mW
   * - Top with four partitions, one self-test run
     - No self-test
     - 104.11 mW
   * - IR drop of a self-test run on VSS, partition and top
     - No self-test
     - 0.032% and 0.097% (at most 1.5% a level)
   * - Both levels added
     - No self-test
     - 0.128% (at most 3%)

In that run both grids pass their current-density check. The partition's
failed first, with no segment over its limit but two Via4 segments at a
bank 0 SRAM pin ending 1.9 to 2.3 um off their via, which the check could
not match. The check now matches a via inside a segment's box (commit
8f146cb), and ``make power-1-6-mbist`` then passed whole. ``make power-1-6-mbist-bad``
gives the window's finder a log with a second run begun and one without
done, and the check of a run the workload's report. All three must be
refused, and were. ``make signoff`` runs it with the others.

Own checks
----------

``flow/release_1_6_checks.mk`` runs the release's own checks on release
1.6's files. A layout check fails when its layout or sign-off run is
missing, or when the run is older than the DEF of the level that it
judged. Each of those guards was seen to fail once (an empty layout
folder, a GDS older than its DEF, release 1.4's sign-off run), and so was
the equivalence target's on a missing netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Check
     - Result
     - Figures
   * - ``check-latency-1-6``
     - Pass
     - Write 11 cycles, drain 9 cycles, 4 bank probes below ``u_band0``
   * - ``check-xcheck-1-6``
     - Pass
     - 2,683 ``clk`` and 583 ``clk_ring`` cycles, 1,024 beats
   * - ``check-latency-1-6-bad``, ``check-xcheck-1-6-bad``
     - Pass
     - Both checks fail with release 1.4's bank settings left out and with
       the controller's test enable set by reset
   * - ``check-scan-band-1-6``
     - Pass
     - 8 chains of 296 to 297 flops, 690 shift cycles, no miss (R44)
   * - ``check-scan-top-1-6``
     - Pass
     - 36 chains, 690 shift cycles, no miss (R47)
   * - ``check-tm2-1-6``
     - Pass
     - 96 pairs of TopMetal2 lines, closest 10.000 um, no violation (R47)
   * - ``check-em-band-1-6``
     - Pass
     - 310,784 segments, none over the limit, none unmatched (R48). It
       failed first on two Via4 segments that end 2.3 um beside their via,
       until the check matched a via inside a segment's box (8f146cb)
   * - ``check-em-top-1-6``
     - Pass
     - 547,163 segments, none over the limit, none unmatched (R48)
   * - ``check-flat-1-6``
     - Pass
     - func slow setup +0.227 ns, fast hold +0.059 ns, shift alike (R48)
   * - ``check-port-skew-1-6``, ``check-port-skew-bad-1-6``
     - Pass
     - worst 0.330 ns against 0.500 ns; the bad case fails on 0.1 ns
   * - ``check-ir-sum-1-6``
     - Pass
     - VSS 0.035% + 0.181% = 0.216% against 3% (R48)

Weaknesses that stay:

- The sign-off bench cannot see the edge on which a run begins. With a
  flight of 12 edges it passed all 20 runs of the modes bad case, and
  mutant 33, whose run begins one edge early, passes it. Only the probe of
  the own runs sees either.
- No run takes a start exactly on a drain's first issue, the edge after the
  tile's last pixel beat. The ring's latency puts the earliest take about 76
  issues in (59 polls), so the margin of the 90 polls at the first issue is
  derived, not run.
- The modes bad case (a 12-edge flight) fails 5 of its 20 runs with the
  probe's check of the exact begin edge (4 runs begin one edge early and 1
  with a drain operation in flight). The other 15 take their start where
  a shorter flight changes nothing.
- Mutants 29 and 30 are killed by the model's pin rule, not by the
  ``test_mode`` window's own check of the memory enables, which no run has
  seen to fail.
- A term of the start's readiness (``state == STATE_SEARCH``) is redundant
  and cannot be tested. A mutant that drops it survives every test.
  Release 1.5 has the same term.
- The partition's sign-off draw leaves ``!marching`` held at 1 in the
  controller's launch, and the top's ``tail[2]`` inverted in ``u_band0``
  and ``address == '0`` held at 1 in ``u_band1``. Own runs kill all three
  (mutants 34 to 36), but only with a start forced onto a partition's port
  and a probe inside the design: the sign-off's draws still count them as
  survivors.
- The top's unit bench forces the start write on exact edges. Only one
  start and the refusals go through the ring there.
- That release 1.6 with no self-test started behaves as release 1.4 rests
  on the regression's two runs and on the equivalence of each netlist
  with release 1.6's own RTL. No proof compares the two releases.
- The power bad case does not catch release 1.4's top with release 1.6's
  partition, whose figures lie 0.08% apart against the table's tolerance
  of 0.1%.
- Release 1.5's probe (``make mbist-modes-1-5``) is one edge loose. A run
  begins 20 edges after the drain's last issue, and that probe accepts 19.
  It is unchanged.
- ``bench_mbist_cycles`` is an upper bound by two cycles, and a planted
  fault appears only from the self-test run that it is set for.
- The model accepts a test enable that drops between edges if both memory
  enables drop with it, since ``rst_n`` in mid-run does exactly that. Near
  the end of a run the bench accepts busy, done and fail either way within
  its window, and the map bits from 1,052 edges before done.
- Every gate-level run is without cell delays, the unit benches run in
  Verilator only, and the ``test_mode`` window runs on the RTL only, with
  no scan shift in it.
