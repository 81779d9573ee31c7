=================================
R03: clock trunk of the partition
=================================

The first clock tree of the partition was 19 to 21 levels deep, with 2.3 to
2.4 ns of insertion delay. The clock pin is on the west edge of a core about
2.2 mm wide, and the tree builder buffered the trunk every 151 um. A trunk on
Metal4 and Metal5 adds only a few tens of ps per 800 um, so the buffer
distance was raised to 800 um.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Insertion (ns)
     - Skew (ps)
     - Clock-pin slew at typical (ps)
   * - buffer every 151 um
     - 19 to 21
     - 2.3 to 2.4
     - not kept
     - not kept
   * - buffer every 800 um
     - 8
     - 1.37 to 1.48
     - 108
     - 53

With that tree both levels routed with no overflow, no router violations
and no antenna violations (``build/<level>/stages.rpt``)::

    partition  final  setup slow +1.124  hold slow +0.221  hold fast +0.093  cells 17,746
    top        final  setup slow +2.193  hold slow +0.346  hold fast +0.109  cells 3,542

The partition's tree used 531 clock buffers for 2,315 clock pins, and hold
repair about 250 buffers, mostly at the SRAM write-data pins. The top's tree
follows the insertion delay of the partition's timing views.
