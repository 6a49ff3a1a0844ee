======================================================================
Run 013: early derate on the partition views, switch slew at placement
======================================================================

1 Purpose
=========

Run 012 left two causes open. The top's hold repair read the partitions'
timing views, which give each output the delay of its latest path, so
flat timing missed hold by -17.5 ps at FF on 1,346 endpoints. The switch
failed its slew limit at 1,421 pins after extraction, since its placement
and global-route estimates saw most of those nets well inside the limit.
This run measures both causes on the final databases of run 012, changes
the top's constraints and the switch's placement repair for them, and
builds the switch from its placement and the top from its floorplan.

2 The partition views against flat timing
=========================================

Two measurements at FF on the final databases of run 012, each in a
session with only the fast corner loaded:

* The top with the partitions' fast views (``openroad``, the top's
  database, SPEF and constraints): for every top cell input driven by a
  partition output (1,455 pins), the early arrival of ``clk``.
* Flat timing (``sta``, every level's final netlist and SPEF, as
  ``scripts/flat_timing.tcl`` reads them): the early arrival at the same
  pins. 1,148 pin names matched in both listings; 1,147 of them have a
  ``clk`` arrival (the rest are ``ring_clk`` loads).

The view read every one of them later than the netlists did: by 18.4 to
23.6 ps, 7.6 to 10.0% of the view's derated arc (about 243 ps on the
switch's ``slc_flit_data``, 207 to 233 ps on the ingress outputs). The
gap is the same on every bus of both partitions:

.. list-table:: Early arrival at the top's loads, view minus flat, FF, run 012 databases
   :header-rows: 1

   * - Driver
     - Loads
     - Gap (ps), worst
     - Share of the derated arc, worst
   * - ``u_switch/slc_flit_data``
     - 1,097
     - 23.6
     - 9.7%
   * - ``u_switch/slc_flit_valid``, ``slc_ready``
     - 9
     - 20.0
     - 8.3%
   * - ``u_ingress_0`` to ``_3``, ``clu_credit_valid``, ``clu_credit_vc``,
       ``clu_ready``
     - 40
     - 20.9
     - 10.0%
   * - ``u_ingress_0/scan_out``
     - 4
     - 22.7
     - 9.5%

In the switch alone (its final database, SPEF and the view's
constraints, FF only), the output ``slc_flit_data[1213]`` has one path,
from ``u_crossbar.g_output[7].data_q[37]``: 232.9 ps early and 271.1 ps
late, 245.2 and 258.2 ps without the 5% derates. The clock network alone
reads 174.7 ps early and 185.2 ps late without them. The view's table
holds 258.1 ps at its smallest load, the late figure, and the top's early
derate of 0.95 takes it to 245.2 ps, not to the 232.9 ps of the earliest
path; the top's own clock pin and load put the flat path another 8 ps
earlier.

Change: ``constraints/cobia_xbar.sdc`` derates the partition views' early
cell delays by 0.855 (0.95 x 0.90), which covers the worst share (10.0%).
The views are loaded only in the top's flow and sign-off; flat timing
reads the netlists and does not find those cells. On the top's final
database of run 012 the change moved the early arrival at
``hold7778/A`` (driven by ``u_switch/slc_flit_data[299]``) from 407.6 to
382.9 ps, where flat timing reads 384.0 ps, and the top's worst hold
slack at FF to -20.4 ps before any new repair.

3 The switch's slew against its estimate
========================================

The 1,421 pins over 320 ps at SS in run 012 lie on 335 nets. The worst
are BUFx2 (SLVT) nets with eight loads and bounding boxes of 60 to 105 by
20 to 36 um. On the switch's final database with its SPEF, at SS:

.. list-table:: Placement estimate against extraction, 335 nets, run 012 database
   :header-rows: 1

   * - Signal wire R and C
     - Pins over the limit, whole switch
     - Estimated / extracted slew, median (least)
     - Estimated / extracted wire capacitance, median
   * - platform values (x 1.0)
     - 0
     - 0.61 (0.45)
     - 0.57
   * - x 1.3
     - 897
     - 0.84 (0.59)
     - 0.74
   * - x 1.5
     - 3,029
     - 1.02 (0.70)
     - 0.85
   * - x 1.7
     - 5,379
     - 1.22 (0.83)
     - 0.97

