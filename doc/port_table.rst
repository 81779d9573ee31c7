==========
Port table
==========

The stacker was shipped on sky130 at 80 MHz and is ported to IHP SG13G2 at
115 MHz with the same RTL. Kit cells appear only in the two wrappers,
``drz_sram_512x32`` and ``drz_clock_gate``, which have one version for each
kit (``rtl/ihp`` and ``rtl/sky130``). The sky130 build is synthesized only, at
the shipping 12.5 ns, as the reference whose netlist must run the sustained
workload with output bit- and cycle-identical to the IHP netlist's.

Memory
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - sky130 reference
     - IHP SG13G2
   * - Macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Ports
     - Port 0 read and write, port 1 read. Port 0 is used to write only.
     - Port A and port B, each read and write. A writes, B reads.
   * - Size
     - 683.10 x 416.54 um
     - 685.49 x 219.77 um
   * - Timing views
     - Typical only (1.8 V, 25 C)
     - Slow (1.08 V, 125 C), typical, fast (1.32 V, -55 C)
   * - Reason
     - Shipped design
     - Same 512 x 32 organization with an independent write port and read
       port, so one read-modify-write per cycle still fits and the wrapper
       keeps the one-cycle read

The pins map as follows. Both clocks are ``clk`` on both kits.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Function
     - sky130 pin
     - IHP pin
     - Reason
   * - Write clock
     - ``clk0``
     - ``A_CLK``
     -
   * - Write select
     - ``csb0``, active low, from ``write_enable``
     - ``A_MEN`` and ``A_WEN``, active high, from ``write_enable``
     - IHP selects and enables with separate active-high pins
   * - Port 0 or A direction
     - ``web0`` tied to 0 (write)
     - ``A_REN`` tied to 0
     - Port A never reads
   * - Write mask
     - ``wmask0[3:0]`` tied to all ones (byte mask)
     - ``A_BM[31:0]`` tied to all ones (bit mask)
     - Whole words are written
   * - Write address
     - ``addr0[8:0]``
     - ``A_ADDR[8:0]``
     -
   * - Write data
     - ``din0[31:0]``
     - ``A_DIN[31:0]``
     -
   * - Port 0 or A read data
     - ``dout0[31:0]`` open
     - ``A_DOUT[31:0]`` open
     - Not used
   * - Read clock
     - ``clk1``
     - ``B_CLK``
     -
   * - Read select
     - ``csb1``, active low, from ``read_enable``
     - ``B_MEN`` and ``B_REN``, active high, from ``read_enable``
     - As for the write select
   * - Read address
     - ``addr1[8:0]``
     - ``B_ADDR[8:0]``
     -
   * - Read data
     - ``dout1[31:0]``
     - ``B_DOUT[31:0]``
     -
   * - Port B write inputs
     - None
     - ``B_WEN`` tied to 0, ``B_DIN`` and ``B_BM`` tied to 0
     - Port B never writes
   * - Delay setting
     - None
     - ``A_DLY`` and ``B_DLY`` tied to 1
     - The kit's datasheet makes 1 mandatory for these internal timing
       inputs
   * - BIST inputs
     - None
     - ``A_BIST_*`` and ``B_BIST_*`` tied to 0
     - ``*_BIST_EN`` low selects the functional pins, and the design has no
       memory BIST
   * - Supply
     - ``vccd1``
     - ``VDD!`` (periphery) and ``VDDARRAY!`` (array)
     - Both IHP supplies join the core supply
   * - Ground
     - ``vssd1``
     - ``VSS!``
     -

Neither macro guarantees the result of a read and a write to the same
address on the same edge. The bank accumulator forwards the last two writes,
so the design depends on neither macro's behaviour there.

Clock gate
==========

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Function
     - sky130 reference
     - IHP SG13G2
     - Reason
   * - Clock gate with test enable
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - Both are latch-based gates for rising-edge flops with a scan enable
       that overrides the gate. The pins keep their names (``CLK``,
       ``GATE``, ``SCE``, ``GCLK``).

