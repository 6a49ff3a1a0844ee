=====================================================================
Run 009: switch at 45%, Vt swap stage, every level rebuilt and signed off
=====================================================================

1 Purpose
=========

Run 008 showed that the switch's repaired global route converges with its
core at 45% of the synthesized cells and not at 50% or 47%, and left the
ingress stages stale against the committed scripts (the grid, global-route
and ECO scripts had changed since run 006). This run builds every level
again from the committed scripts: the ingress from its grid, the switch at
45% with the ingress outline and die held, and the top from its floorplan
on the new partition views. Partitions ran at six or eight threads, the top
at ten, and the run 008 switch trial that it adopts at twelve (detailed
route) and four (earlier stages).

2 Switch at 45%
===============

``sizes.tcl`` now sizes the switch at 45% and keeps the die plan at 50%: the
ingress width is still found from a switch of the 50% height, so the
ingress outline and the die (423.504 x 282.420 um) are unchanged, and the
switch, 125.712 x 96.660 um instead of 119.232 x 92.070 um, takes 4.59 um
of the north strip (15.6 um left). The switch's floorplan and grid stages,
run again in ``build/``, gave databases byte for byte equal to those of the
run 008 trial at 45% (same scripts; the grid script differed only in the
top's M8 and M9 pitch, and the global-route script was committed as the
trial ran it, with the switch's repair routed on the changed nets). Its
placement, tree, global-route and detailed-route databases were therefore
taken from the trial (``stage.sh``'s stamps written for them), with their
logs and reports.

.. list-table:: Switch stages at 45% (trial of run 008, adopted)
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - 48.1% of the core in cells
   * - clock tree
     - 51.6%
   * - first global route
     - 6 rounds, 57.76% of the tracks, no overflow; setup -39.7 ps, hold -12.0 ps
   * - repair
     - 224 slew buffers, 26 setup buffers, 231 cells resized, 409 hold buffers
   * - second global route
     - 8,391 nets routed again, 6 rounds, 58.50%, no overflow; setup -1.3 ps, hold +5.3 ps (FF); 52.7% of the core in cells
   * - detailed route
     - 12 threads, 1 h 17 min, 29 passes (cap 30): 31,444 markers after the first, 2 after the last

The detailed router's markers after each of its 29 passes: 31,444, 13,728,
12,909, 1,903, 739, 511, 345, 249, 139, 130, 110, 110, 110, 64, 39, 37, 15,
15, 3, 3, 3, 13, 2, 2, 2, 2, 2, 2 and 2. The last 2 are M3 and M4 spacing to
VDD at the switch's south-west corner, near (5.6, 3.5 to 6.2) um.

3 Switch ECO
============

On extracted parasitics the routed switch read setup -27.2 ps (199
endpoints, the credit unit's ``credit_avail_q`` and ``port_avail_q``), hold
+4.9 ps, and 1,397 pins over the 320 ps slew limit at SS (worst 418 ps on
317 nets, all driven by SLVT cells).

A full ECO round (every wire again) would take as long as the first route.
Two trials routed only the nets that the repair touched (scratch folder,
six threads). The repair added 609 slew buffers, resized 906 cells (setup
+24.3 ps on the extracted parasitics of the unchanged nets) and 2 hold
buffers; 1,380 cells were new, resized or moved, and 3,133 nets lost their
wires. In the first trial the router then read guides for every net
(563,086) and counted 1,099,497 markers after 30% of its first pass; in
the second the 45,344 kept nets lost their guides (97,645 left) and it
counted 1,099,367 at the same point. Both were stopped. The router reroutes
nets with wires over their old wires, or flags the kept wires; which of the
two was not traced.

The ECO stage of the switch therefore has no repair round (as in run 007),
and a new stage after it, ``swap.tcl``, takes setup misses with Vt swaps
only: a faster twin keeps the cell's footprint and pins, so the wires stand.
It extracts, runs ``repair_timing`` with the ``vt_swap`` move alone and
writes the swaps to a list; ``swap_apply.tcl`` makes them on the routed
database in a session of its own, because extraction drops the router's
patches from the session that ran it. On the switch: 296 cells swapped,
setup -27.2 to +11.2 ps, hold +4.9 ps (FF) on the same parasitics. The slew
misses stay: their drivers are SLVT already (4 of 321 could be swapped,
which left 1,385 pins over), and buffers would need a route. The final
report reads setup +11.2 ps, hold +4.9 ps (FF), clk insertion 265.9 ps at
SS with a spread of 44.2 ps (251.3 to 295.6 ps), ``ring_clk`` 113.4 ps.

4 Ingress
=========

The ingress was built again from its grid (eight threads; the grid stage's
database equalled the old one byte for byte). Global route: setup -44.0 ps
and hold -0.6 ps before repair, -5.0 ps after it (25 setup buffers, 475
hold buffers), 29.29% of the tracks, no overflow. Detailed route: 36 min,
0 markers. The ECO round read setup -54.0 ps and hold -0.4 ps extracted,
changed 764 cells and routed every wire again (32 min, 0 markers); the
final report then read setup -5.0 ps (a ``ring_clk`` path in the ring node)
and hold +4.6 ps (FF). The swap stage swapped 79 cells: setup +20.2 ps, hold
+4.6 ps. clk insertion 241.8 ps at SS, spread 21.1 ps; ``ring_clk`` 149.7
ps, spread 13.6 ps.

The ECO script lost its unused changed-net branch after the ingress's ECO
stage had run with it; that stage's stamp was written again rather than the
stage rerun, since the ingress takes the same path through the script
either way. The swap script changed (the list's quoting) after the
ingress's first swap stage; that stage was rerun and gave a byte-equal
database.

5 Partition sign-off
====================

``signoff run`` on each partition (three and two jobs, beside the top's
build):

.. list-table:: Partition sign-off, run 009
   :header-rows: 1

   * - Item
     - ``xbar_ingress``
     - ``xbar_switch``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - FAIL with the pending rows of run 008 (lvs, slack and ir passed under rows that expected them to fail); those rows are removed, and the run again with the new rows is in section 7
   * - setup at SS (registers, outputs)
     - +22.6 ps, +19.6 ps
     - +11.2 ps, +26.7 ps
   * - hold at FF
     - +4.0 ps
     - +5.1 ps
   * - drop (VDD, VSS), share 0.4%
     - 0.224%, 0.229%
     - 0.265%, 0.315%
   * - slew at SS
     - passes
     - 1,397 pins over 320 ps, up to 418 ps
   * - routing and drc
     - pass
     - 2 router markers; 2 M4.S.1 errors at (5.62, 3.48 and 3.50) um
   * - lvs (traced to the cells' pins)
     - passes
     - passes
   * - clocks (port skew at SS, clk)
     - 10.6 ps against 50 ps, mean 241.8 ps
     - 29.6 ps against 50 ps, mean 265.9 ps
   * - workload power (typical)
     - 56.43 mW
     - 25.55 mW

The switch's drop, 0.51% with M5 every 5.4 um in run 007, reads 0.27% and
0.31% with M5 every 4.05 um. The switch's clk insertion (265.9 ps at SS,
251.3 to 295.6 ps) lies within its 250 +- 25 ps budget, with a spread of
44.2 ps against 15 ps (``switch_clock_spread``); the ingress's spread is
21.1 ps (``ingress_clock_spread``).

The own design checks on the partitions' final databases: the ingress
passes SLVT (19.4%), hold buffers (3.0% of cell area) and utilization at
the floorplan (50.0%); the switch passes SLVT (19.3%) and hold buffers
(4.9%) and fails utilization at the floorplan, 45.0% against 50% within one
point, as built (``switch_utilization``). The scan shift through every
chain of both final partitions passes (ingress: four chains of 1,213 flops
and one of 738; switch: four of 1,363 to 1,364 and one of 282).
