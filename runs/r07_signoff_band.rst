===============================================
R07: partition sign-off after the register move
===============================================

``make signoff-band SIGNOFF_FLAGS=--record`` at commit ca819a6, after
placement repair learned to move a read-data register back to its SRAM pin
(commit ca819a6). Two registers of bank 0 moved; the floorplan check now
reads the farthest register 52 um from its pin (was 124 um, 100 um
allowed). The whole sign-off passed again::

    SIGNOFF PASS drz_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Setup slack, slow
     - +1.124 ns
     - +1.041 ns
   * - Worst setup path
     - SRAM B_DOUT[2] to read_data[2]
     - bank 0 newer_hit to newer_word[6] (forwarding)
   * - Hold slack, fast
     - +0.076 ns
     - +0.051 ns (bank 0 write_value[9] to A_DIN[9])
   * - Clock skew, port skew
     - 76 ps, 52 ps
     - 81 ps, 45 ps
   * - Placed cells, utilization
     - 17,746, 52.3%
     - 17,747, 52.3%
   * - Power on the workload
     - 34.5 mW
     - 34.6 mW
   * - Static IR drop
     - 0.031%
     - 0.037%

The moved registers pulled bank 0's forwarding logic with them, which cost
83 ps of setup slack and left the hold margin at the SRAM's write-data pins
at 51 ps at the fast corner, still positive after the flow's 0.1 ns hold
margin at repair. Three mutants survived at this level; doc/verification.rst
lists them.
