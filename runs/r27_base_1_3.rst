================================================
R27: release 1.3's base, both levels with spares
================================================

The base of release 1.3 is release 1.2's placement of each level with the
plan's spare groups added by the spare stage, then the released scripts
from the clock tree to the views (``make layout-1-3``). Each level took
about 25 s on four threads.

First base
==========

The first base was laid out while the spare stage's script was being
written, before the plan was committed (611a0bc), with the settings that
then went into commit afa84eb. It had plain ``sg13g2_dfrbpq_1`` spare
flops and four groups in the register file, as the plan first had them. It routed clean at both levels, and
a partial sign-off of its partition (structure, placement, equiv, frozen,
rtl, electrical) passed, which showed that the spares need no entry in the
configuration. The change of R28 was made on it too. The review of the plan
then found that a used spare flop could never join a scan chain and that
the floorplan and scan check could not see it (DR-26), that the change took
every NAND4 of the register file (DR-33), and that nothing bounded how far
legalization moved released cells (DR-30). With the new register check the
floorplan and scan check failed on this base::

    FAIL registers              30 registers without a scan input ['spare_bank_acc_0_flop_free', ...]

It was replaced by the base of record below.

Base of record
==============

Commit cc43168, after the plan and its review: scan spare flops with their
scan pins tied low, five groups in the register file, and legalization
bounded. The whole sign-offs below ran on the inputs of commits d4f8cc1
(partition) and 229e8a6 (top), which add no change to the layouts. The
spare stage reports::

    spares: 15 groups, 255 cells
    spares: released cells moved 11.94 um at most (rebuffer1050), 0 read-data registers moved
    spares: 10 groups, 170 cells
    spares: released cells moved 12.42 um at most (_1390_), 0 read-data registers moved

and the SRAM check after the partition's tree::

    sram check: worst clock slew 0.056 ns (limit 0.100), worst read-data load 6.5 fF (limit 10.0)

The pattern was judged at placement against release 1.2's placement, both
timed with ideal clocks and estimated wires (``make band-1-3-place-paths``,
slow corner). Every class kept its slack but two, which lost 0.008 ns:

.. list-table:: Worst setup slack by class at placement, partition (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.2
     - Base
     - Change
   * - SRAM port B read
     - +0.206
     - +0.206
     - 0.000
   * - Read-modify-write from ``read_data``
     - +1.044
     - +1.044
     - 0.000
   * - Divider
     - +0.317
     - +0.317
     - 0.000
   * - Overlap
     - +0.477
     - +0.477
     - 0.000
   * - Coordinates
     - +0.741
     - +0.733
     - -0.008
   * - Crossbar
     - +3.347
     - +3.339
     - -0.008

After the tree, repair and routing the classes moved by up to 0.3 ns either
way, as layouts of one netlist do (``make paths-1-3-compare``, the flow's
extraction at slow)::

    class                  1.2       1.3   change
    sram_read_b          0.178     0.166   -0.012
    from_read_data       0.661     0.397   -0.264
    divider              0.146     0.079   -0.067
    overlap              0.480     0.293   -0.187
    coordinates          0.702     0.549   -0.153
    SRAM read, 1.3: clock slew 0.054 ns at B_CLK, 5.0 fF on the read data, register clocked 0.014 ns after the SRAM

The whole sign-off of each level then ran with ``--record``, and both
passed with the frozen ports, pins, pin order and outline of release 1.2::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS drz_band_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS drz_top_1_3: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: Sign-off figures, release 1.2 (R24) and the base
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition 1.2
     - Partition base
     - Top 1.2
     - Top base
   * - Setup, func, slow (ns)
     - +0.179
     - +0.159
     - +1.303
     - +1.227
   * - Hold, fast (ns)
     - +0.065
     - +0.071
     - +0.114
     - +0.078
   * - Placed cells
     - 17,964
     - 18,203
     - 3,498
     - 3,586
   * - Cell area (um2)
     - 298,235
     - 301,842
     - 77,119
     - 77,787
   * - Power on the workload, typical (mW)
     - 39.29
     - 39.20
     - 162.13
     - 161.56
   * - IR drop, VDD
     - 0.045%
     - 0.039%
     - 0.169%
     - 0.197%

The partition's worst setup path is the SRAM read of ``g_bank[0]`` into
``read_data[4]``, +0.159 ns, 0.020 ns less than release 1.2's; hold is the
write data into port A of the same SRAM. The top's worst setup path is
still ``s_axis_tuser`` into the sequencer (+1.227 ns) and its worst hold
``s_axis_tdata[18]`` into the stream input register (+0.078 ns). The base
has 239 and 88 cells more than release 1.2 at the two levels: 255 and 170
spare and tie cells, less what repair and the tree placed differently.

The floorplan and scan check passes on both levels: utilization 52.0% at
placement, 2,307 and 807 scan flops on their chains, no register without a
scan input, and 30 and 20 spare flops off the chains, unused. The chains
keep release 1.2's order (``make handoff-1-3-chains``).

Not run here: the kit's extra DRC rules on the partition (left out of
whole runs over 10,000 cells, as at every release).
