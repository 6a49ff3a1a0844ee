==============================================
Run 006: switch route, kept-guide ECO, sign-off
==============================================

1 Purpose
=========

Run 005 left the switch without a detailed route, the ingress over its IR
share and its slack, and the top routed on an abstract of the switch's tree
stage. This run took the switch to detailed routing, changed the ECO stage
so that its new route keeps the old one, halved the ingress grid pitch, and
took every level as far as the session allowed. Partitions ran with eight
(switch) and six or seven (ingress) threads side by side; the top with three
to seven as cores came free.

2 Switch global route
=====================

The repair after global routing had added 1,382 buffers at a 20% slew margin
in run 005, and the incremental route after it did not converge. At a 10%
margin the repair found 375 slew violations and added 761 buffers, setup
repair 29 more and hold repair 251, and every net was routed again from
scratch. That route did not converge either: the first route of the same
cells needed 13 extra rounds, this one ran past all 50 and began removing
the clock nets' non-default rules, after about 35 minutes. It was stopped.

Both runs show a switch at the edge of its tracks: 67.9% of them are used
by the first route, M2 to M4 at 72 to 73%, and about 1,000 new cells placed
into that crowd, up to 27 um from where the repair put them, leave no room.
The switch now goes to detailed routing on its first global route, without
repair there (``grt.tcl``), and is repaired once on extracted parasitics in
the ECO stage. The grt-stage estimate was -105.1 ps setup and -10.9 ps hold
(at a 10 ps hold margin, on scan-in pins).

3 ECO stage
===========

The ECO stage of run 005 routed every net again on a fresh global route, and
the ingress then lost 37 ps between the repaired estimate (+5.2 ps) and the
final extraction (-31.8 ps). The stage now keeps the global route:
``global_route -start_incremental`` before the repair, ``-end_incremental``
after legalization, so that only the touched nets get new guides, then every
wire is removed and the detailed router follows the guides.

Removing only the touched nets' wires does not work with this router: in a
trial on the routed ingress of run 005 it rerouted every net over the old
wires (1.4 million markers after the first round). With every wire removed,
the same trial (502 cells new, resized or moved, 1,076 nets touched, four
threads) routed clean in 2,872 s, and read:

