=====================================================
R28: release 1.3's change, made in metal on the base
=====================================================

``flow/eco/release_1_3.tcl`` made release 1.3's change on R27's routed
top (``make eco-1-3``, the scripts of commit cc43168; the sign-off below
ran on the inputs of commit f782bb9). It found the counter's two
loads of the abort event by tracing each load forward to the registers it
reaches, took the nearest free spares of the register file, rewired them,
and routed the 44 nets whose pins changed with the other 3,324 signal nets
held. The stage took about 3 s::

    eco: 2 of the event's loads belong to the counter
    eco: abort_nibble_0 is spare_regs_1_nand4, 31.0 um from its logic
    eco: abort_nibble_3 is spare_regs_4_nand4, 105.2 um from its logic
    eco: abort_count_full is spare_regs_1_nor4, 48.7 um from its logic
    eco: abort_event_counted is spare_regs_2_mux2, 34.4 um from its logic
    eco: address_low_zero is spare_regs_4_nor4, 34.2 um from its logic
    eco: read_value_0 is spare_regs_3_inv, 56.1 um from its logic
    eco: 10 spares used, 44 nets to route, 3324 nets held
    eco: changed paths routed, setup 2.462 hold 0.285

The router left no violation and no antenna fault, so no jumper was
needed. Its first try on R27's first base, with four register file groups,
routed the same 44 nets and met the same timing (setup +2.325 ns on the
changed paths); that base was replaced for the reasons in R27.

The routed top was proved equal to the 1.3 RTL by the team's equivalence
checker at ``test_mode`` 0 and 1, and the base's top was found different
from it, at ``ring_out_data[0]`` (the ID read), as it must be (``make
eq-1-3 eq-1-3-bad``).

The whole sign-off of ``signoff/drz_top_1_3_eco.toml`` then ran with
``--record`` in 18 minutes::

    PASS  frozen       6 of 6 items passed, 66 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS drz_top_1_3_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: The change's goals and frozen items
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Bound
     - Measured
   * - Ports, pins, pin order, outline
     - unchanged
     - 0 changes
   * - Placement, base layers
     - unchanged
     - 0 changes
   * - Cells added, removed, moved, resized
     - at most 0 each
     - 0, 0, 0, 0
   * - Nets rerouted
     - at most 48 (plan)
     - 44

The change costs no slack that the sign-off sees: setup +1.227 ns
(``s_axis_tuser`` into the sequencer, as on the base), hold +0.078 ns
(``s_axis_tdata[18]``, 0.1 ps less than the base), power 161.56 mW, IR drop
0.197%. The new paths have 2.46 ns of setup slack at the flow's extraction.
The equiv and rtl checks proved all 283 outputs and 807 registers equal to
the 1.3 netlist and RTL.

Mutants: 27 of 30 and 18 of 20 caught. The survivors are release 1.0's and
1.1's, listed in ``doc/verification.rst``; the sequencer's
``header_position[1]`` mutant is proved equivalent in this draw.

Not run here: the kit's extra DRC rules with the partitions inside (the
top's runs include them with the partitions as black boxes).