``repair_design`` at x 1.7 on the same database (in memory only) split
334 of the 335 nets (x 1.5: 320), for 2,319 buffers. The worst estimate
is the one for these long eight-load nets; elsewhere the platform's
values hold, as the whole-switch counts show.

Trials in ``flow/scripts/place.tcl`` (switch only), neither kept:

* The signal wires at x 1.7 for the placement's ``repair_design`` on
  every net: 3,035 buffers on 1,429 nets, +16.5% area, utilization 55.4%
  at placement, mostly ``wire`` buffers of BUFx16f. Stopped before the
  tree.
* The repair at x 1.7 only on nets with at least eight loads over at
  least 60 um of half perimeter (1,515 nets), with buffers up to BUFx8 and
  every other net held by ``dont_touch``, then the usual repair on every
  net with the platform's values: 2,661 buffers on 1,283 nets, +7.1%
  area. This one was built to the detailed route.

.. list-table:: Switch with the wide-net slew repair, against run 012
   :header-rows: 1

   * - Stage
     - Run 013 trial
     - Run 012
   * - placement
     - utilization 51.0%, setup -1.8 ps
     - 48.1%
   * - clock tree
     - utilization 54.4%, setup -10.0 ps, hold +4.1 ps (FF); clk 265.5 ps
       at SS, spread 24.4 ps
     - 51.6%, setup -5.8 ps, hold +2.7 ps; clk 265.1 ps, spread 24.8 ps
   * - global route
     - 3 nets over the slew limit before repair (6 buffers), 980 hold
       buffers; usage 58.53%, no overflow; utilization 55.1%, setup
       -2.3 ps, hold +8.2 ps (FF)
     - 119 nets (224 buffers), 413 hold buffers; 58.50%, no overflow;
       52.7%, setup -3.5 ps, hold +6.2 ps
   * - detailed route, markers after passes 1 to 9
     - 39,046, 22,972, 23,244, 10,843, 7,201, 5,465, 4,308, 3,648 and
       3,292, about 6 minutes a pass at twelve threads; stopped
     - 31,481, 13,522, 12,855, 1,831, 728, 432, 259, 212 and 185; 3
       after pass 30

The global route was as full as run 012's, so the extra cells (utilization
55.1% against 52.7%) crowd the detailed router's pin access rather than
the tracks. Passes 5 to 9 removed 34, 24, 21, 15 and 10% of the markers, about 6
minutes each, the share falling pass by pass; on that trend (an estimate,
not a measurement) the route would have ended at the 30-pass cap with
hundreds of markers, well over run 012's 3, and the
top would have needed another rebuild on the new views after it. The
route was therefore stopped after pass 9,
``place.tcl`` went back to run 012's and the switch's run 012 databases
were restored. No slew figure after extraction was taken. The global
route's 3 slew misses (119 in run 012) show that the repair reaches the
nets; what it costs in detailed routing is the open question.

4 Builds
========

Every stage ran with ``make``. The placement script changed twice and
went back to run 012's; the ingress's placement ran again each time (157
to 193 s at eight threads) and came out byte-equal, so none of its later
stages ran again. The switch's run 012 databases were restored after the
trial, and its stages are up to date against the committed scripts.

The top was built on run 012's partition views with the new constraints
(``make FLOW_THREADS=12 finish-cobia_xbar``; its floorplan and clock tree
ran at eight threads, the tree in 1,166 s, from a first attempt that was
stopped at global route while the switch trial routed, and were then up to
date):

