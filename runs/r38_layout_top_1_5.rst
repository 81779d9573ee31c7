==========================================================
R38: release 1.5's top, synthesis to GDS
==========================================================

The first layout of ``drz_top_1_5`` (``make layout-1-5-top``) on the views
of R37's routed partition, with the scripts of commit e0eb96a: release
1.0's top floorplan and settings at 115 MHz, release 1.1's pins, release
1.4's test_mode tree and ECO stage, and release 1.3's ten spare groups.

Synthesis
=========

.. list-table:: Synthesized top, partitions as boxes
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Release 1.5
   * - Cells
     - 1,538
     - 1,646
   * - Cell area (um2)
     - 46,552
     - 48,936
   * - Flops on clk, on clk_ring
     - 671, 136
     - 705, 136

The 34 new flops are a start register for each partition in the stream
input, a done register for each partition and a fail register for each
bank in the output stage, five in the register file (run state, done,
refusal and the partitions' done history) and five flops that track drain
operations in flight in the sequencer.

Floorplan
=========

The partition keeps release 1.0's height, so the released floorplan gives
release 1.1's die and core, with the stack 7.68 um further west to centre
the 15.36 um wider partitions::

    floorplan: partition 2223.36 x 790.02 um, stack 3250.08 um high, die 3362.88 x 3364.20 um (aspect 1.000)
    floorplan: west column 560.16 um, east column 560.16 um, margins south 46.08 north 45.36 um
    floorplan: die 3362.88 x 3364.20 um, 11313401 um2 (limit 11400000), aspect 1.000
    floorplan: 437 pins copied from build/eco/layout/final.def

The released script places the pins from the stack's position, which
moved, so the stage then gives every signal pin the layer, shape and place
that it has in release 1.1's routed top, after comparing the two dies. A
trial of this stage on release 1.3's top netlist and release 1.0's
partition views wrote a DEF whose 437 pins equal release 1.1's in every
field. Each facing region holds one register more on the west (the start
register) and five more on the east (done and four fail registers) than in
release 1.1.

Placement and routing
=====================

``make place-1-5-paths-top``, slow corner, ideal clocks and estimated
wires, the partition by its slow model, and the same classes on the routed
top (``make paths-1-5-top``):

.. list-table:: Worst setup slack by class (ns, period 8.695)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Placement
     - Routed
   * - West pins, sequencer
     - +1.527
     - +1.747
   * - West ready
     - +3.313
     - +3.760
   * - East pins
     - +2.893
     - +3.650
   * - Into partitions
     - +6.823
     - +6.336
   * - From partitions
     - +5.621
     - +5.308
   * - Self-test start into partitions
     - +6.861
     - +6.675
   * - Self-test done and fail from partitions
     - +5.621
     - +5.308
   * - Partition scan
     - +4.074
     - +5.118
   * - Register file
     - +3.000
     - +3.914
   * - Stream input
     - +3.708
     - +3.734
   * - Reset recovery
     - +2.369
     - +3.329

The held-port stage gave test_mode a tree of 12 buffers (worst slew 1.019
ns at placement), and the spare stage placed its 170 cells with released
cells moved 15.7 um at most.

.. list-table:: Flow's stage report (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Cells, utilization
   * - Placed, spares
     - +1.527
     - +0.481
     - +0.169
     - 2,936, 63.5%
   * - Clock tree and repair
     - +1.477
     - +0.358
     - +0.100
     - 3,415, 63.6%
   * - Global route (overflow 0)
     - +1.744
     - +0.116
     - +0.100
     - 3,974, 63.7%
   * - Detailed route (0 DRC, 0 antenna)
     - +1.912
     - +0.078
     - +0.071
     - 3,974, 63.7%

Global routing used 3.3% of the resources, the tightest gcell at 62%. The
ECO stage found no input port to buffer. ``make top-1-5-check`` passes.

Sign-off groups
===============

``signoff run signoff/drz_top_1_5.toml --only timing,placement,macros,grid,routing,antenna,frozen -j 4``::

    PASS  frozen       4 of 4 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=1.1313e+07 cell_area_um2=85977 period_ns=8.695 setup_slack_ns=1.7628 hold_slack_ns=0.061224

The frozen check finds 0 changes of ports, pins, pin order and outline
against release 1.1's routed top as make rebuilds it. Every other group
named passed too, and ``--only size,equiv,rtl,structure,crossings``
passes all five. The decks passed with R37's partition as a black box that
passed its own (``--only drc,lvs``, 12.8 minutes, the extra rules
included as for every top)::

    PASS  lvs          10 of 10 items passed, 449 s
    PASS  drc          3 of 3 items passed, 768 s

``--only power,ir`` on the sustained workload passed (4.28 mW, drops of
0.050% on VDD and 0.081% on VSS), but a run of these checks alone counts
each partition at 0 mW, so these figures are the top's own cells only and
no estimate of the level's drop. The top's drop with the partitions'
power is left to the whole run, which takes each partition's power from
its own. Not run here: lock, design, bench, coverage, mutants, gatesim,
levels, faults, goals and record.
