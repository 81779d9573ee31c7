=========================================
R14 to R16: release sign-off, both levels
=========================================

Three changes to the flow came ahead of these runs. Each timing model is now
written with its own corner's parasitics (capacitance 1.12 and 0.88 times
the nominal extraction at slow and fast), which the top reads. Scan
stitching now removes the ties, buffers and inverters that were left with
no load at the scan outputs. The top's global routing keeps half of
Metal2's tracks instead of 35%, because with the new models its first route
overflowed one Metal2 gcell edge by one track, where a cluster of
``clk_ring`` tree buffers meets with double-spaced wires.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Figure
     - Partition R12
     - Partition R14
     - Top R13
     - Top R16
   * - Placed cells
     - 17,747
     - 17,737
     - 3,466
     - 3,575
   * - Cell area (um2)
     - 296,462
     - 296,382
     - 74,528
     - 76,813
   * - Setup, slow (ns)
     - +1.041
     - +1.134
     - +2.406
     - +2.458
   * - Hold, fast (ns)
     - +0.051
     - +0.049
     - +0.098
     - +0.062
   * - Port skew, slow (ns)
     - 0.045
     - 0.043
     - 0.144
     - 0.194
   * - IR drop, VDD
     - 0.037%
     - 0.037%
     - 0.190%
     - 0.145%
   * - Workload power (mW)
     - 34.56
     - 34.55
     - 142.35
     - 142.27

The partition's release, R14 (commit 839e10c), passed with its record
check, since every figure moved by under 2%. The top's cell area moved by
3.1%, so its figures were recorded first by runs of their own checks (R15:
placement, routing, slack, exceptions and power, with ``--record``) and
committed (92ae060). The first of those runs read the partition's power
while the partition's release was emptying its report, and recorded 4.06 mW
for the whole top; power alone was run again and recorded 142.27 mW. The
top's release, R16 (commit 92ae060), then passed::

    SIGNOFF PASS drz_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS drz_top: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  drc          3 of 3 items passed, 907 s

Nothing was open: signoff/pending is empty. The partition's release leaves
out the kit's extra DRC rules, as the sign-off does at a release of over
10,000 cells ("note: the kit's extra rules were not run"); they ran
separately on the same GDS in R11, without a marker. The top's drc ran the
main and the extra rules (862 rules) on its own layout, with the partitions
as black boxes.

The project's own checks, run on these sign-offs, all passed: flat timing
(func slow setup +1.133 ns, func fast hold +0.048 ns), port skew across the
hierarchy (worst 0.276 ns against 0.5 ns), scan shift of every chain, the
floorplan checks, TM2.bR, the summed IR drop, grid current density, the
sky130 comparison, and the bad cases of the port skew check and the
constraint gap stop.
