===============================
R06: whole sign-off of the top
===============================

``make signoff-top SIGNOFF_FLAGS=--record`` at commit f449c44, on the routed
top of R03's scripts with the partition of R05. Every check passed on its
first whole run, including DRC and LVS of the 3.36 x 3.36 mm die (the kit's
main rules, 17 minutes) and the level check, which found the partition's
own passing run on the same GDS and RTL::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS drz_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func slow / shift slow
     - +2.185 ns / +5.266 ns
   * - Hold slack, fast
     - +0.079 ns
   * - Clock latency, skew, slew at typical
     - 2.43 ns, 192 ps, 49 ps
   * - Skew at port registers
     - 78 ps
   * - Placed cells of its own, utilization
     - 3,542, 63.1% (the partitions count as macros)
   * - Power on the workload (typical)
     - 142.1 mW, of which 137.9 mW in the four partitions
   * - Static IR drop, fed at the strap ends
     - 0.145% (1.73 mV), worst inside u_band1
   * - Lines, branches covered; mutants caught
     - 100%, 99.5%; 90% of all, 95% of control

The top's timing here rests on the partition's timing models. The flat
check (``make check-flat``) on the same layouts gave, in ns::

    func   slow  setup +1.118  hold +0.239
    func   fast  setup +3.635  hold +0.067
    shift  slow  setup +5.266  hold +0.239
    shift  fast  setup +7.388  hold +0.067

The project's own checks on these layouts: TM2.bR passed (80 strap pairs,
10 um apart), the IR drops added to 0.175% on VDD and 0.171% on VSS
(limit 3%), every grid segment is under its DCCURRENTDENSITY, and every
scan chain of both levels shifted at its traced length. Two own checks
failed. The floorplan check found a read-data register of bank 0 124 um
from its SRAM pin (plan: about 100 um); placement repair now moves such a
register back (commit ca819a6), which voids R05 and R06, rerun as R07 and
R08. The port skew check across the hierarchy read up to 0.241 ns between a
port register's clock arrival and the clock's mean at the slow corner
(u_band1), against the 0.174 ns (2% of the period) that the check applies;
it stays open, see signoff/pending.