Constraints
===========

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Constraint
     - sky130 reference
     - IHP SG13G2
     - Reason
   * - ``clk`` period, func
     - 12.5 ns (80 MHz)
     - 8.695 ns (115 MHz)
     - The reference is synthesized at its shipping frequency only. IHP
       meets the specification's 115 MHz.
   * - ``clk_ring`` period
     - 40 ns
     - 40 ns, func and shift
     - The ring stays at 25 MHz, asynchronous to ``clk``
   * - Shift mode
     - Not constrained
     - 40 ns on ``clk`` and ``clk_ring``, ``scan_en`` and ``test_mode``
       at 1
     - Scan is inserted in the IHP layout only, and shifts at 25 MHz
   * - Uncertainty
     - Setup 0.25 ns, hold 0.05 ns
     - Setup 0.25 ns, hold 0.05 ns
     - Unchanged
   * - On-chip variation
     - 5% early and late on cells and nets, 10% on the SRAM
     - 5% early and late on cells and nets
     - The sky130 SRAM has a typical view only
   * - West stream budget (``s_axis_*`` in, ``s_axis_tready`` out)
     - 3.7 ns max, 0 ns min
     - 3.7 ns max, 0 ns min
     - Same DMA path across the die
   * - East stream budget (``m_axis_*`` out)
     - 3.3 ns max, 0 ns min
     - 3.3 ns max, 0 ns min
     - Same adjacent compressor
   * - Ring budget (``ring_*``)
     - 16 ns max, 0 ns min
     - 16 ns max, 0 ns min
     - Same ring clock
   * - Partition ports (``in_*``, ``out_*``)
     - 40% of the period outside
     - 40% of the period outside
     - The split between the levels scales with the period
   * - Driving cell
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - The kit's four-times buffer
   * - Port load
     - 20 fF
     - 20 fF
     - Unchanged
   * - Corners
     - Cells at ``ss_100C_1v60`` for synthesis, SRAM at typical
     - Slow 1.08 V 125 C for setup and hold, fast 1.32 V -40 C for hold
       (SRAM -55 C), typical for slew
     - The specification's targets are at the slow corner, with hold at
       fast too
   * - Routing layers
     - None (not laid out)
     - Partition signals Metal1 to Metal5, grid Metal5 and TopMetal1. Top
       signals Metal1 to TopMetal1, grid TopMetal2.
     - The specification's layers for IHP
   * - SRAM supply pins
     - ``vccd1``, ``vssd1`` on met3 and met4 rings
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` on vertical Metal4 stripes
     - Joined by Metal5 straps across each SRAM
   * - Static IR drop
     - None (not laid out)
     - 1.5% within a partition and 1.5% in the top's grid
     - The specification's 3% per rail, split because the levels' drops
       add

Cell counts and area
====================

Synthesized at F = 10 with the register-keeping policy, before scan, clock
tree and repair (``make synth-band synth-top synth-sky130`` at commit
073960a). The top's figures are its own cells, with the four partitions as
instances. Areas are standard-cell area, and the SRAM area is given apart.
The sky130 SRAM area is that of its abstract.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 16 20

   * - Level and kit
     - Cells
     - Without buffers and ties
     - Flops
     - Cell area (um2)
     - SRAM area (um2)
   * - IHP partition
     - 14,499
     - 14,232
     - 2,307
     - 233,339
     - 602,601 (4)
   * - IHP top, own cells
     - 1,474
     - 1,452
     - 791
     - 45,226
     - none
   * - sky130 partition
     - 11,301
     - 11,291
     - 2,307
     - 112,176
     - 1,138,154 (4)
   * - sky130 top, own cells
     - 1,386
     - 1,380
     - 791
     - 22,228
     - none

The trial synthesis that set F gave 13,359 cells for the IHP partition at
F = 8, 13,753 at F = 9 and 14,469 at F = 10. After scan, clock tree, repair,
antenna diodes and tie cells, the routed IHP partition has 17,737 placed
cells (run R14) and the top 3,575 of its own (run R16), fill cells not
counted. The placed total is 4 x 17,737 + 3,575 = 74,523, which is the
design's planned size of about 74,500 at F = 10 and 4.5% under the first
estimate of 78,000. F = 10 is the width that comes nearest to that estimate.
The partition is near its first estimate of 17,000 cells and the top's own
logic well under its 10,000. "Drizzle stacker design", section Size, gives
the placed cells of both levels by unit.

Release 1.1
-----------

Release 1.1 adds ABORT_COUNT to the top's register file. Synthesized from
the patched RTL with the same script (``make eco-synth`` and ``make
compare-sky130-eco``, commit 3d43b69), the top's own cells grow as follows.
The partition does not change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top's own cells
     - Release 1.0
     - Release 1.1
     - Change
     - Change in area (um2)
   * - IHP, synthesized
     - 1,474
     - 1,538
     - +64 (16 flops)
     - +1,326
   * - sky130, synthesized
     - 1,386
     - 1,438
     - +52 (16 flops)
     - +649
   * - IHP, placed by the ECO
     - 3,575
     - 3,648
     - +73 (16 scan flops)
     - +1,680

The placed change is the ECO's own netlist edit, not the synthesized one:
16 scan flops, 16 XOR and 15 AND gates of the incrementer, 7 decode and
select gates, 18 read multiplexer gates and one buffer that gives an address
bit room for more loads (``make eco-cells``, run R20). No released cell was
removed, moved or resized.