.. list-table:: Top build, run 013 against run 012
   :header-rows: 1

   * - Stage
     - Run 013
     - Run 012
   * - clock tree
     - 2,344 hold buffers
     - 1,032
   * - global route (1,182 s)
     - 9.08% of the tracks before repair and 9.18% after, no overflow;
       4,197 hold buffers on 2,697 endpoints
     - 9.07% and 9.10%, no overflow; 2,439 hold buffers on 1,598
       endpoints
   * - detailed route (892 s)
     - 5,128, 367, 156, 3 and 0 markers
     - clean
   * - ECO (2,166 s, two rounds)
     - round 1: extracted setup +35.1 ps, hold -21.4 ps; 2,276 hold
       buffers, 18 delay buffers at early port registers, 3 detour
       buffers. Round 2: setup +71.3 ps, hold -17.6 ps; partition pins
       -17.2 (``u_ingress_0``), -36.9, -35.6, -44.7 and -50.3 ps
       (switch) from the top's port-register mean of 592.3 ps, so
       ``u_ingress_3`` took 2 delay buffers and the switch 3; 96 hold
       buffers; routed clean
     - two rounds with 888 and 350 hold buffers; the switch at -39.8 ps
       in round 2, under the 40 ps threshold, so no pin moved
   * - final
     - cell area 2,734.5 um2, setup +89.6 ps (SS), hold +14.7 ps (SS) and
       +0.1 ps (FF) on the views; ``clk`` pins ``u_ingress_0`` to ``_3``
       at 332.8, 313.8, 315.0 and 353.7 ps, switch 347.6 ps, top sinks at
       a mean of 591.7 ps (SS)
     - 2,426.4 um2, setup +105.5 ps, hold +5.5 ps and +2.1 ps; pins at
       318.3, 307.6, 309.3, 305.8 and 274.9 ps, mean 581.6 ps

The three delay buffers moved the switch's pin by 72.7 ps for a gap of
50.2 ps, so the switch's registers now sit about 23 ps after the top's
mean instead of 39.8 ps before it. The global-route congestion map is
``images/cobia_xbar_grt_congestion.png`` (worst gcell share 1.03, in the
channel under the switch where the slice stations and their hold buffers
stand) and the routed top ``images/cobia_xbar_final.png``.

5 Own checks
============

On the final databases of this run (the partitions' are run 012's):
``make flat-timing``, ``make design-checks``,
``make scan-shift-cobia_xbar SCAN_STAGE=6_final`` (which traces and
shifts the partitions first) and ``make ir-split``; lines in
``excerpts/013_own_checks.txt``. The damaged cases
``make scan-shift-bad SCAN_STAGE=6_final`` and ``make four-state-bad``
ran and failed as they should (exactly the two broken chains; the
register without reset left ``clu_credit_valid`` unknown).

.. list-table:: Own checks, run 013 against run 012
   :header-rows: 1

   * - Check
     - Run 013
     - Run 012
   * - flat hold, FF
     - **-1.9 ps on 14 endpoints** (TNS -14.4 ps), all from
       ``u_ingress_1`` and ``u_ingress_2`` port buffers
       (``g_port[1].u_port.u_buffer.flit_q``) into the switch's
       ``u_crossbar.in_data_q``
     - -17.5 ps on 1,346 endpoints (TNS -12,735.2 ps)
   * - flat hold, SS
     - **-4.8 ps on 2 endpoints**, the inputs ``clu_in_flit[1170]`` and
       ``[1171]`` into ``u_ingress_3``'s port registers, whose pin the
       ECO moved 47.9 ps later
     - -18.2 ps on 2 (``slc_credit_valid[7]``)
   * - flat setup
     - +8.9 ps (SS, inside the switch), +239.0 ps (FF)
     - +8.9 ps, +231.6 ps
   * - insertion
     - **692.1 ps** at the switch's ``u_crossbar.g_output[3].data_q[146]``,
       19,794 of 27,698 sinks over 600 ps; ranges at SS: top 495.6 to
       615.5 ps, ingress copies 561.8 to 582.9, 544.2 to 565.3, 544.3 to
       565.4 and 583.9 to 605.0 ps, switch 598.4 to 643.5 ps
     - 651.0 ps, 4,960 sinks over 600 ps; switch 525.9 to 571.0 ps
   * - skew across the boundaries
     - **147.9 ps**, from the top's ``g_slice[3].station_valid_q`` to the
       switch's ``u_crossbar.g_output[3].data_q[146]``
     - 106.9 ps
   * - partition budgets in the four placements
     - pass: ingress copies 238.6 to 240.0 ps, switch 265.0 ps
     - pass
   * - ``ring_clk`` insertion
     - 573.4 ps, none over 600 ps
     - 573.6 ps
   * - hold buffers
     - **top's own 26.6%** (649.8 of 2,445.9 um2), ingress 3.0%, switch
       4.9%, design 5.2%
     - 16.1%, 3.0%, 4.9%, 4.3%
   * - SLVT
     - top's own 0.9%, partitions 19.4%, design 17.9%
     - 1.1%, 19.4%, 18.2%
   * - utilization
     - switch 45.0% fails as before; ingress 50.0%
     - the same
   * - scan shift, top
     - PASS: 5 chains through every partition (6,911, 3 x 6,913 and
       3,417 flops), none off a chain; ingress and switch pass as traced
       first
     - PASS, the same chains

