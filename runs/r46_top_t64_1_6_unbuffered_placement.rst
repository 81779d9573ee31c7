=================================================================
R46: release 1.6's top, global placement without its own repair
=================================================================

A failed attempt at the cells that global placement leaves over the
partitions (R33), in the first layout of ``drz_top_t64_1_6`` on R44's
partition views. The top was then laid out as R45 describes.

What R33 showed
===============

At release 1.4's top, global placement stopped at an overflow of 0.107
(target 0.100) with 83 cells over the partitions, 68 of them buffers that
its own timing repair had put on the Steiner points of nets that run past
the stack. The legalizer moved them up to 1,608 um, and placement repair's
legalizer moved one buffer 2,062 um. Scratch runs on R33's power grid
database, each a global placement and its legalization alone and then the
released placement repair, separated two causes:

.. list-table:: Release 1.4's top from R33's power grid database
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Cells over the partitions
     - Largest move in placement repair (um)
     - Placement WNS (ns)
   * - As released
     - 83 (68 buffers)
     - 2,062
     - +1.756
   * - Global placement keeping its timing weights, no buffers of its own
     - 1 (a tie cell)
     - 2,051
     - +1.728
   * - As the row above, register groups cut back before legalization
     - 1 (a tie cell)
     - 127
     - +1.876

The 2,051 um move is ``load_slew6001``, a buffer that repair put on the
scan_out[34] net of a ``u_band0`` output register at (3889, 1327) um and
made a member of that register's group, ``u_band0_east``. The legalizer
then pulled it into the region at (3504, 2993) um. Repair had added 76
cells to facing groups that way. The other moves over 100 um are buffers
that repair put inside a facing region, which the legalizer keeps for the
group's members, pushed just past the region's edge.

The attempt
===========

Global placement at the top was given ``-keep_resize_below_overflow 0``,
which keeps its timing weights and leaves the netlist alone, and placement
repair cut the groups back to their registers. On release 1.6's netlist
the result was far worse than on release 1.4's::

    global_place: 79 cells over the partitions and macros, 0 of them buffers
    setup wns -8.984 ns
    path -8.984 ns u_reset_sync.stages[1]$_DFF_PN0_/Q to u_out.g_band[3].quad[5]$_DFF_PP0_/RESET_B
    max displacement         3808.4 u
    held_ports: worst slew on the trees 3.485 ns, 1 limits missed
    Error: held_ports.tcl, 160 held_ports: 1 slew, load or fanout limits missed on the held ports' trees

The 79 cells were 32 registers (12 of the sequencer, 14 of the stream
input, 6 of the reset synchronizers) and 47 gates. Release 1.6's self-test ties the
sequencer and the register file to the output stage in the east column
(done and fail flags), besides the stream input in the west, and the core
reset reaches both columns. Without buffers, each of these nets pulls its
cells toward the middle of the die, where the placer's overflow target
lets about a tenth of the cell area stay over the fixed partitions. The
core reset synchronizer's first stage was placed over ``u_band1`` at x =
2,888 um, the legalizer moved cells up to 3.8 mm, and the reset into the
east column's output registers missed recovery by 9 ns. The held-port
stage then stopped on the slew at the synchronizer's bypass multiplexer.

Two more scratch runs from the same power grid database:

.. list-table:: Release 1.6's top, global placement and placement repair
   :header-rows: 1
   :widths: 46 18 18 18

   * - Run
     - Cells over the partitions
     - Largest move in placement repair (um)
     - Placement WNS (ns)
   * - No buffers of its own (the attempt)
     - 79 (0 buffers)
     - 3,808
     - -8.984
   * - No buffers, and the top's cells in a region over both columns
     - 147
     - 2,627
     - -27.378
   * - As released
     - 26 (26 buffers)
     - 1,326
     - +0.984

A region of two boxes, one a column, did not keep global placement out of
the stack, and with its own repair on, global placement stopped with an
error on that region. As released, the placer's own buffers let the sequencer and the
synchronizers stay in the columns, and only its buffers are left over the
partitions. That is the cause that R45 removes.

Not run: any stage after the held-port stage on this attempt.
