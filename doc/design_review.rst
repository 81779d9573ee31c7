=============
Design review
=============

The plan, "Drizzle stacker design", was reviewed against the requirements by
working concrete cases through it. Every fault that could be shown with a
failing case is listed below with its fix and what covers it, and the design
follows the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The Booth multiplier of the reference is two's complement, and our
       operands are unsigned at full width. A pixel of 3000 with w = 40 came
       out as -1096 x -24 = 26,304 in place of 120,000, and a drop on the
       grid (fx = 0, axis weight 256) gave a negative area.
     - Serious
     - Every operand is zero-extended by one bit before recoding (pixel 13
       bits, w and fw 7, axis weights F + 2).
     - Unit test: Booth exhaustive. Bench: workload run with pixels of 2048
       and more, fw of 32 and more, and drops on the grid.
   * - DR-2
     - Forwarding entries did not expire. Tile N's last two pixels wrote
       bank 0 at addresses 1 and 0 (a frame turned by 180 degrees), the
       drain cleared both, and tile N+1's first pixel at address 0 still
       matched the old entry, so tile N's sum leaked into tile N+1. The plan
       also left open whether a read one edge after a write sees it.
     - Serious
     - Only the writes of the last two edges are forwarded, each with a
       valid bit that shifts every cycle. A read one or more edges after a
       write reads the array.
     - Bench: forwarding run (a a a a, a b a c a, a b c a, and a tile end
       against the next tile's first pixels on the same cells). Unit test:
       bank accumulator directed.
   * - DR-3
     - The node raised a ring request at 0 ns and ``rst_n`` was low from 5
       to 60 ns. The core's request synchronizer, cleared by the reset, saw
       the still-high request at about 87 ns and the core wrote at about
       96 ns, although the node had seen the reset at 80 ns, answered with
       the error flag and dropped its request. The late acknowledge could
       then be taken by the next access.
     - Serious
     - The core acts only on a request it has seen low since its reset
       ended. The node flags an error when the acknowledge is late or the
       core was in reset, and raises a new request only with the
       acknowledge low, which sets the least access spacing of 16
       ``clk_ring`` cycles.
     - Bench: reset runs, ``rst_n`` pulses of one to three ring periods at
       each cycle of a ring write and a ring read, checking the register
       against the reported outcome and the next access.
   * - DR-4
     - ``rst_n`` arrived at frame 5 while the source kept streaming. The
       sequencer counted the next frame as frame 0, and every later tile
       mixed two source tiles.
     - Serious
     - Bit 15 of lane 0's fw word marks a tile's first frame. After a reset
       or a framing error the sequencer drops beats until a frame with that
       bit.
     - Bench: reset runs (``rst_n`` in mid-tile with the source streaming)
       and framing run (tuser and tlast early, late and missing).
   * - DR-5
     - The requirement's 10,304 cycles per tile counts the 9,792 pixel
       beats and the 512-cycle sweep. The 112 header beats of 16 frames
       take stream cycles with ready high, and no schedule can hide them.
     - Serious
     - The limit is a tile period of 10,304 + 112 + 16 = 10,432 cycles. The
       design needs 10,416.
     - Bench: workload run, ``FIGURE tile_cycles`` against the goal.
   * - DR-6
     - With fw = 1, a drop centred on a cell corner gives w = 0 in all four
       cells, so small frame weights lose pixels.
     - Minor
     - None in the design. fw = 63 is full weight, and the specification
       states that w resolves an area to 1/fw.
     - Bench: edges run (fw = 1 with a drop on a cell corner).
   * - DR-7
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``ring_out_valid`` fall in
       mid-cycle when a reset is asserted.
     - Minor
     - None in the design, because assertion is asynchronous by
       requirement. The integration notes say so, and that a domain should
       be reset while its neighbours are idle.
     - Bench: reset runs.
   * - DR-8
     - With enable low, the sequencer never reached a tile boundary, so a
       write that set enable again never took effect.
     - Minor
     - Configuration writes take effect at once while no tile is in
       progress.
     - Bench: ring run (disable and enable while idle).
   * - DR-9
     - 17 frames of full weight on one cell give a weight sum of 1,071,
       over the 10-bit limit of 1,023.
     - Minor
     - Frames per tile is limited to 1 to 16 (0 is stored as 1, 17 to 31 as
       16).
     - Bench: ring run (FRAMES written 0, 17 and 31).
   * - DR-10
     - The SRAM block filled the partition's height, 2 x 219.77 + 360 =
       799.5 um in an 800 um core, with no room for rows or keep-outs.
     - Minor
     - The channel is about 280 um, and 20 to 40 um are kept between the
       SRAMs and the core's north and south edges.
     - Flow check: floorplan script and the placed-design check (keep-outs,
       macro orientation).
   * - DR-11
     - The plan stated the TopMetal2 spacing rule too narrowly.
     - Minor
     - The plan quotes TM2.bR as the kit gives it (a line wider than 5 um,
       side by side for over 50 um, 5 um apart), for straps, rings and
       feeds.
     - Flow check: TopMetal2 spacing measured on the top layout.
   * - DR-12
     - After a framing error the aborted tile's sums stayed in the banks.
       Frames 1 to 5 accumulated, frame 6 ended early with tlast, and the
       next tile added to the old sums, so a weight sum could reach
       21 x 63 = 1,323 and saturate at 1,023.
     - Serious
     - An abort clears the four bands without output (512 cycles, ready
       low) before any pixel of the next tile. The frame that exposed the
       error never starts the next tile.
     - Bench: framing run.
   * - DR-13
     - A ring write just after a core reset was done but reported as not
       done. With ``rst_n`` low until 100 ns, the node raised its request
       on the ``clk_ring`` edge at 120 ns, while its synchronized view still
       showed the core in reset (until the edge at 160 ns). The core, out of
       reset at about 117 ns, saw the request rise and wrote, and the node
       answered with the error flag.
     - Serious
     - The node raises no request while its view shows the core in reset,
       and answers with the error flag at once. The core's request
       synchronizer has no reset, and the core acts only on a request it
       has seen low since its reset ended.
     - Bench: reset runs (``rst_n`` pulses at each cycle of a ring write
       and read).
   * - DR-14
     - ``rst_ring_n`` released in mid-packet. The node took the packet's
       tail as a new access, with the tail's first byte as the node
       address, and could perform it or overwrite bytes of a packet meant
       for another node.
     - Serious
     - Packets are separated by at least one cycle with valid low. After a
       ring reset the node ignores ``ring_in``, and forwards nothing, until
       it has sampled valid low, so a packet begun before then is dropped.
     - Bench: reset runs.
   * - DR-15
     - A write packet for this node cut after byte 5 (bytes 0 to 5 valid,
       then valid low). A node that raises the write request as soon as
       byte 5 is in performs the write, while the specification says that
       a packet ending before byte 6 performs no write.
     - Minor
     - The write request is raised on the edge that samples byte 6 with
       valid high. The acknowledge then reaches the node at least one
       ``clk_ring`` cycle before the status byte leaves, and the least
       access spacing of 16 cycles still holds.
     - Bench: ring run (write packet cut after byte 5).
   * - DR-16
     - Release 1.1, ECO targets. The plan counted fill under the new cells
       as removed cells. Sixteen scan flops of at least 16.8 um each land
       on at least five fill cells of at most 3.84 um, so at least 133 fill
       cells would go, against a bound of 40.
     - Serious
     - The sign-off's frozen figures count no fill, and the plan now says
       so. No released cell other than fill is removed, and fill comes back
       under its own names wherever no new cell landed.
     - ECO sign-off, R20 and R21: frozen figures (cells_removed 0,
       cells_added 73).
   * - DR-17
     - Release 1.1, interface. The count changes on the first ``clk`` edge
       after edge E, which accepted the erroring beat, so a read taken on
       E+1, after the abort, still returns the old count, while the
       specification said that every later read returns the new one and
       gave only "a few cycles" as the delay.
     - Moderate
     - The specification gives the edge on which STATUS[0] and
       ABORT_COUNT change, the edge after which a read takes its value
       (the second ``clk`` edge after the ``clk_ring`` edge that sampled
       its byte 2, or the third), and which reads may return either value.
     - Bench: aborts run (the breaking beat swept across a read of register
       7). Unit test: event in the cycle of a read.
   * - DR-18
     - Release 1.1, ECO. The plan let the new flops hang on any leaf of the
       clock tree and any buffered reset. The leaves nearest the new read
       logic are those of the gated read clock, on which an abort with no
       read near it is not counted, and the ring reset's nets would let
       ``rst_ring_n`` clear the count.
     - Moderate
     - Each pin is hung only on nets of its own kind: ungated ``clk``
       leaves, the core reset of the register file's counters, and its
       ``scan_en`` nets.
     - ECO sign-off, R20: equivalence and clocks. R19 found one flop on a
       clock net that also drives the clock gates, which the script now
       leaves out. Bench: aborts run (ring reset alone, and aborts with no read
       near them).
   * - DR-19
     - Release 1.2, SRAM read. The budget took the SRAM's clock to read data
       at one point of the kit's table (6.58 ns before derate), which holds
       only with a clock slew of about 0.1 ns at ``B_CLK`` and about 10 fF
       on the read data. At a clock slew of 0.35 ns the read loses about
       0.08 ns, and at the model's 0.595 ns it fails by up to 0.07 ns, with
       no logic on the path to repair.
     - Moderate
     - The plan states the conditions, and ``flow/path_classes.tcl`` prints
       the clock slew at ``B_CLK``, the load on the read data and the
       read-data register's clock against its SRAM's beside the slack. The
       tree gives each SRAM clock pin a leaf of its own.
     - R24: 0.040 ns, 4.9 fF, register clocked 0.005 ns after its SRAM,
       slack +0.178 ns at the flow's extraction; the partition's sign-off,
       setup at slow.
   * - DR-20
     - Release 1.2, drop-in. The plan kept resynthesis at 7.692 ns as the
       fallback for a path that repair cannot close, but the partition's
       floorplan sizes the core from the netlist's area, so 1% of area moves
       the east edge and its pins by about 7 um, and the frozen outline and
       pins fail.
     - Moderate
     - The plan says that resynthesis would first need release 1.0's die and
       core fixed in the grade's settings. It was not needed.
     - The partition's sign-off, frozen outline, pins and pin order (R24).
   * - DR-21
     - Release 1.2, port budgets. The partition's SDC gives 0.4 x 7.692 =
       3.0768 ns on every ``in_*``, ``out_*`` and scan pin, where the
       configuration declared 3.077 ns.
     - Minor
     - The configuration declares 3.0768 ns.
     - The partition's sign-off, sdc.
   * - DR-22
     - Release 1.2, useful skew. Step 3 of the plan had no stage in the flow,
       and the read-data registers share their clock leaves with about 147
       other flops of each bank. A delay there is lost on every path that
       leaves ``read_data``: the read-modify-write, the write data at port
       A, the overflow flop and the normalizers' first stage.
     - Minor
     - The plan makes it a stage of its own with leaf buffers for the
       read-data registers alone, and ``flow/path_classes.tcl`` reports the
       paths from ``read_data`` as one class. The step was not needed: the
       SRAM read stayed above +0.1 ns.
     - R24: paths from ``read_data`` at +0.661 ns, SRAM read at +0.178 ns
       (flow's extraction).
   * - DR-23
     - Release 1.2, scan. Both levels are placed and stitched anew, so the
       chains' order and the top's chain lengths change, and the chip's scan
       patterns and chain tables for release 1.1 no longer apply. The top's
       scan pin budget in func and the bound on ``rst_n`` also change to
       7.692 ns.
     - Minor
     - The plan and the hand-off's integration notes say so, and the
       hand-off gives release 1.2's own chain table.
     - Scan shift of the 130 MHz layouts, and the hand-off of release 1.2.
   * - DR-24
     - Release 1.2, repair margin. The plan raised the partition's setup
       margin to 0.15 ns to cover a gap between the flow's extraction and
       the sign-off's, but the flow reads less slack than the sign-off, so
       there is no such gap to cover.
     - Minor
     - The margin is kept against the spread of the sign-off's slack between
       nearly equal layouts (+1.041 and +1.134 ns in R12 and R14), and the
       plan and settings say so.
     - R24: the partition's slack at the flow's final stage, by class and at
       sign-off, side by side.
   * - DR-25
     - Release 1.3, spare use. The plan moved every unused NAND or AOI input
       to the tie-high. An AOI21 used as a NAND2 on A1 and A2 then has B1
       high and gives 0 for every input, and an OAI21 used as a NOR2 with B1
       left low gives 1 for every input.
     - Moderate
     - The plan gives the rule by term: an input of an AND term goes high,
       an input of an OR term stays low. Release 1.3's change uses all
       inputs of its AOI21.
     - Equivalence of the ECO'd top with the 1.3 RTL (eq-1-3).
   * - DR-26
     - Release 1.3, scan. The spare flops were ``sg13g2_dfrbpq_1``, without
       a scan input. A change that used one could never stitch it into a
       chain in metal, and the floorplan and scan check counted only flops
       with a scan input, so the lost coverage would have passed unseen.
     - Moderate
     - The spare flops are ``sg13g2_sdfrbpq_1`` with ``SCE`` and ``SCD``
       tied low. The check now fails on any register without a scan input
       and on a spare flop that drives logic or is scan-enabled off the
       chains. It failed on the first base, whose 30 spare flops had no
       scan input.
     - Floorplan and scan targets of both base levels and of the ECO'd top.
   * - DR-27
     - Release 1.3, SRAM figures. A read-data register 60 um from its pin
       carries 2.6 + 60 x 0.173 = 13.0 fF, over the 10 fF that the SRAM
       check allows, although placement allows 60 um.
     - Minor
     - The plan says that 10 fF allows about 43 um, and the check holds the
       load, not the distance. The registers sit within 28.4 um of their
       pins.
     - SRAM check after the partition's tree (1.2 and 1.3), floorplan
       check of the base's partition.
   * - DR-28
     - Release 1.3, timing of the change. The plan quoted the counter's
       slack from release 1.2's top (+3.031 ns), not from the base on which
       the change is made.
     - Minor
     - The plan quotes the base's figure and the change's estimated cost of
       about 1 ns.
     - The ECO stage's timing of the changed paths, and the sign-off of the
       ECO'd top.
   * - DR-29
     - Release 1.3, SRAM clock. The plan said that each SRAM clock pin gets
       a leaf of its own. In the first base each SRAM's two clock pins
       shared one leaf and the slew rose from 0.040 to 0.075 ns.
     - Minor
     - Nothing holds the leaves, so the plan says so, and the SRAM check
       reads the slew itself. In the base of record each pin has a leaf of
       its own again (0.054 ns at ``B_CLK``).
     - SRAM check after the base's tree, and ``flow/path_classes.tcl``.
   * - DR-30
     - Release 1.3, legalization. The plan said that legalizing the spares
       moves other cells by a few microns, but the first base moved cells by
       up to 11.4 um in the partition and 19.1 um at the top, and nothing
       bounded it.
     - Minor
     - The spare stage stops if a released cell moves more than 30 um or an
       SRAM read-data register moves at all. The base of record moved
       cells by 11.94 and 12.42 um at most and no read-data register.
     - The spare stage of both levels.
   * - DR-31
     - Release 1.3, keep-outs. The spare stage tested two corners of each
       cell against the keep-outs, so a cell across a keep-out's other
       corners passed, and a group moved out of a keep-out could land on
       the SRAM's side.
     - Minor
     - The stage tests the whole cell against each keep-out and moves a
       group past the edge away from the SRAM. No group needed to move.
     - The spare stage of the partition.
   * - DR-32
     - Release 1.3, ring clock. Every spare flop is on ``clk``, so a change
       in the ring node that needs a register must move a spare flop's clock
       onto a ``clk_ring`` leaf, an edit of that tree, which the plan said a
       change never needs.
     - Minor
     - The plan states the limit. No ring-node change is planned.
     - None: stated as a limit of the spare plan.
   * - DR-33
     - Release 1.3, spare reserve. With four groups, release 1.3's change
       used every NAND4 of the register file. A second saturating counter
       would find three NAND4 gates 170 to 340 um away and the fourth about
       3 mm away, about 533 fF on a cell whose limit is 0.3 pF.
     - Minor
     - The register file has a fifth group, and the plan says what it keeps
       after the change.
     - The spare table of the hand-off (handoff-1-3-spares).
   * - DR-34
     - Release 1.4, scope. The bank clears kept release 1.3's length. A
       1,024-deep bank cleared one address a cycle takes 1,024 cycles, but
       the interface and the model held ``s_axis_tready`` low 512 to 530
       cycles after ``rst_n`` and 512 after an abort, so the resets run sees
       ready still low at cycle 531.
     - Serious
     - The interface and the model give 1,024 to 1,042 cycles after
       ``rst_n`` and 1,024 cycles after an abort.
     - Bench of the derivative: the resets run (reset clear) and the
       framing run (clear after an abort) pass on the RTL and netlists in
       R34 and R35. The mutant that sweeps 512 addresses fails the bench
       (``make mutants-1-4``), and the top's unit bench checks the reset
       clear's length (``make unit-1-4``).
   * - DR-35
     - Release 1.4, scope. Two bench runs outlive their time limits. The
       34 x 34 workload takes about 521 us and the abort_limit run about
       590 ms of simulated time (65,535 aborts of 1,036 cycles), over the
       released 400 us and 400 ms, so ``FIGURE tile_cycles`` is never
       printed.
     - Moderate
     - The derivative's bench patch raises both limits.
     - Bench of the derivative: the workload run prints 19,632 cycles
       (goal 19,648) in R34 and R35. The abort_limit run passed once on the
       derivative's RTL outside ``make`` (65,540 aborts, 588 ms of
       simulated time).
   * - DR-36
     - Release 1.4, scope. Aborts "during the drain" cannot happen.
       ``s_axis_tready`` is low in the drain, so no beat is accepted and no
       framing error can be raised there.
     - Moderate
     - The bench breaks the framing in a tile's last frame, so that the
       1,024-cycle clear runs, and offers badly framed beats while
       ``s_axis_tready`` is low in the drain and in the clears, checking
       that none is accepted and nothing is flagged.
     - Bench of the derivative: the framing and aborts runs pass on the
       RTL and netlists in R34 and R35.
   * - DR-37
     - Release 1.4, scope. The read budget was optimistic. The 1024 x 32's
       slow clock to read data is 7.408 ns against the 512 x 32's 6.555 ns.
       With the 5% derate the released +1.134 ns becomes about +0.24 ns,
       and about +0.17 ns at 0.10 ns of clock slew and 10 fF of load, not
       the 0.3 ns first assumed.
     - Moderate
     - The plan uses these figures.
     - SRAM check after the partition's tree (0.081 ns, 6.5 fF), the
       read at placement (+0.318 ns, R31), and the partition's sign-off,
       whose worst setup path is the read at +0.354 ns (R34, and the
       release sign-off R35).
   * - DR-38
     - Release 1.4, scope. The ID's release field is split. Bits 15:8
       become the tile variant, so software that compares bits 15:0 with a
       release number reads 260.
     - Minor
     - The interface says so, and that bits 7:0 give the release.
     - Bench of the derivative: the ring run passes in R34 and R35, and mutants
       that reset ID to 0x445A0003 or FRAME_SIZE to a height of 18 fail
       it or the workload run (``make mutants-1-4``).
   * - DR-39
     - Release 1.4, SRAM read. The plan's sign-off column takes R14's
       +1.134 ns (the partition's worst path, whose clock slew and
       read-data load were not recorded) as if it had been measured at
       R24's 0.040 ns and 4.9 fF, and arrives at +0.19 ns at the SRAM
       check's limits. Without that point, the kit's tables give
       1.134 - 1.05 x (7.477 - 6.555) = +0.17 ns, the figure of DR-37,
       which the plan does not use.
     - Minor
     - The plan quotes +0.24 ns and +0.17 ns at sign-off, and gives its
       +0.28 and +0.24 ns as the flow's figures at R24's clock arrival
       (register 0.005 ns after its SRAM). Release 1.0's register was
       clocked 0.083 ns before its SRAM.
     - Routed read +0.355 ns at 0.065 ns of clock slew and 4.6 fF
       (R31, flow's extraction), and +0.354 ns at sign-off (R34 and R35),
       above both of the plan's figures.
   * - DR-40
     - Release 1.4, spares. With 60 um read-data keep-outs the 139.86 um
       channel leaves a strip of 19.86 um (five rows) between the facing
       keep-outs, and the bank accumulators' groups go there, two rows
       (7.56 um) at 8 um from one edge. In release 1.3's base partition the
       spare stage legalized each accumulator group over four rows
       (15.12 um). Spread so from 8 um, a group reaches 23.1 um, 3.3 um into
       the facing keep-out, and the stage stops.
     - Moderate
     - The partition's read-data keep-outs reach 45 um from the pins. That
       covers the 43 um of wire that the SRAM check's 10 fF allows (DR-27)
       and leaves 49.86 um (13 rows) between them. The stage still stops on
       any spare in a keep-out.
     - The spare stage of the derivative's partition: at 60 um it
       stopped on 21 spares in keep-outs, at 45 um it passed (R31).
   * - DR-41
     - Release 1.4, channel load. The plan fills the channel's 153,000 um2
       of rows with the accumulators, the crossbar and the hold buffers
       alone (72,591 um2, 47.4%). It leaves out the SRAMs' tie cells, which
       placement puts at the SRAM pins (7,461 um2 in R14, nearly all of it in
       the channel), and the clock buffers of the accumulators' flops (5,775 um2
       of tree in R14's channel). With them the channel holds about
       85,800 um2, or 56%, against a global placement density of 0.60, so
       little room is left in its middle for repair and spares (DR-40).
     - Minor
     - The plan counts them, and the channel's density is read at
       placement. Above 0.60 the channel widens: at 150 um the core is
       952.56 um high, the partition about 2.86:1 and the top about
       16.35 mm2, inside both die limits.
     - Placement of the derivative's partition: 51.7% of the core, every
       class positive. Global routing used 8.6% of the resources with no
       overflow, the tightest gcell at 76% (R31). The channel's own
       density was not read.
   * - DR-42
     - Release 1.4, edge margins. The SRAMs sit 15.31 um from the core's
       north and south edges, below DR-10's 20 to 40 um, and the plan does
       not say why DR-10 no longer applies. The released floorplan check
       holds 20 to 40 um, so the derivative's first floorplan check fails
       on the SRAM edge margin.
     - Minor
     - The margin itself is sound. It holds the SRAMs' 15 um keep-out and
       no rows, since no logic needs rows beyond the block's outer edges,
       and the strips over those edges are left to routing. The plan states
       the derivative's range (10 to 20 um) with this reason, and the
       floorplan check takes it for the derivative while releases 1.0 to
       1.3 keep 20 to 40 um.
     - Floorplan check of the derivative's partition (``make
       band-1-4-check``): passes with both margins at 15.3 um, once the
       check adds the row pitch to the top row (it read the north margin one
       row short at every release before).
   * - DR-43
     - Release 1.4, first synthesis. The plan takes the divider stage at
       -1.40 ns (``divisor_4`` to ``remainder_5``, against -1.10 ns in
       release 1.0's synthesis) for a difference between two runs of
       synthesis. Synthesis repeats exactly: the 32-row copy of the
       parameter proof gives release 1.0's 14,499 cells, 233,339 um2 and
       -1.098 ns again. The divider's RTL is unchanged, so the 0.3 ns, and
       the total negative slack of -197.6 ns against -120.6 ns, come from
       synthesizing it inside the derivative and stay on every run.
     - Minor
     - The plan gives that cause and judges the divider class at placement
       against release 1.0's +1.03 ns, with the bar of DR-44.
     - The divider class at the partition's placement, +0.357 ns, and
       +0.364 ns routed (R31).
   * - DR-44
     - Release 1.4, placement bar. The plan sends a read that "still falls
       short at placement" to useful skew and then to a changed floorplan,
       but gives no figure for falling short and no bar for the other
       classes. A read at +0.05 ns after repair, or a divider at -0.2 ns,
       could be taken either way.
     - Minor
     - The plan gives the bar by class at placement, with scan flops, clock
       gates, OCV and uncertainty in: every class within 5% of the period
       (-0.43 ns or better) before routing, and the SRAM read at +0.1 ns or
       more after the tree, as in section Speed grades (step 3), or the
       useful-skew stage runs.
     - Worst paths by class at placement in R31, all positive, the read
       first at +0.318 ns. The read stayed above +0.1 ns after the tree,
       so the useful-skew stage was not needed.
   * - DR-45
     - Release 1.4, partition bench. The partition's configuration
       (``designs/drz_band_t64.json``) runs release 1.0's eleven bench runs
       and leaves out ``+test=aborts``, which the partition configurations
       of releases 1.2 and 1.3 run. The partition's sign-off then never
       runs the 1,024-cycle clear of an aborted tile.
     - Moderate
     - The partition's configuration adds ``+test=aborts +seed=13``, as in
       release 1.3.
     - The partition's sign-off: the aborts run passes in its bench and
       in its gate simulation of the synthesized and routed netlists
       (R34, and the release sign-off R35).
   * - DR-46
     - Release 1.5, planted coupling fault. With the checkerboard's phase
       following the address, a fault <up;1> from word 301 (or 101) to
       word 100, or from bit 0 to bit 1, is also caught by the ascending
       elements of the checkerboard, so a controller whose descending
       elements run ascending would still report it and the sign-off fault
       would not be met.
     - Serious
     - The plan names the planted pair: the same bit at an even distance,
       victim 100 and aggressor 300, equal in both backgrounds.
     - Sign-off bench run ``stalls`` seed 12 with the fault in word 100
       from word 300, and the sign-off fault that runs the descending
       elements ascending. ``make mbist-faults-1-5-bad``.
   * - DR-47
     - Release 1.5, interface. A start taken during the drain (last pixel
       beat on edge E, start at E+100) sets busy while beats still leave
       until E+531, against the rule that ``m_axis_tvalid`` is low while
       busy.
     - Moderate
     - The rule holds from the edge on which the run begins until done.
       The interface says that busy can be set while the last tile drains.
     - ``make mbist-modes-1-5``: starts during the drain and in the 19
       cycles after its last issue, every beat out.
   * - DR-48
     - Release 1.5, run length. The interface gave no figure for a run.
     - Moderate
     - 10,760 cycles from the edge on which the run begins to the edge on
       which done rises, derived edge by edge in the plan and stated once in
       the interface notes.
     - Sign-off bench: ``bench_mbist_cycles`` = 10,760, against the goal
       of 16,384.
   * - DR-49
     - Release 1.5, fault claims. The plan claimed address-decoder faults
       with no word or two words for one address, inversion and state
       coupling, and physical neighbours in the checkerboard, none of which
       the bench plants. The kit does not give the macro's map from
       address and bit to row and column.
     - Moderate
     - The plan claims only the faults that the bench plants (stuck-at,
       transition, two addresses on one word, idempotent coupling between
       words above and below, adjacent and apart, and a coupling between
       neighbouring bits of a word acting once the word is written) and no
       physical adjacency.
     - ``make mbist-faults-1-5``: each fault kind in each of the 16 banks
       sets fail and exactly its bank's bit in the map.
   * - DR-50
     - Release 1.5, test pins. ``A_BIST_BM`` tied low, as in every earlier
       release, masks every test write, so r1 reads 0 and all 16 banks
       fail. The plan also counted 1,024 freed ties (58 pins a macro are
       freed, 232 a partition) and no hold delay cells on the test address
       and data pins, which need about 1 ns of hold at the slow corner.
     - Serious
     - A table of the test pins, with ``A_BIST_BM`` tied high. The estimate
       counts the freed ties and the hold cells. The controller came out at
       43 flops (R37), so the estimate of 300 flops was too high.
     - Fault-free runs of the sign-off bench (no fail) on RTL and both
       netlists. Hold at sign-off of the partition.
   * - DR-51
     - Release 1.5, starts in mid-run. The specification takes any start
       that is not written while CONTROL[0] is 1 or a tile is in progress,
       so a start in mid-run would restart or disturb the run.
     - Moderate
     - Refused, with MBIST_STATUS[3], and listed in the plan as a deviation
       from the specification with its reason.
     - ``make mbist-modes-1-5``: start written in mid-run with CONTROL[0]
       clear is refused and the run's figures are its own.
   * - DR-52
     - Release 1.5, procedure. A refusal left set from an earlier start
       reads together with busy, and the two rules of step 4 contradict.
     - Minor
     - Step 3 clears bit 3 before the start is written.
     - Interface notes, Procedure.
   * - DR-53
     - Release 1.5, fail map. The map did not say which macro a bit names.
     - Minor
     - Band b is ``u_band<b>`` and bank k the macro of row parity k / 2 and
       column parity k % 2, with its instance path.
     - ``make mbist-faults-1-5`` plants a fault in each of the 16 macros by
       that path.
   * - DR-54
     - Release 1.5, power. The plan gave no figure for a run.
     - Minor
     - Estimates from the kit's typical Liberty: 4.5 mW a macro during a
       run against 9.0 mW for a read and a write a cycle.
     - Power and IR checks on a run's activity at both levels.
   * - DR-55
     - Release 1.5, scope: a read of address n+1 on the edge of the write
       of n returns the old word and hides address-decoder and coupling
       faults between neighbours.
     - Serious
     - A read-write element takes two edges an address, read then write,
       and no edge reads and writes one address.
     - The macro model's assertions on every run. Faults with the
       aggressor next to the victim, above and below, in
       ``make mbist-faults-1-5``.
   * - DR-56
     - Release 1.5, scope: a start during a drain or clear sweep would let
       the test ports meet functional accesses.
     - Serious
     - A taken start waits until no sweep runs and no drain operation is in
       flight.
     - ``make mbist-modes-1-5``: starts during the drain, the clear after an
       abort and the clear after ``rst_n``, every beat out, and the macro
       model's assertion of no functional access while the test enable is
       high.
   * - DR-57
     - Release 1.5, scope: a start in the 19 cycles after the drain's last
       issue would begin while drained beats are still in the partitions.
     - Serious
     - The sequencer counts 19 edges after the last drain issue and waits
       for ``s_axis_tready`` low.
     - ``make mbist-modes-1-5``: a start in each of the 19 cycles, every
       beat of the tile out.
   * - DR-58
     - Release 1.5, scope: the enables' guard cycles. A memory enable high
       on the edge of a test-enable change, or on the edge after it, breaks
       the macro's datasheet rule.
     - Serious
     - The enable changes right after an edge with both memory enables low
       on that edge and the next.
     - The macro model's assertion on every run, RTL and netlists.
   * - DR-59
     - Release 1.5, scope: the sign-off bench's planted faults. A bench that
       plants no fault cannot tell a controller whose compare never fails.
     - Serious
     - Two planted-fault runs in the sign-off bench (a stuck-at cell and
       the coupling of DR-46) and two sign-off faults.
     - The sign-off's faults check of ``drz_top_1_5``.
   * - DR-60
     - Release 1.6, scope: release 1.5's mutant 9 fixes the checkerboard's
       phase of the odd bits only, so even words hold 0xFFFFFFFF and odd
       words 0xAAAAAAAA in its first phase, while the even bits keep the
       address's phase as in the design. A planted fault that needs the
       address-phased checkerboard on an even bit is caught under the
       mutant too, so it cannot kill it.
     - Moderate
     - The fault ``checker_odd`` sits on an odd bit b of an even word W
       and inverts it while it holds 0 and bit b of W - 1 and W + 1 both
       hold 1. Only the design's checkerboard meets that condition, in its
       closing r0 element, and the plan now claims the fault.
     - ``make mbist-faults-1-6`` (the fault in each of the 16 banks),
       ``make mutants-1-5`` and ``make mutants-1-6`` (mutant 9 against a
       ``checker_odd`` run). Run: 753 of 753 fault runs pass, and mutant 9
       is killed by that run in both releases (28 of 28 and 36 of 36).
   * - DR-61
     - Release 1.6, scope: release 1.5 argued the mutant that ignores
       ``test_mode`` on the test enable as covered by the scan runs. Those
       run on scan-inserted netlists made from the unchanged RTL, and every
       run of the mutant runner holds ``test_mode`` low, so no run ever
       carries the mutant, although it would let scan shift and capture
       switch a macro from its functional pins to its test port.
     - Moderate
     - An RTL run in the mutant runner's own bench raises ``test_mode`` in
       mid-run with the enable register at 1, or forces the controller's
       registers to ones, and requires every macro's ``A_BIST_EN`` and
       ``B_BIST_EN`` low while it is high.
     - ``make mutants-1-5`` and ``make mutants-1-6``, on each mutant and
       on the clean design. Run: the clean design passes, and the mutant
       is killed in both releases, along with six others in release
       1.5.
   * - DR-62
     - Release 1.6, scope: the top keeps release 1.4's outline, whose
       stack of 2,767.2 um partitions fills the core between two columns
       of exactly 605.76 um. At the locked partition width of 2,845.76 um,
       the stack and two such columns need 4,057.3 um against a core
       3,978.72 um wide.
     - Serious
     - Each column narrows by half the partition's growth, to 598.56 um at
       first synthesis and 566.48 um at the locked width. The plan checks
       the facing regions (120 um deep, 5 um off the stack) and the top's
       cells (about 2% of the columns) at that width, against release
       1.5's top with 560.16 um columns.
     - Layout of the top of release 1.6 (``make layout-1-6-top``) and the
       sign-off's frozen table (outline, ports, pins and pin order). Run:
       R45 and R47 place and route with 598.56 um columns, and R48's
       frozen table finds 0 changes in each item.
   * - DR-63
     - Release 1.6, scope: CI is already over its 20-minute aim. Its last
       whole rehearsal passed 22 steps in 21 min 16 s, and the three steps
       added since passed on their own in 23 min, with no whole rehearsal.
       Release 1.6 adds function sign-offs and mutants whose self-test
       runs are twice as long.
     - Moderate
     - The whole of CI is rehearsed in a clean clone with an empty home
       folder with release 1.6's steps. If it is over the aim, steps of
       frozen releases move to ``make signoff``, which runs them all, and
       the README says which and why.
     - CI rehearsal with release 1.6's steps. Run: 26 min 26 s in a clean
       clone of 13c1314, so the frozen releases' function sign-offs, unit
       benches and mutants moved to ``make signoff``, and release 1.6's two
       function sign-offs run side by side (README, Building). Rehearsed
       again on 0d46638: 16 of 16 steps in 18 min 23 s.
   * - DR-64
     - Release 1.6, scope: a start taken on a drain's first issue waits
       1,043 cycles for the drain and its flight, so done comes 22,555
       cycles after it. Release 1.5's bench polls MBIST_STATUS 60 times,
       300 cycles and a ring read of about 76 cycles apart, which spans
       about 22,560 cycles, within 0.5% of that wait, so the loop can give
       up before done.
     - Moderate
     - The bench polls 90 times, at least 33,600 cycles, 49% more than
       that wait, as derived from the plan's run length.
     - The sign-off bench of ``drz_top_t64_1_6``, with a start taken at
       the drain's first issue. Run in part: R48's bench passes, and the
       earliest start that a run takes over the ring, 76 issues into a
       drain, needed 59 polls. No run takes one on the first issue.
   * - DR-65
     - Release 1.6, channel load. The plan estimates the channel at 60 to
       63% of its rows with the controller, its region and the hold cells,
       above the partition's global placement density of 0.60. DR-41 meets
       that case by widening the channel to 150 um, with a core 952.56 um
       high, but release 1.6 must keep 948.78 um so that four partitions
       still stack in release 1.4's frozen die. The plan names no other
       remedy, so a channel over 0.60 at placement has no planned way out.
     - Moderate
     - The plan gives the remedy at the kept height and its bar: above a
       channel load of 0.60 at placement, each SRAM pair moves one row
       toward its core edge (margins of 11.53 um, a channel of 147.42 um,
       about 58%), and failing that the controller's region moves to the
       block's east mouth. ``make channel-1-6`` reads the load from the
       placed partition and stops above 0.60. It was not needed: 0.588 at
       placement, 0.633 routed with the tree and hold cells, no overflow.
     - ``make channel-1-6`` on R44's layout (R47), and its bad case
       ``make channel-1-6-bad`` (15,052 um2 of cells moved into the
       channel, load 0.685).
   * - DR-66
     - Release 1.6, top placement. The plan says that the top's flow
       removes the cause of the cells that global placement leaves over the
       partitions, but not how. R33 found that no region, blockage, padding
       or density removes them, and that turning off global placement's own
       repair hands the same far moves to placement repair (2,051 um). The
       plan's figure of 1,608 um is the farthest move of global placement
       legalized alone. The flow's own placement repair moved a cell
       2,062 um in R33, for a second cause (repair buffers joining a facing
       group), and 15 of the 83 cells were input registers of bands 2 and 3,
       not buffers. A flow with global placement's repair turned off can
       therefore report a move under 1,608 um and keep every far move of
       R33.
     - Moderate
     - The plan names the method. Global placement keeps its own repair,
       and its buffers over the stack (the partitions and the channels
       between them) are taken out once it ends. Placement repair cuts the
       facing groups back to their registers before each legalization.
       Each stage stops on any cell over the stack, global placement by a
       cell's middle and placement repair after legalization by any
       overlap. The largest legalization move is 126.9 um, against R33's
       1,608 um and 2,062 um.
     - The top's layout of R47 (45 buffers taken out, none left, 0 cells
       over the stack after legalization), ``make global-place-1-6-bad``
       and ``make place-repair-1-6-bad`` (a register fixed over
       ``u_band1``).
   * - DR-67
     - Release 1.6, the top's core reset synchronizer. The plan takes
       release 1.4's held ``test_mode`` tree but not release 1.5's region
       for the synchronizer and its test bypass mux. In release 1.4's top
       global placement put them in the east column, and one
       ``sg13g2_buf_16`` drove ``test_mode`` across a channel at 2.293 ns
       against 2.507 ns (R33). In release 1.5's top a changed netlist moved
       them there as well, and the held-port stage stopped at 5.349 ns
       (R39). Release 1.6's top netlist changes again, so their place is
       left to chance.
     - Moderate
     - The top's first layout had no such region (R45), and the
       synchronizer sat in the west column by chance, 470 to 870 um north
       of the stack's middle. The top now takes release 1.5's region for
       the synchronizer and its mux, beside the west facing regions at the
       stack's middle height, and the plan says so. The floorplan stage
       stops unless exactly one ``test_mode`` load takes a synchronizer
       register.
     - The top laid out again from its floorplan (R47): the synchronizer and
       its mux at x = 462 to 478 um and y = 1,998 to 2,002 um, worst slew
       0.949 ns on the ``test_mode`` tree and 0.362 ns on the reset tree
       (``make resets-1-6-top``), reset recovery +1.713 ns at placement
       and +3.032 ns routed, ``signoff --only timing,frozen`` pass.
       ``make floorplan-1-6-bad`` (registers that no ``test_mode`` mux
       reads).
   * - DR-68
     - Release 1.6, test enables. The SRAM check bounds each enable's
       latest arrival only. The last test read reaches the macros on
       B+20,483 and the enables fall after B+20,484. An enable that reached
       a macro before the macro's own edge B+20,484 would change right after
       the last read, against the datasheet's rule, and nothing times that
       case, because the enables have no arc. A timing probe of release
       1.5's routed partition (extracted, fast corner) gave 0.378 ns between
       the earliest enable arrival and the latest test clock arrival at
       ``g_bank[0]``, so the rule held there by placement and not by a check.
     - Minor
     - The SRAM check also bounds each enable's earliest arrival from
       below by the latest arrival of its port's test clock at the
       launching edge, at every corner, and its bad case gains a macro
       whose port A clock pins sit behind one chain, which this bound alone
       fails.
     - ``make sram-check-1-6-bad`` (the early enable fails by 0.601 ns at
       the fast corner, its clock pins pass every other item) and the SRAM
       check on the partition's tree (0.439 ns) and on the routed partition
       (``make sram-check-1-6-routed``, 0.384 ns at the fast corner), R47.
   * - DR-69
     - Release 1.6, IR drop of a run. The plan scales release 1.4's drops
       by power and expects about half of them. Release 1.5's measurements
       disagree. During a run, at 57% of the workload's power, its
       partition dropped 0.040% against 0.031% on the workload, and its top
       0.139% against 0.177% (R42, and "Drizzle stacker integration,
       release 1.5", section Power).
     - Minor
     - The plan takes release 1.5's measured ratios of run to workload
       (1.29 in the partition, 0.79 in the top), which give about 0.041% and
       0.14% on release 1.4's figures, as estimates, far inside 1.5% a
       level.
     - Power and IR checks of both levels on the activity of one run. To be
       run.
   * - DR-70
     - Release 1.6, test nets. The plan puts the test pins 320 to 385 um
       from the controller and gives every test net a span of 770 um. That
       holds for the control and address pins, which the macro's LEF places
       311.7 to 373.8 um along the pin edge. The 32 ``A_BIST_DIN`` pins lie
       11.5 to 674.0 um along it, so each of the two write-data nets reaches
       64 pins over about 1,370 x 140 um, with about 250 fF of pins alone,
       and needs a buffer tree beside the delay cells for its hold
       requirement of 0.98 ns at the slow corner.
     - Minor
     - The plan gives the write-data nets their reach (64 pins over about
       1,370 x 140 um, about 250 fF) and counts their buffer trees with the
       hold cells in the channel's load. R44's routed partition holds 24
       and 25 buffers, inverters and delay cells on the two trees.
     - The test write class at placement (+6.583 ns) and routed (+5.763 ns,
       ``u_mbist.odd_bits`` to ``A_BIST_DIN[1]`` of ``g_bank[2]``) and hold
       at the partition's timing sign-off (+0.059 ns), R44. The channel's
       load with the trees, 0.633 routed (R47).
   * - DR-71
     - Release 1.6, size of the top. The plan expects about 3,700 routed
       cells in the top. Release 1.4's routed top had 4,031 (R33) and
       release 1.5's 3,983 (R42), and scaled by the synthesized cells (1,656
       against 1,559) release 1.6's comes to about 4,300. The area beside it
       (89,800 um2) is scaled from R33 already.
     - Minor
     - The plan estimates about 4,300 cells, against the ceiling of 20,000,
       and gives the routed counts.
     - Cell count of release 1.6's routed top: 4,173 in its first layout
       (R45) and 4,140 in the layout of record (R47).

Several budgets and cases were recomputed without finding a fault: the SRAM
read at the slow corner with each read-data register within about 100 um of
its pin, the one-cycle accumulate, the port budgets with registers at the
pins, both latencies, the partition core and the top outline, the scan chain
lengths, and the IR split with TopMetal2 fed at both ends. Ring accesses at
the least spacing, the tile period at W = H = 1, the header hand-over between
frames of one pixel, a configuration write meeting a tile start, and the
release of ``rst_n`` one cycle apart in the top and a partition also hold.
The grid's current density is not computed here and is checked on the
routed layout.

Release 1.1 (DR-16 to DR-18) was reviewed in the same way, against the
specification and the change alone. Each framing-error kind, two errors in
one beat and an abort on the last pixel of a tile counted exactly once, and
a drained tile not at all. The planned netlist edit gave the patched RTL's
read value at all 128 addresses over 20,000 random register states, the
chains stay near 234 flops, and the incrementer's carry chain of about 3 ns
fits the period. Whether the new flops found enough free leaf loads, and
hold on the released flops whose leaves gain a load, were left to the
layout.

Release 1.2 (DR-19 to DR-24) was reviewed against the specification, the
speed grade's budget and plan and its constraints. The tile time at 130 MHz,
every slack shift in the budget, the SRAM read at the released operating
point, the 130 MHz constraint files line by line against the released ones,
the outline from an unchanged netlist, utilization, IR drop scaled to the
new frequency (an estimate), the port skew bound, hold and the scan links,
and the top's classes all held.

Release 1.3 (DR-25 to DR-33) was reviewed against the specification, the
spare plan and the change's plan, with the base's first layout at hand.
The group's area and count, the utilization with spares, the tie fanout
(8, 8, 8 and 4 inputs on the tie-low cells of the first group mix), the
spare flops' clock and reset, the change's logic (exactly two loads of the
abort event in the counter, and ID bit 0's old input at 0 at address 0
over 3,000 random register states), the bound of 48 rerouted nets (45 by
the base's tie order) and the SRAM figures against the kit's tables all
held. Hold on the count registers' scan links and the timing of the changed
paths were left to the layout.

Release 1.5 (DR-46 to DR-59) was reviewed against the specification, the
released design and the macro's Liberty and model, with a small March C-
model to try the planted faults. The cycle count of a background (5,120)
and of the two (10,240), the enable sequence against the datasheet's rule,
the 50 ps bound of the test clock against release 1.0's read slack, the
test pins gated by ``test_mode`` in shift and capture, chains of about
326 flops, ``rst_n`` in mid-run, the 19-cycle wait and the outline
(2,303.7 um at most, inside release 1.1's top) all held.

Release 1.4 (DR-34 to DR-45) was reviewed in two steps. The scope (DR-34 to
DR-38) was checked against the specification, the interface and the
released floorplan before the work began. The plan's section on the
derivative (DR-39 to DR-45) was then checked against the specification, the
released sections it builds on, the locked limits, the sign-off
configurations, the RTL patch and the kit's LEF and Liberty views of the
1024 x 32, with every figure computed again. The die areas held: the
partition at 2,767.2 x 948.78 um (249 rows, a 139.86 um channel, 15.31 um
margins, 5,745 sites, 2.93:1) is 2,625,464 um2, 1.3% under its limit, and
the top at 3,997.92 x 3,999.24 um is 15,988,600 um2, 4.8% under. The
headroom is enough, because the floorplan sizes the die from the
synthesized area, so placed growth moves only the utilization, and the
partition's limit is reached only at 248,650 um2 of synthesized cells (6.1%
more) and the top's at partitions 974 um high. The two rejected
arrangements (2.1:1, and 2,802 um of SRAMs in a row) held too. In the kit's
tables the 1024 x 32 reads 0.895 to 0.905 ns later with the derate at every
point the plan quotes, its setup and hold on every input are those of the
512 x 32 within 4 ps, and its pins lie at the same places, with the four
tenth address pins added in the middle of the edge. The tile period (19,632
cycles against 19,648), the halo (11.4% against 16.3%), the bank and drain
addresses, the clip range, the ID fields and 260, the clear lengths, the
chains (291, 225 or 226, and 136 flops), the spare counts (15 and 10
groups, 0.15 points of utilization) and the top's pins (release 1.1's ports,
edges and order, band b's 68 east pins in 714 um of 948.78 um) all held.
About 140 long nets cross the block's middle in the channel, the crossbar's
outputs to the eastern banks and the drained words of the western banks,
against 333 Metal3 tracks alone. The 1024 x 32 wrapper differs from the
512 x 32 one only in the macro's name and four address widths, so the plan
is right that the derivative's own equivalence, which compares macro
inputs, and its bench on the kit's model cover it. Scaled from R14 and R16
for a read energy 34% above the 512 x 32's at typical and straps about a
fifth longer, the IR drop stays far inside 1.5% per level (an estimate).
The layouts gave 0.032% at the partition and 0.181% at the top, 0.213% in
all (R34, and the summed check in R35).
Congestion in the channel, the divider after repair and hold at the write
pins were left to the layout.

Release 1.6's scope was reviewed before the work began, and its findings
are DR-60 to DR-64. Each row names the run that covers it and what that
run gave.
