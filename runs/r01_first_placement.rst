===================================
R01: first placement of both levels
===================================

The first run of the flow took the F = 8 netlists (partition 13,359 cells,
top 1,474 of its own) through floorplan, scan swap, power grid, global
placement with scan stitching, and placement repair, at 4 threads.

Both levels met the period with margin at the slow corner, so the pipeline
of the plan needed no change::

    partition  setup wns 1.187 ns, tns 0, utilization 51.6%
               g_bank[1].u_normalizer.divisor_4[2] -> remainder_5[1]
               SRAM B_DOUT -> u_bank_acc.read_data[*] at +1.207 ns
    top        setup wns 1.489 ns, tns 0
               s_axis_tvalid -> u_sequencer.row_remaining[0]

Every read-data register landed within 26 um of its SRAM pin (100 um
allowed). A trial global route of each level had no overflow (partition 10%
of its routing used, tightest spot 65%). The partition's core came out at
2,160 x 782 um, an aspect of 2.76, because the netlist was smaller than the
plan's 17,000 cells; the floorplan script derives the width from the
netlist's area. Hold was not repaired at this stage (-0.411 ns at the SRAM
write pins, as the plan expects).
