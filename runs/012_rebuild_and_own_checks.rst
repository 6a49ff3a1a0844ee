====================================================================
Run 012: rebuild on a new machine, own checks, switch slew ECO trial
====================================================================

1 Purpose
=========

The build folder of run 011 was lost with its machine before the own
checks had run on it. This run builds every level again with ``make`` from
an empty build folder, at the thread counts of runs 009 and 011, runs
``signoff run`` on each level, and then the own checks (flat timing,
design checks, scan shift of every level, four-state simulation, IR split)
on the final databases. Beside the build, a scratch copy of the routed
switch took one ECO round that repairs slew on extracted parasitics and
routes the switch again, as a trial for the switch's open slew.

2 Rebuild
=========

Synthesis of the three levels ran side by side (62 to 80 s). The ingress
was built at eight threads; the switch at four threads to global route,
twelve for the detailed route and eight after it; the top at twelve.

.. list-table:: Rebuild, run 012
   :header-rows: 1

   * - Level
     - Result
   * - ``xbar_ingress``
     - ECO and swap databases equal to those of runs 009 and 011 byte for
       byte (SHA-256 ``2c9fcf18...`` and ``f89abdbb...``)
   * - ``xbar_switch``
     - as run 011: global route 796 s with 413 hold buffers; detailed route
       72 min, 31,481 markers after the first pass and 3 after the last
       (M3 spacing at the south-west corner); 302 Vt swaps, setup +8.9 ps
       and hold +4.8 ps on the swap stage's parasitics; clk 267.2 ps at SS,
       spread 45.1 ps (253.1 to 298.2 ps); ``ring_clk`` 113.6 ps, spread
       9.6 ps. Run 011 kept no database hash of the switch; this run's are
       ``c6684ec2...`` (route), ``f2083bb9...`` (swap) and ``e7f60490...``
       (final).
   * - ``cobia_xbar``
     - built on these partition views from its floorplan (place 98 s,
       tree 20 min, global route 15 min with 9.07% of the tracks before
       repair and 9.10% after, no overflow; detailed route 18 min; ECO 32
       min over two rounds with 888 and 350 hold buffers, 11 delay buffers
       at early port registers and 4 detour buffers); extracted setup
       +105.5 ps and hold +2.1 ps at the swap stage, no swap needed. Its
       final picture (``images/cobia_xbar_final.png``) is byte-equal to
       that of run 011.

3 Sign-off
==========

``signoff run`` on each level, run 012 builds (figures in
``runs/signoff.csv``, unchanged from run 011 for the partitions; verdict
lines in ``excerpts/012_*_signoff.txt``):

.. list-table:: Sign-off, run 012
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``xbar_ingress``
     - SIGNOFF PASS, 27 checks
     - setup +19.6 ps, hold +4.0 ps
   * - ``xbar_switch``
     - SIGNOFF OPEN, 24 passed; open: routing, electrical
     - setup +8.9 ps, hold +4.8 ps; 3 M3 spacing markers at the south-west
       corner; 1,421 pins over the 320 ps slew limit at SS, worst 478.9 ps
       (116 at TT, 52 at FF); drc passes
   * - ``cobia_xbar``
     - SIGNOFF OPEN, 28 passed; open: levels
     - setup +99.2 ps, hold +2.1 ps; slack, clocks, electrical, drc,
       routing, lvs and ir pass; levels is open on the switch's verdict;
       power 263.7 mW at the typical corner

4 Own checks
============

Each check ran on the final databases of run 012 (``make four-state``,
``make scan-shift-<level> SCAN_STAGE=6_final``, ``make design-checks``,
``make flat-timing``, ``make ir-split``; lines in
``excerpts/012_own_checks.txt``). The damaged cases were not run again in
this run, except ``make four-state-bad``, which failed as it should.

.. list-table:: Own checks, run 012
   :header-rows: 1

   * - Check
     - Result
   * - four-state
     - PASS: 600 cycles after reset, no control output unknown
   * - scan shift
     - PASS at every level: ingress 5 chains (4 x 1,213 and 738 flops),
       switch 5 chains (1,363, 3 x 1,364 and 282), top 5 chains through
       every partition (6,911, 3 x 6,913 and 3,417), no scan flop off a
       chain
   * - design checks
     - SLVT 19.4% in each partition, 1.1% of the top's own cells, 18.2%
       of the design; hold buffers 3.0% (ingress), 4.9% (switch), 4.3% of
       the design, but **16.1% of the top's own cell area** (343.3 of
       2,137.8 um2, limit 10%); channels 12.000, 11.976 and 12.000 um and
       11.892 um below the switch; **switch utilization 45.0%** against
       50% within one point
   * - flat timing, SS
     - setup +8.9 ps (inside the switch, ``u_credit.credit_avail_q[47]``
       to ``port_avail_q[13]``); **hold -18.2 ps** on 2 endpoints (the
       input ``slc_credit_valid[7]`` into ``slc_credit_valid_q[7]`` first);
       **insertion 651.0 ps** at the top's ``g_slice[3].port_flit_q[7]``,
       4,960 of 27,698 sinks over 600 ps; **skew 106.9 ps** from
       ``g_slice[4].station_valid_q``; sinks at SS: top 498.3 to 605.2 ps,
       ingress copies 534.8 to 568.4 ps, switch 525.9 to 571.0 ps; every
       partition budget met within 25 ps (ingress copies 238.6 to
       240.0 ps, switch 265.2 ps); ``ring_clk`` 573.6 ps at most
   * - flat timing, FF
     - setup +231.6 ps; **hold -17.5 ps on 1,346 endpoints** (TNS
       -12,735.2 ps); of the worst 100, 49 run from the switch's crossbar
       output registers (``u_crossbar.g_output[n].data_q``) into the top's
       ``g_slice[n].station_flit_q``, most of the rest are ring registers
   * - IR split
     - PASS: VDD 2.14% at the top and 0.26% in the switch, 2.40%; VSS
       2.43% and 0.31%, 2.74%, against 3%; the feed model matches the
       top's grid