The derate did what it was for: the 1,346 paths from partition outputs
into top registers now pass flat at FF. What is left at FF are 14 paths
between two views, an ingress output into a switch input, where the
switch's registers are now clocked about 73 ps later than in run 012. The
insertion, the skew and the hold at SS all follow from the ECO's pin
balancing, which moved the switch and ``u_ingress_3`` late against a port
register mean (592.3 ps at SS) that itself sits 92 ps past the plan's
500 ps and 42 ps past the 550 ps to which the top's tree is built.

6 Sign-off
==========

``signoff run -j 10 --record signoff/cobia_xbar.toml`` on the run 013 top
(verdict lines in ``excerpts/013_cobia_xbar_signoff.txt``, figures in
``runs/signoff.csv``). The partitions were not signed off again: their
databases are run 012's, and their verdicts stand (ingress SIGNOFF PASS,
27 checks; switch SIGNOFF OPEN, 24 passed, open on routing and
electrical).

.. list-table:: Top sign-off, run 013 against run 012
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 012
   * - verdict
     - SIGNOFF OPEN, 28 passed; open: levels
     - the same
   * - setup, hold (slack, views as given)
     - +88.9 ps, +0.1 ps
     - +99.2 ps, +2.1 ps
   * - own cell area, wire length
     - 2,445.9 um2, 411,480 um
     - 2,137.8 um2, 399,702 um
   * - power, typical corner
     - 264.7 mW
     - 263.7 mW

The slack check reads the views with the constraints' new early derate,
so its hold figure no longer rests on the latest-path arcs alone.

7 Not run and next steps
========================

* The switch's slew (1,421 pins) stays open. The wide-net repair of
  section 3 reaches the nets (3 left at global route), but its extra cells
  slowed the detailed route (3,292 markers after 9 passes against 212).
  Next: the same repair with the switch's core enlarged to keep its
  utilization after repair near run 012's, or the repair applied at
  global route only to the nets that the extracted-slew ratio flags.
* The ECO stage's pin balancing: it balances each partition pin to the
  mean of the top's port registers, which drifts between rounds (592.3 ps
  in round 2) and lies 42 ps past the tree's own 550 ps aim, and its delay
  step overshot (72.7 ps for 50.2 ps). The insertion (692.1 ps), the skew
  (147.9 ps) and the remaining flat hold misses at FF (14 endpoints into
  the switch) and SS (2 into ``u_ingress_3``) follow from it. Next: balance
  the pins to the fixed 550 ps budget, and size the step from the
  buffer's measured delay.
* The top's own hold buffers (26.6%), the cost of the derate: most sit on
  the switch's flit outputs into the slice stations.
* The partitions' sign-off was not run again; the switch's 3 routing
  markers, the partitions' clock spreads and the switch's utilization are
  as in run 012.
* The damaged cases of flat timing, design checks and the IR split were
  not run on these builds; CI runs the scan, floorplan and IR-split
  damaged cases.