.. list-table:: ECO trial on the run 005 ingress (extracted, flow's figures)
   :header-rows: 1

   * - Point
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
   * - before repair
     - -40.3
     - -1.8
   * - after repair, at a 40 ps setup margin (estimate)
     - +38.9
     - +5.0
   * - after the route, extracted
     - +7.8
     - +4.3

The new and resized cells are timed on estimated wires until they are
routed, and lost about 31 ps there, so the stage repairs setup with 40 ps in
hand.

4 Ingress
=========

The ingress dropped 0.78% in run 005, worst at output buffers in its top row,
4 um of M5 above the last M6 strap. Its M5 and M6 straps now repeat every
2.7 um (``pdn.tcl``); the switch and the top keep 5.4 um. The ingress was
rebuilt from its grid with six threads, and its ECO stage and the rest with
seven.

.. list-table:: ``xbar_ingress`` by stage (flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Note
   * - ``place``
     - -6.0
     - 
     - 51.3% utilization
   * - ``cts``
     - -3.1
     - +4.8
     - 249.5 ps insertion, spread 20.7 ps
   * - ``grt``
     - -0.5
     - +4.1
     - no overflow, 29% of tracks; 16 slew and 459 hold buffers
   * - ``route``
     - 
     - 
     - 0 violations, 2,314 s with six threads
   * - ``eco``, extracted
     - -30.7
     - +0.6
     - before repair; 756 cells new, resized or moved, 2,579 s
   * - ``finish``, extracted
     - +2.6
     - +2.5
     - 53.7% utilization; 230.7 ps insertion, spread 21.8 ps

The full sign-off (``signoff run -j 6 --record``) of the final database
ended in SIGNOFF PASS: 27 checks passed, 7 not applicable (frozen, antenna,
rebuilt, levels, goals, faults, and record, whose figures it wrote). Its
first run differed only in failing the two pending rows of run 005, whose
items now passed; the rows were removed and the run repeated. Excerpt in
``excerpts/006_xbar_ingress_signoff.txt``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS xbar_ingress: 27 passed

The drop read 0.22% on VDD (1.57 mV) and 0.23% on VSS (1.60 mV) in
``ir/VDD.log`` and ``ir/VSS.log``. Sign-off figures: setup +3.66 ps, hold +2.89 ps, power 56.4 mW on the
workload, 294,329 um of wire, 5,704.6 um2 of cells. The own checks on the
final database: SLVT 19.0% of cells, hold buffers 2.8% of cell area,
floorplan utilization 50.0%, and all five scan chains shift (1,213 flops in
each of four ``clk`` chains, 738 in the ``ring_clk`` chain).

5 Switch detailed route
=======================

The switch went to detailed routing on its first global route (no overflow,
67.9% of the tracks) with eight threads. The router's markers by iteration,
from ``5_2_route.log``:

.. list-table:: ``xbar_switch`` detailed route
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Iteration
     - Markers after it
   * - 0
     - 33,025
     - 12
     - 192
   * - 1
     - 18,846
     - 14
     - 157
   * - 3
     - 4,960
     - 16
     - 125
   * - 6
     - 1,270
     - 18
     - 116
   * - 9
     - 668
     - 21
     - 112

From iteration 16 the count fell by a few markers an iteration, at four to
nine minutes each, and the run was still going at 112 markers when the
session ended, about 2.5 hours after it started. The router writes nothing
before it ends, so the switch has no routed database, no ECO round, GDS,
abstract from its routed layout, or sign-off in this run. Where the markers
lie was not seen.

A placement of the switch at a global density of 0.52 in place of 0.60 was
started beside it, to see whether spreading the crossbar's cells lowers the
peak demand at global route; its figures are in section 8.

6 Top
=====

The top was built again from its floorplan, with three to six threads, while
the partitions ran. It had to start before the new ingress was finished, so
it was placed on the ingress abstract of run 005 (same outline and signal
pins; the new ingress has other obstruction shapes and twice the M6 supply
pins) and on the switch's tree-stage abstract and its tree-stage clock
report. Its later stages read the new ingress timing views.

.. list-table:: ``cobia_xbar`` by stage (flow's own figures, scan_en free)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Note
   * - ``place``
     - +6.4
     - 
     - 
   * - ``cts``
     - +7.9
     - +5.0
     - top flops 509.2 ps (estimate); 4,727 hold buffers
   * - ``grt``
     - -92.2
     - +5.4
     - no overflow, 9.2% of tracks; 3,447 hold buffers; the miss is
       scan_in[0] to the first top flop of its chain, which sign-off's
       func mode holds by scan_en
   * - ``route``
     - 
     - 
     - 0 violations, 2,543 s with five threads
   * - ``eco``, extracted
     - +2.1
     - -26.5
     - before repair; 1,414 hold buffers, 1,424 cells new, resized or
       moved, 1,850 s with six threads
   * - ``finish``, extracted
     - +5.6
     - +3.1
     - 

After routing and extraction the clock reaches the partitions' pins and the
top's flops as below (``6_final_clock.txt``, slow corner). The branches were
padded against placement estimates of the clock wires, and the extracted
wires moved them by up to 32 ps; the branch to ``u_ingress_0`` runs about
420 um round the keep-out.

.. list-table:: Top clock after routing (slow corner)
   :header-rows: 1

   * - Sink
     - Arrival (ps)
     - Target (ps)
     - Tree-stage estimate (ps)
   * - ``u_ingress_0/clk``
     - 318.7
     - 269.3
     - 286.4
   * - ``u_ingress_1/clk``
     - 276.8
     - 269.3
     - 270.1
   * - ``u_ingress_2/clk``
     - 263.0
     - 269.3
     - 263.3
   * - ``u_ingress_3/clk``
     - 247.3
     - 269.3
     - 261.2
   * - ``u_switch/clk``
     - 235.6
     - 249.3
     - 248.1
   * - top flops, mean of 2,787
     - about 475
     - 500
     - 509.2

The full sign-off of this top (``signoff run -j 5``, without ``--record``,
in ``build/signoff/top_pre``) ended in SIGNOFF FAIL with 20 checks passed:
lock, size, structure, design, placement, bench, coverage, gatesim,
crossings, grid, parasitics, electrical, corners, slack (30 of 30, on the
switch's tree-stage views), mutants, exceptions, constrained, sdc, routing
and goals. It failed:

* drc, lvs, ir, power and levels: no GDS, because the switch has none;
* record: the run was made without ``--record``;
* macros: the ingress LEF differs from the one the top was placed with;
* equiv and rtl: ``u_switch/scan_in[0..4]`` are driven by the top's own
  scan flops, where the RTL drives them from the ``scan_in`` ports;
* clocks: clock slew at TT of 120.9 ps against 60 ps at 110 of 2,970 clock
  pins, on leaves of the top's ``ring_clk`` tree.

A stitch that leaves the partitions' chains as the RTL connects them and
appends the top's own flops after the last partition, ahead of the
``scan_out`` ports, was tried on a scratch placement of the top. It drove
``u_switch/scan_in[0..4]`` from the ports' input buffers, and all five
chains traced through the five partitions to the ports, but the shift
simulation lost the pattern on every chain (no bit came out). The cause was
not found in the session, so the change was not committed and the miss
stays open.

7 Own checks
============

* ``ir_split.py`` (``make ir-split``) adds the top's drop to the worst
  partition's on each rail against 3%; it fails on a missing or unparsed
  log. Its damaged case (``make ir-split-bad``, logs that add to 3.33% on
  VDD) fails on VDD alone. It has not run on the design, because the top's
  drop needs the switch's GDS.
* ``make feed-model`` writes the feed points again from the top's grid and
  compares them with ``signoff/cobia_xbar_power.toml``: it passed on the top
  of this run, and failed on a copy with one point moved 4 um
  (``make feed-model-bad``).
* ``design_checks.tcl`` on the top, with the switch's global-route database
  standing in for its final one: channels 12.000, 11.976, 12.000 and
  11.892 um, SLVT 1.0% of the top's own cells and 17.5% of all, hold
  buffers 2.8% in the ingress and 3.6% in the switch, 5.0% of the whole
  design's cell area, but 28.2% of the top's own (696 of 2,470 um2), which
  fails the 10% limit.
* Scan shift on the final ingress: all five chains shift. On the final top
  (with the switch's placed netlist inside, as its chains do not change
  after placement), all five chains shift through the five partitions:
  6,911 to 6,913 flops in each ``clk`` chain and 3,417 in the ``ring_clk``
  chain. The same check on the trial placement with the appended stitch
  lost the pattern on every chain, which confirms that change as faulty.
* CI now runs coverage at every level (about two minutes each) and the IR
  split's damaged case.

8 Not run, and a placement trial
================================

No flat timing, IR split on the design, switch sign-off or top GDS: all
need the switch's routed layout. The partition abstracts of the switch are
still those of its tree stage of run 005.

The switch placed at a global density of 0.52 (scratch folder, four
threads, same floorplan and scripts otherwise) routed globally with no
overflow at 68.0% of the tracks (67.9% at 0.60), -92.8 ps setup and -4.8 ps
hold at the 10 ps margin, in 8 min 49 s (5 min 10 s at 0.60). Spreading the
cells does not lower the demand; a lower utilization or fewer wires in the
crossbar would.

A make call in this session ran the ingress's placement and global route
again by mistake (its scripts had changed since), overwriting
``3_place.odb`` and ``5_1_grt.odb`` of the ingress; the routed, ECO and
final databases, the GDS and the abstracts that were signed off are those
of the stages above.
