=================================================
Run 007: switch GDS, top rebuilt on final views
=================================================

1 Purpose
=========

Run 006 left the switch in a detailed route that no longer converged, and
the top built on earlier abstracts, with its scan stitch against the RTL,
its clock pins off their targets and clock slew over the limit. This run
caps the switch's detailed route so that the switch reaches a GDS, rebuilds
the top from its floorplan on the final ingress abstract, and changes the
top's scan stitch and clock tree. The switch routed with twelve threads, the
top with four up to its global route, ten in its detailed route and eight in
its ECO stage.

2 Switch route, finish and abstracts
====================================

The switch went to detailed routing on the global route of run 006 (no
overflow, 67.9% of the tracks) with ``ROUTE_END_ITER = 14`` and twelve
threads. It ran 15 passes in 1 h 51 min, and the markers fell as below
(``5_2_route.log``):

.. list-table:: ``xbar_switch`` detailed route, markers after each pass
   :header-rows: 1

   * - Pass
     - Markers
     - Pass
     - Markers
   * - 0
     - 38,785
     - 8
     - 857
   * - 1
     - 19,159
     - 10
     - 466
   * - 3
     - 5,052
     - 12
     - 192
   * - 5
     - 1,692
     - 14
     - 157

The 157 markers left are 83 metal spacing (52 on M1, 26 on M3), 27 shorts,
33 end-of-line keep-out, 9 end-of-line spacing and 5 cut spacing. 130 of
them lie between x = 10 and 50 um and y = 70 and 90 um, and 22 between
x = 80 and 90 um at the same height: the north-west and north-east parts of
the switch, below the outputs of slices 0, 1, 6 and 7 on its side edges.
The congestion map of the switch's global route
(``images/xbar_switch_grt_congestion.png``, drawn by ``make
congestion-map-xbar_switch`` from the router's guides) shows the north half
of the switch at or above its tracks and the south half below them.

The switch then went through the ECO stage with no repair round
(``eco_rounds_xbar_switch = 0``) and was finished, streamed and abstracted
(slow, fast and typical views, one session each). Its extracted figures
(``6_final.txt``) are setup -212.2 ps (TNS -15,556.5 ps) at the slow corner
and hold -6.1 ps at the fast corner, with ``clk`` at 244.3 ps mean and a
spread of 26.7 ps. The 349 failing endpoints are in the credit unit
(``u_credit``: 142 on ``base_q``, 60 on ``port_avail_q``, 57 on
``credit_avail_q``, 14 on ``drop_kept_q`` with the worst path), 25 on the
queues' ``arrival_vc`` and a few on output ports. The worst path starts at
``u_crossbar.in_valid_q[4]`` and has slews of 188 to 294 ps on its first
nets (a BUFx2 driving 40 fF), because the switch had no repair after its
global route. Its launch clock arrives at 269.3 ps and its capture clock at
223.0 ps.

3 Switch ECO trial
==================

A repair round of the ECO stage was run on a copy of the routed switch
(scratch folder, ``ECO_ROUNDS = 1``, six threads), to see how far repair
takes it. On the extracted parasitics, ``repair_design`` found 1,028 slew
and 2 capacitance violations and added 1,034 buffers (313 cells resized),
which alone took setup from -212.2 to -109.6 ps. ``repair_timing`` then
resized 1,196 cells and cloned 11, to -3.2 ps on estimated wires for the
new cells (17 endpoints left at a 40 ps margin), and hold repair added 255
buffers (-4.9 ps left at the 5 ps margin). 2,471 cells were new, resized or
moved. Its detailed route on the kept guides had 98,551 markers
after the first pass and 90,914 after the second, against 38,785 and
19,159 in the switch's first route. It was stopped there: the 1,300 new
buffers leave the north part with even less room, and the route would not
have ended in the session.

On estimated wires the repair closes the credit unit's paths, so the miss
comes from the missing repair rather than from the unit's logic depth. But
the switch has no room for the repair where its wires gather, so its next
build needs that room, for example by spreading the slice outputs that
leave its side edges near the north corners further south, as well as its
new grid (section 4).

4 Switch sign-off
=================

``signoff run -j 3 --record`` on the switch first ended in SIGNOFF FAIL
with 19 checks passed, among them equiv, rtl, bench, coverage, mutants,
gatesim, placement, grid, power, parasitics and corners. It was run again
(``-j 4 --record``) after the crossing patterns were corrected and the
other failures were entered in ``signoff/pending``, and ended as below
(``excerpts/007_xbar_switch_signoff.txt``)::

    OPEN  lvs          6 of 7 items passed
    OPEN  ir           0 of 2 items passed
    OPEN  routing      4 of 23 items passed
    OPEN  slack        26 of 30 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  drc          3 of 5 items passed
    SIGNOFF OPEN xbar_switch (not signed off): 20 passed; open: routing, ir,
      drc, lvs, slack, electrical

The failures and their causes:

* crossings: synthesis of the switch names the ring link's loaded flag and
  staged registers after their outputs (``config_loaded``,
  ``staged_data``), which the configuration's patterns did not match. The
  switch's SDC already used the second name. With the patterns changed,
  crossings passed (6 of 6, 230 crossings).
* routing, drc and lvs: the 157 router markers, 10 M4 spacing errors in
  the GDS and 22 shorts, all in the crowded north part.
* slack and electrical: setup -212.2 ps (327 endpoints at SS), output setup
  -72.7 ps (``scan_out[2]``), hold -6.1 ps at FF (7 endpoints), and 5,531
  pins over the 320 ps slew limit, because the switch had no repair after
  its global route.
* ir: 0.51% on VDD and 0.51% on VSS against the partition's 0.4% share,
  with M5 and M6 straps every 5.4 um. The ingress came from 0.78% to
  0.22% when its straps went to 2.7 um in run 006.

The own checks on the final switch: SLVT 18.9% of cells, hold buffers 3.6%
of the cell area, 49.9% floorplan utilization, and all five chains shift
(1,363 to 1,364 flops on ``clk``, 282 on ``ring_clk``). Power on the
workload was 26.0 mW.

The next build of the switch therefore starts at its grid, with straps
every 2.7 um, and needs its ECO round and a route that clears the north
part, where the global route fills its tracks.

5 Top scan stitch
=================

The top's own flops now follow the partitions' chains: each chain runs from
``scan_in`` through ``u_switch`` and ``u_ingress_3`` to ``u_ingress_0``, as
the RTL connects them, then through the top's flops to ``scan_out``
(``scan_stitch.tcl``). The stitch of run 006 put the top's flops first and
drove ``u_switch/scan_in`` from them, which failed the equiv and rtl
checks.

The same stitch had lost the pattern in its shift simulation in run 006.
The cause was a net name: the net that leaves ``u_ingress_0`` keeps the
name of the ``scan_out`` port it drove, and the written netlist read it as
the port, so the partition's pin and the last top flop both drove
``scan_out``. The stitch now renames that net ``scan_tail_N``. The shift
bench also gives every scan flop 1 ps from clock to output, since the cell
models have no delays and a flop behind a deeper clock tree took its
neighbour's new value on the same edge. On a scratch placement of the top,
all five chains then shifted (6,911 to 6,913 flops on ``clk``, 3,417 on
``ring_clk``), and the damaged ingress case still failed exactly its broken
chains.

6 Top clock tree
================

The routed top of run 006 had, at the slow corner, 100 ps of clock slew on branch stages 90 um
long, 128 ps on the root net (the first buffer of each branch stood 90 um
from the root), and up to 97 ps at groups of flops driven by a BUFx2 or
BUFx3. The branches now have a buffer every 60 um, each starts beside the
root, the last driver is at least a BUFx4, and the tree builder's register
clusters hold at most 12 sinks within 50 um (``cts_top.tcl``).

At 60 um stages the branch to ``u_ingress_0`` needs 322 ps from the east
clock pin, against the 269 ps that sinks at 500 ps allow. Every sink is
therefore balanced to 550 ps (specification section 10). The tree stage
then padded the branches as below (placement estimates, slow corner):

.. list-table:: Top clock branches at the tree stage
   :header-rows: 1

   * - Branch
     - Unpadded (ps)
     - Pads
     - Final (ps)
     - Target (ps)
   * - ``u_ingress_0``
     - 322.3
     - 0
     - 319.1
     - 319.3
   * - ``u_ingress_1``
     - 255.0
     - 3
     - 320.4
     - 319.3
   * - ``u_ingress_2``
     - 189.8
     - 5
     - 311.7
     - 319.3
   * - ``u_ingress_3``
     - 124.5
     - 8
     - 319.6
     - 319.3
   * - ``u_switch``
     - 199.6
     - 3
     - 298.8
     - 299.3
   * - register tree
     - 429.0
     - 5
     - 548.4
     - 550.0

The ECO stage now also reads, on the extracted parasitics, each partition
pin against the mean of the top's flops less that partition's routed
latency. It adds delay buffers beside a pin that is more than 10 ps early
and takes out tree-stage pads ahead of one that is late, and upsizes every
clock buffer whose sinks see more than 55 ps at the slow corner.

7 Top
=====

The top was built again from its floorplan on the final ingress abstract
while the switch was still routing. Its floorplan, placement, tree and
global route therefore read the switch's tree-stage abstract and clock
report (250.7 ps), and its route, ECO and finish stages the switch's routed
views (244.3 ps). The switch's LEF has the same outline and pins in both,
and the macros check passed on the final one.

.. list-table:: ``cobia_xbar`` by stage (flow's own figures, scan_en free)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Note
   * - ``place``
     - +62.2
     - 
     - 1,884 um2 of cells
   * - ``cts``
     - +18.8
     - +5.0
     - top flops 558.1 ps (estimate); 3,805 hold buffers, 1,372 s
   * - ``grt``
     - +34.3
     - +3.3
     - no overflow, 9.12% of tracks; 76 slew and 2,653 hold buffers, 991 s
   * - ``route``
     - 
     - 
     - 0 violations, 1,475 s with ten threads
   * - ``eco``, extracted
     - +79.6
     - -20.7
     - before repair; 32 clock buffers upsized, one pad taken out, 9 slew
       and 19 hold buffers, 54 cells new, resized or moved; 0 violations
       after the new route, 1,891 s with eight threads
   * - ``finish``, extracted
     - +88.4
     - +2.4
     - 2,562 um2 of cells

The congestion map of the top's global route
(``images/cobia_xbar_grt_congestion.png``) is drawn from the router's
guides: each gcell shows the larger of the shares of its horizontal and
vertical tracks on M2 to M7 that the guides cover, one guide a track, from
dark blue (none) through green and yellow to red (all), with the
partitions in grey. It overstates use where a net's pin access stacks
guides on several layers, so it shows where the wires gather rather than
exact use. The use gathers in the channel under the switch, along the
switch's west and east edges and in the north strip, and stays below the
tracks there; the router's own table gives no overflow on any layer:

.. image:: images/cobia_xbar_grt_congestion.png

::

    M2             1315753        169043           12.85%             0 /  0 /  0
    M3             1664793        106526            6.40%             0 /  0 /  0
    M4             1434269        208259           14.52%             0 /  0 /  0
    M5             1385080        111446            8.05%             0 /  0 /  0
    M6             1030830        121997           11.83%             0 /  0 /  0
    M7             1031056            93            0.01%             0 /  0 /  0
    Total          7861781        717364            9.12%             0 /  0 /  0

After routing and the ECO stage, the clock reaches the partitions' pins as
below (``6_final_clock.txt``, slow corner). The targets are the top
flops' mean of 543.4 ps less each partition's routed latency (ingress
230.7 ps, switch 244.3 ps). Run 006 had the pins from 22 ps early to 49 ps
late.

.. list-table:: Top clock after routing (slow corner)
   :header-rows: 1

   * - Sink
     - Arrival (ps)
     - Target (ps)
     - Error (ps)
   * - ``u_ingress_0/clk``
     - 330.6
     - 312.7
     - +17.9
   * - ``u_ingress_1/clk``
     - 305.5
     - 312.7
     - -7.2
   * - ``u_ingress_2/clk``
     - 312.3
     - 312.7
     - -0.4
   * - ``u_ingress_3/clk``
     - 318.5
     - 312.7
     - +5.8
   * - ``u_switch/clk``
     - 292.8
     - 299.1
     - -6.3

``u_ingress_0`` stays late because its branch has no pad to take out.

``signoff run -j 5 --record`` on the top ran every check on the merged GDS
in 6,136 s, most of it in drc (``excerpts/007_cobia_xbar_signoff.txt``)::

    OPEN  ir           0 of 2 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  drc          3 of 5 items passed
    OPEN  levels       1 of 2 items passed
    SIGNOFF FAIL cobia_xbar (not signed off): 20 passed; failed: equiv, rtl,
      macros, power, lvs, record; open: ir, drc, clocks, levels

Slack passed at every corner and mode (30 of 30; setup +88.1 ps, hold
+2.4 ps), as did electrical, routing, crossings, placement, grid,
bench, coverage, mutants, gatesim, sdc, constrained and exceptions. Equiv,
rtl, macros, power and lvs passed every item of the design and failed only
on pending rows of run 006 that nothing failed under any more (the scan
stitch, the earlier ingress LEF, the missing switch GDS); those rows were
removed, and ``--only equiv,rtl`` then passed both. Record failed on its
pending row of run 006 in the same way; the run wrote its 18 figures. The
workload power of the whole design was 264.4 mW, 251.7 mW of it in the five
partitions' views. LVS traces the
partitions to their pins and does not look inside them. The checks that
stay open:

* ir: 8.84% on VDD (61.9 mV at ``clkbuf_0_clk``, 210.3, 263.3 um) and
  3.81% on VSS, against the top's 2.6% share, with the committed bump
  points. The drop gathers in the north strip above the switch, 3.9% to
  8.8% between x = 120 and 280 um, and stays under 1% over most of the
  ingress row. Counted in the final database, the strip above the switch
  has as many M5 to M9 straps for its size as the strip west of it, which
  drops under 1%, and the worst VSS point is reported at ``u_ingress_2``
  itself. The drop therefore seems to come from the partitions' supply
  current where it enters their M6 pins through the partition grid's M7
  straps, rather than from the strip's own cells; this was not examined
  further in the run.
* clocks: clock slew at TT 113.1 ps at ``ring_out_data[41]``, 95 of 2,970
  clock pins over 60 ps (run 006: 120.9 ps, 110 pins). The branch and
  cluster changes cleared the ``clk`` branches; the leaves left are on the
  ``ring_clk`` register tree, whose leaf nets span up to 209 um, and
  three long-wire buffers of the tree builder. Upsizing in the ECO stage
  took most of their drivers to BUFx24, which does not help wires that
  long.
* drc: 8 M4 spacing errors, all inside the switch at its own router
  markers (184 to 186 um, 245 to 249 um in the top). The deck ran on 250
  of the die's 1,247 windows, as the tool samples a die of this size.
* levels: the switch's own sign-off is not a pass (section 4). Run again
  with ``--only levels`` after the switch's second run, it reads the
  ingress's PASS and the switch's OPEN.

8 Flat timing and own checks
============================

``make flat-timing`` read the final netlists of all three levels, linked
the four ingress copies and the switch into the top, read each copy's SPEF
at its path (no driver left unannotated) and timed each corner in a
session of its own. Its first run failed hold at SS by 220 ps on 1,154
endpoints, all of them the ring node's crossings from ``ring_clk`` to
``clk`` inside the partitions, because the script read only the top's SDC
and the partitions bound those crossings in their own. The script now
applies the partitions' four crossing exceptions to every copy, with the
partitions' own patterns, and fails if a pattern finds no pin; its damaged
case (300 ps more on the branch to ``u_ingress_2``) still fails. The second
run (``build/checks/flat/run``):

.. list-table:: Flat timing, run 007
   :header-rows: 1

   * - Item
     - Result
     - Verdict
   * - setup at SS
     - -212.2 ps, 299 endpoints, inside the switch
     - fail
   * - hold at SS
     - -3.2 ps, 3 endpoints (cluster inputs into ``u_ingress_3``)
     - fail
   * - setup at FF
     - +240.2 ps
     - pass
   * - hold at FF
     - -11.2 ps, 664 endpoints (cluster inputs into the ingresses)
     - fail
   * - insertion of ``clk``
     - 612.6 ps at the register-file clock pins of ``u_ingress_0``, 2,440
       of 27,698 sinks over 600 ps
     - fail
   * - insertion of ``ring_clk``
     - 390.3 ps
     - pass
   * - skew of ``clk`` over all sinks
     - 89.5 ps (limit 100 ps)
     - pass
   * - ingress budgets, all four copies
     - 227.4 to 229.0 ps from the pin, spread 21.8 ps (250 +- 25 ps)
     - pass
   * - switch budget
     - 185.4 ps from the pin at 306.9 ps (250 +- 25 ps)
     - fail

Paths through a register file rest on its typical-only Liberty, derated
by 10%, and are estimates. The flops' arrivals were 517 to 555 ps in the top, 548 to 570 ps in
``u_ingress_0``, 524 to 559 ps in the other copies and 480 to 507 ps in the
switch. The switch reads 244.3 ps from its clock port in its own report and
185.4 ps from its pin in flat timing; the difference was not traced in
this run. The flat hold misses at the cluster inputs are paths from the
``clu_in`` ports (input delay 0 ps at the mean clock arrival) to the port
registers of the ingress copies. The top's own sign-off passes hold on
them on the ingress's timing view, and flat timing reads them 3 ps (SS) to
11 ps (FF) short, so the view is optimistic at the cluster inputs by about
that much.

Own checks on the final databases:

* ``make design-checks``: every level passes SLVT (ingress 19.0%, switch
  18.9%, top's own 1.0%, design 17.7%), utilization and channels (12.000,
  11.976, 12.000 and 11.892 um). Hold buffers are 2.8% of the ingress's
  cell area, 3.6% of the switch's and 4.3% of the whole design's, but
  20.8% of the top's own (472.2 of 2,264.8 um2), which fails the 10%
  limit. At the tree stage, 1,359 of the endpoints that hold repair
  buffered were the slice stations' flit registers, fed by the switch's
  output registers over short paths at about the same clock arrival.
* ``make scan-shift`` with ``SCAN_STAGE=6_final``: all five chains of each
  level shift, and the top's run through all five partitions (6,911 to
  6,913 flops on ``clk``, 3,417 on ``ring_clk``).
* ``make ir-split``: the feed model still matches the top's grid, and the
  split fails on both rails: 8.84% at the top and 0.51% in the switch add
  to 9.35% on VDD, and 3.81% and 0.51% to 4.32% on VSS (limit 3%).

9 Not run or open
=================

* The switch: its grid (straps every 2.7 um for the 0.4% share), its ECO
  round, and a route that clears its north part. The repair trial
  suggests that its setup closes without an RTL change, but that is not
  shown on a routed switch, so RTL freeze is not declared.
* The top's drop of 8.84% in the north strip above the switch.
* The top's ``ring_clk`` leaves (clock slew), the branch to
  ``u_ingress_0`` (17.9 ps late, and the 600 ps insertion limit at its
  register files), and the top's own hold buffers (20.8%).
* The switch's latency reads 59 ps less in flat timing than in its own
  report; not traced.
* Flat hold at the cluster inputs (-3.2 ps at SS, -11.2 ps at FF).
* The top's placement, tree and global route read the switch's tree-stage
  views; a clean build reads the routed ones at every stage. The ingress
  was not rebuilt in this run: its figures are those of run 006. A clean
  build would run its ECO stage with this run's clock-slew step, which its
  signed-off database did not have, and its stamps are stale for that
  reason.