Why the top's own timing misses the flat hold. On the worst path,
``u_switch/u_crossbar.g_output[7].data_q[37]`` to
``g_slice[7].station_flit_q[37]``, the top's timing with the switch's fast
view reads +4.9 ps and flat timing -17.5 ps. The view times the switch's
``clk`` pin to ``slc_flit_data[1213]`` at 247.8 ps with the early derate,
where the flat path takes 224.6 ps. In the switch alone at FF (its final
database and SPEF, the view's constraints), the latest path to that
output arrives at 271.1 ps with the 5% late derate, 258.1 ps without it,
and the view's table holds 258.1 ps: ``write_timing_model`` gives each arc
one delay, that of the latest path, about 22 ps more than the earliest.
A fast view written again with the derates removed and the clock
uncertainty at zero held the same table, so neither is the cause. The
top's hold repair works on these views, so every output register of a
partition feeding a top register is short at FF by up to the spread
between its earliest and latest path. The sign-off's top-level slack
check reads the same views (``signoff/cobia_xbar.toml``) and passes
hold at +2.1 ps.

5 Switch slew ECO trial
=======================

A copy of the switch's routed database (``5_route.odb`` of this run) took
one round of the ECO stage in a scratch folder, with the stage's script
changed in two places: the round ends only when no pin is over its slew
limit, and the setup repair is left out, since the swap stage takes the
switch's setup misses. The change is not in the flow.

.. list-table:: Switch slew ECO trial, run 012
   :header-rows: 1

   * - Step
     - Result
   * - extraction of the routed switch
     - setup -32.4 ps before the swaps, hold +5.0 ps; 1,421 pins over
       their slew limit, the count that sign-off gives; 3 clock drivers
       over 55 ps of slew, upsized
   * - repair on the extracted parasitics
     - 604 slew violations found; 617 buffers inserted on 604 nets, 7
       cells resized, 1 hold buffer; 628 cells new, resized or moved
   * - every net routed again on its guides (30 passes at most)
     - 52,892, 37,475, 38,584, 26,633 and 23,452 markers after passes 1
       to 5, where the build's own route had 31,481, 13,522, 12,855, 1,831
       and 728; stopped after pass 5 as not converging, so no slew figure
       after the route was taken

The first attempt ran at four threads under a lower priority beside the
top's build and was stopped after three passes; the second ran at twelve
threads and repeated its marker counts pass for pass. Removing every wire
and routing 604 changed nets among about 48,000 on the old guides
does not settle the way the switch's first route does, so the slew of
these nets is better mended before the switch's only detailed route: a
buffer tree on each eight-load net at placement, or a slew margin at
global route sized from the gap between the estimated and extracted
slews.

6 Not run and next steps
========================

* The top's hold against the partitions' views. The fast views give each
  output the delay of its latest path, so the top's hold repair leaves
  the paths from partition outputs up to about 22 ps short at FF, as flat
  timing shows (-17.5 ps on 1,346 endpoints). The top's hold repair needs
  the earliest arrivals: a hold margin at each partition output equal to
  its spread between the latest and earliest paths, or a fast view built
  from the earliest paths. Then the top is rebuilt from its placement
  (about 1.3 h) and signed off again.
* The switch's slew (1,421 pins): buffer trees on its eight-load
  synthesis nets before placement, or an ECO round whose route converges
  (the trial above).
* The switch's 3 routing markers at its south-west corner, M3 spacing
  between signal wires and VDD or VSS near the M2 rails (the first, at
  y 4.590 um, lies on the VDD rail from 4.581 to 4.599 um; the grid's
  shapes there were listed, not examined further).
* The clock: insertion 651.0 ps and skew 106.9 ps flat, the partition
  pins 21.5 to 39.5 ps early against the 10 ps aim, the spreads of the
  ingress (21.1 ps) and the switch (45.1 ps) against 15 ps.
* The switch's utilization (45.0% against 50%).
* The damaged cases of the own checks were not run on these builds,
  except the four-state one.
