======================================================================
Run 017: partitions built again from an empty folder, top clock layers
======================================================================

1 Purpose
=========

This run started with an empty build folder: none of run 016's databases
were left. It:

* builds both partitions again with ``make`` from the committed files,
  the switch for the first time with ``grt.tcl``'s repeated slew repair
  (commit e8e61d8), and signs the ingress off again (sections 2 and 3);
* tries the top's tree stage with its clock branches on M6 and M7, on the
  ingress's final views and a provisional switch view, against the stage
  as committed (section 4), and takes the result into the flow.

The top was not built in this run. The switch's detailed route ran to its
cap and was signed off in three checks only (section 2).

2 Partitions built again
========================

Synthesis of the three levels ran side by side (``make -j3``, 145 s).
Then ``make FLOW_THREADS=8 abstract-xbar_ingress`` and ``make
FLOW_THREADS=7 abstract-xbar_switch`` ran side by side, fifteen threads
on fifteen cores.

.. list-table:: Partitions, run 017
   :header-rows: 1

   * - Level
     - Result
   * - ``xbar_ingress``
     - place 367 s, tree 379 s, global route 835 s, detailed route 2,903
       s, ECO 3,557 s (one round: 24 slew buffers, 74 hold buffers, 764
       cells new, resized or moved, every net routed again, 0 markers),
       swap 185 s, finish 149 s. The ECO and swap databases are byte-equal
       to those of runs 009, 011 and 012 (SHA-256 ``2c9fcf18...`` and
       ``f89abdbb...``), so the ingress is run 012's design again.
   * - ``xbar_switch``
     - place 435 s; tree 762 s (``clk`` 265.1 ps at SS on the placement
       estimate, spread 24.8 ps); global route 2,132 s (section 2.1);
       detailed route 13,934 s with 2 markers left (section 2.2); later
       stages (section 2.3)

2.1 The switch's global route
-----------------------------

``grt.tcl`` (commit e8e61d8) repairs slew on wires scaled by 1.5 and
routes the changed nets again, and repeats that while a pin is over, up
to four times after the first:

.. list-table:: Slew repair at the switch's global route, run 017
   :header-rows: 1

   * - Repair
     - Pins over on the scaled wires before it
     - Buffers (nets)
   * - 1 (with the first route)
     - 6,166
     - 1,971 (1,000), and 952 hold buffers
   * - 2
     - 217
     - 89 (50)
   * - 3
     - 23
     - 9 (5)
   * - 4
     - 10
     - 4 (2)
   * - 5
     - 3
     - 2 (1)
   * - after the last route
     - 0
     - 

Usage 58.47% of the tracks, no overflow; worst gcell share 1.69 in the
congestion map (``make congestion-map-xbar_switch``,
``images/xbar_switch_017_grt_congestion.png``). The first repair is the same as
in runs 015 and 016 (6,166 pins, 1,971 buffers on 1,000 nets), but the
first incremental route left 217 pins over where the trial of run 016, at
eight threads, left 231, and that trial was clean after the third repair.
So the global route at seven threads differs from the one at eight; the
stamps do not hold the thread count, and which count makes the stage's
output must be kept with the record.

2.2 The switch's detailed route
-------------------------------

``route.tcl`` at seven threads, 30 passes at most (``ROUTE_END_ITER``),
13,934 s. The log's 29 marker counts, in order:

   33,873, 16,011, 15,611, 3,806, 1,840, 1,254, 866, 595, 388, 300, 166,
   102, 79, 50, 48, 48, 4, 4, 4, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2

The first passes shared the cores with the ingress's route and ECO and
took up to 30 minutes each; passes 14 to 19 took 7 to 9 minutes on what
was in effect one thread (CPU time equal to elapsed time), the last ones
under a minute. The route ended at the cap with **2 markers**, both M3
spacing to VSS (``reports/5_route_drc.rpt``): net ``_31110_`` at (5.38,
5.38) um, at the south-west corner as in run 012, and net ``_10566_`` at
(33.83, 71.80) um. Run 015's route of the trial global route was clean
after 22 passes (5,274 s).

2.3 The switch's later stages
-----------------------------

The same ``make`` went on: no ECO round (extracted setup -26.7 ps, hold
+6.4 ps; 64 s), 264 Vt swaps with 7 size changes taken back (setup
-12.2 ps, hold +4.1 ps at FF on the same parasitics; 790 s), fill,
final database and GDS, and the three timing views. The worst setup path
is the credit path of run 016's flat timing, ``u_credit`` to
``g_slice[3].drop_less_q``, 16 cells, most of them SLVT already. ``clk``
at SS reaches the registers at 264.3 ps on average, 250.2 to 294.9 ps
(spread 44.7 ps); ``ring_clk`` 112.7 ps, spread 8.9 ps. The final
database is drawn in ``images/xbar_switch_017_final.png``.

A full sign-off of the switch would not have ended before this session's
time for a landing, so three of its checks ran (``signoff run -j 8 --out
... --only electrical,slack,routing signoff/xbar_switch.toml``, 563 s;
verdict lines in ``excerpts/017_xbar_switch_partial_signoff.txt``):

* electrical: every slew passes; the check fails only because the
  pending row ``xbar_switch:electrical`` has nothing left under it, so
  the row is removed. The repeated repair at global route closed the
  slew limit that runs 012 to 016 left open.
* slack: setup **-12.2 ps at SS on 1 endpoint** (``u_credit.credit_avail_q[60]``
  to ``u_credit.g_slice[3].drop_less_q``); hold +4.1 ps. Run 016's switch
  met setup at +12.1 ps after 239 swaps on another global route.
* routing: the 2 M3 spacing markers of the detailed route.

Both stand in ``signoff/pending`` as new rows (``xbar_switch:slack`` and
``xbar_switch:routing``). The other checks were not run on this switch.

3 Sign-off of the ingress
=========================

``signoff run -j 6 --record signoff/xbar_ingress.toml`` (1,845 s, beside
the switch's route; verdict lines in
``excerpts/017_xbar_ingress_signoff.txt``): **SIGNOFF PASS, 27 passed**.
Setup +19.6 ps, hold +4.0 ps, power 56.4 mW, cell area 5,719.3 um2, the
same figures as run 012, so ``runs/signoff.csv`` is unchanged.

4 The top's clock branches on M6 and M7
=======================================

The top's tree stage builds its own branches from a root buffer at the
east clock pin to each partition's clock pin, to the tree builder's
register tree and to groups of ungated flops (``cts_top.tcl``). Up to run
016 their buffers stood every 60 um from each corner of the path, the
wires were estimated on M5 and routed on M4 to M7, and the branch to
``u_ingress_0``, about 370 um from the pin, set the sink budget at 550 ps
(run 015's trace: two buffers beside the root to 97.0 ps, six stages of
35.5 ps). The router keeps clock nets that drive no register on the
clock layers of ``set_routing_layers``, so the branches and the upper
nets of the trees can be held on M6 and M7, whose wires have about 0.6
times M5's resistance (11.9 and 12.5 against 19.3 ohm/um in the
platform's values).

The trials ran outside ``make`` in a folder of their own, at two threads
each, on the top's placement (floorplan, grid and placement stages of the
committed scripts) with the ingress's final views of this run and a
provisional switch view: LEF and slow, fast and typical views written in
the same way as ``abstract.tcl`` does, but from the switch's global route
database of section 2.1 with parasitics estimated from the global route,
and a switch latency of 262.0 ps (run 016's was 261.7 ps). The switch's
branch target therefore rests on that estimate; the other branches rest
on the ingress's final figures.

.. list-table:: Top tree stage, run 017 trials on one placement
   :header-rows: 1

   * - Trial
     - Branches
     - ``u_ingress_0`` pin, tree stage (placement estimate)
     - At global route
   * - committed stage
     - M4 to M7, estimated on M5, buffers every 60 um from each corner,
       budget 550 ps
     - 322.3 ps through 9 buffers (319.0 ps after sizing its last driver)
     - 345.7 ps; top registers at 581.3 ps mean, 605.7 ps at most
   * - t80
     - clock nets above the leaves on M6 and M7, estimated on M6, stages
       evenly along the path at most 80 um apart, none beside the root,
       budget 500 ps
     - 253.1 ps through 5 buffers
     - 269.4 ps; top registers at 510.9 ps mean, 526.1 ps at most
   * - tH
     - as t80, the first buffer 40 um from the root
     - 259.6 ps through 6 buffers
     - not run
   * - tB
     - as t80, one buffer beside the root
     - 254.9 ps through 6 buffers
     - 280.8 ps; top registers at 516.3 ps mean, 533.0 ps at most

.. list-table:: Hold repair and area, committed stage against t80 and tB
   :header-rows: 1

   * - Figure
     - Committed stage
     - t80
     - tB
   * - hold buffers at the tree stage, at global route
     - 2,229, 3,665
     - 852, 2,447
     - 773, 2,181
   * - top cell area at the tree stage, at global route
     - 2,227.0, 2,508.3 um2
     - 2,106.3, 2,301.0 um2
     - 2,107.8, 2,282.8 um2
   * - setup at SS, tree stage and global route (estimates)
     - +48.5, +18.5 ps
     - +52.3, +26.7 ps
     - +55.7, +39.1 ps
   * - hold at FF at global route (estimate, after repair)
     - +5.0 ps
     - +7.2 ps
     - -0.2 ps
   * - global route usage before and after repair, overflow
     - 9.08%, 9.16%, none
     - 9.05%, 9.07%, none
     - 9.08%, 9.10%, none

In t80 the root buffer drives the first buffer of each of 22 branches 80
um away, and its wires reached 110 ps of slew at the typical corner at
global route (``clkbuf_branch_*_0/A``), though the partition pins read 5
to 10 ps. tB keeps one buffer beside the root for each branch, as the
committed stage did, and was as fast at the tree stage (254.9 ps against
253.1 ps). The guides of t80's global route hold the branch nets on M6
(3,854 um) and M7 (1,119 um), with 656 um on M2 to M5 at their pins.
In tB the root's wires are short again, and the slowest clock slews at the
typical corner on its global route are at the clock gates of the slice
ports (81.6 ps at ``g_slice[7].u_port_gate.u_icg/CLK``) and the
``ring_out_data`` registers (62.7 ps), where the committed stage's global
route reads 74.1 and 62.6 ps; run 016's routed top passed signoff's clock
slew check with the committed stage, so these estimates are not the
routed figures.

The congestion map of t80's global route (``scripts/congestion_map.tcl``
and ``scripts/congestion_png.py``, as ``make congestion-map-cobia_xbar``
runs them, on the trial's database) reads a worst gcell share of 1.00
and is ``images/cobia_xbar_017_trial_grt_congestion.png``. Side by side
with run 016's map (``images/cobia_xbar_grt_congestion.png``) it shows
the same crowding, beside the switch's north corners, in the channel
below the switch and along the north strip.

The flow now takes tB (commit a5db75f): ``set_layers`` gives the
top's clock nets M6 and M7, ``read_constraints`` estimates the top's
clock wires on M6, ``cts_top.tcl`` spaces the branch stages evenly at
most 80 um apart after one buffer beside the root, and the tree and ECO
stages balance every sink at 500 ps (``sink_budget``), the plan's figure.
``setup.tcl`` and ``eco.tcl`` change only where the level is the top,
but each stage's stamp holds their content, so every stage of every level
is now out of date, and the next ``make`` builds the partitions again
before the top (the ingress came out byte-equal in this run). The
detailed route, the ECO rounds, extraction and flat timing have not run
on the new tree stage, so whether the insertion limit of 600 ps now holds flat, with
the 5% late derate, is open. The picture of each trial's global route
shows only the partitions' outlines at the top's scale and was not kept.

5 Not run and next steps
========================

* The switch's 2 routing markers: a scripted repair on the routed
  database (the wires of the two nets taken out and routed again, as
  ``signoff help closing`` describes for an ECO route), or a route at
  another thread count. Then its later stages and ``signoff run`` in
  full.
* The top: built on that switch with the new tree stage (about 2.5
  hours), its sign-off (45 minutes) and the own scripts with flat timing.
  The flat insertion, the top's own hold buffers (27.2% in run 016), the
  flat hold at the port budgets and the top's balance to
  ``u_ingress_0``'s pin are open until then.
* Every stage of every level is out of date after commit a5db75f (section
  4), so the next ``make`` builds the partitions again first: about 1.5
  hours for the ingress at eight threads and 4 hours for the switch at
  seven, most of it in the switch's detailed route.
* The switch's utilization (45%) and the clock spreads (ingress 21.1 ps,
  switch 42.8 ps) are as in run 016.

6 CI
====

``.ci/run`` on a clean clone with an empty HOME (``make ci``): 13
passed, 0 failed, at commit 9c06059 (run 016's last), again at
commit a5db75f (the new tree stage) and at commit 20c731f (this
record, the pending rows and the README); the commit after it changes
only this paragraph.
