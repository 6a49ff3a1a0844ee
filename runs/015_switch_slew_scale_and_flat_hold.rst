======================================================================
Run 015: switch slew repaired on wires scaled by 1.5, flat hold traced
======================================================================

1 Purpose
=========

Run 014 left the switch open on slew alone (229 pins on 54 nets over the
320 ps limit at SS after extraction) and so the top open on levels. This
run:

* tries to repair the switch's slew after routing, on its extracted wires
  (sections 2 and 3), and, when that route did not converge, repairs it at
  global route on wires scaled by 1.5 instead of 1.3 (section 4);
* runs the ingress's ECO stage again with the committed scripts, since run
  014 had left that stage without a stamp (section 5);
* signs off the new switch and runs its own checks (section 6);
* traces the flat hold miss at FF on ``scan_out[4]`` (section 7) and the
  top's ``clk`` tree, to find where the insertion delay goes (section 8).

The top was not built again on the new switch in this run (section 9).

2 Routing only the repaired nets
================================

On run 014's switch after its swap stage, a trial outside the flow
(``5_4_swap.odb``, ten threads) extracted the routed wires (229 pins over
the limit, as sign-off read), started an incremental global route, ran
``repair_design -slew_margin 10 -cap_margin 10`` (214 nets, 215 buffers,
one resized cell; 216 cells new or resized, 434 nets touched), legalized
the new cells with every other cell locked, ended the incremental global
route and ran the detailed route with every other net's wires kept. None
of the touched nets still had wires at that point, so nothing was
removed. The router's first pass counted 0 markers at 20% of the design
and 1,311,106 at 30% and 40%, as in run 009's trial of the same kind, and
the trial was stopped there. Keeping the routed wires is therefore not an
option here, and the stage removes every wire and routes the whole switch
again on the kept guides, as ``eco.tcl`` does for the other levels.

Change (commit 8aae07e): ``eco_slew.tcl`` runs after ``eco.tcl`` in the switch's ECO stage
(``eco_slew_xbar_switch`` in ``flow/flow.mk``; the other levels' ECO
commands are unchanged). It extracts the routed database, stops if no pin
is over the limit, and otherwise repairs slew and capacitance on the
extracted wires with 10% margin, legalizes the new and resized cells with
every other cell locked, routes the changed nets again globally, removes
every wire and routes the switch in detail on the guides, with the
switch's cap of 30 passes.

3 The switch's ECO stage with a slew step
=========================================

``make FLOW_THREADS=10 abstract-xbar_switch`` ran the ECO stage with the
new step (commit 8aae07e). On the routed switch it read 229 pins over the
limit, setup -19.3 ps and hold +5.3 ps before the Vt swaps, put 215
buffers on 214 nets and resized one cell, and routed every net again on
the kept guides. The router's markers after passes 0 to 15 were 31,227,
17,557, 16,723, 5,352, 3,150, 2,082, 1,698, 1,380, 1,277, 1,043, 757, 482,
396, 315, 284 and 262, against 31,660 to 1,236 after the first five
passes and 0 after pass 22 in the switch's own first route (run 014). From
pass 9 on, each pass took about eight minutes at 1.3 cores of the ten,
working on a few crowded places, and the rate left tens of markers at the
cap of 30 passes. The stage was stopped 1 h 45 min in, in pass 16, and
the step was taken out of the flow again (commit bf048af). The switch's
databases after its route stage were left as run 014's.

4 The switch repaired at global route on wires scaled by 1.5
============================================================

Run 014's calibration (on run 012's switch) had given the 335 failing
nets 0.884 of their extracted slew at the least on wires scaled by 1.3,
and 1.037 at 1.5. The switch's global route was run at 1.5 on its clock
tree database (``4_cts.odb``, unchanged since run 014) with the scale as
the only change to ``grt.tcl``, followed by its detailed route, both
outside ``make`` at eight threads in a scratch folder; the databases, logs
and reports were then installed as the stages' outputs with the stamps
that ``stage.sh`` computes for the committed inputs (commit b380f28, whose
``grt.tcl`` differs from the scratch copy in comments only), and
``make FLOW_THREADS=10 abstract-xbar_switch`` ran the later stages.

.. list-table:: Switch, run 015 against run 014
   :header-rows: 1

   * - Stage
     - Run 015 (x 1.5)
     - Run 014 (x 1.3)
   * - global route, repair
     - 6,166 pins over the limit on the scaled wires; 1,971 buffers on
       1,000 nets, 63 resized cells; then, on the platform's values, 19
       setup buffers, 243 resized cells (179 Vt swaps) and 955 hold
       buffers on 911 endpoints (RSZ-0064: not every hold check within
       its margin)
     - 2,933 pins; 1,053 buffers on 557 nets, 5 resized; 23 setup
       buffers, 232 resized, 415 hold buffers
   * - global route, result
     - usage 58.43% after repair, no overflow, 663,923 um; utilization
       57.4%, setup -2.3 ps
     - 58.41%, no overflow; 55.0%, setup -2.2 ps
   * - detailed route
     - 4,362 s at eight threads; markers 27,457, 14,524, 13,683, 2,759,
       1,336, 792, 599, 394, 284, 198, 80, 33, 26, 26, 3, 3 and **0 after
       pass 17**
     - 4,879 s at ten threads; 0 after pass 22
   * - ECO and swap stages
     - no ECO round; extracted setup -18.1 ps, hold +6.5 ps; 248 Vt swaps
     - no round; -19.3 ps, +5.3 ps; 207 swaps
   * - final
     - cell area 6,703.9 um2, 47,934 cells, SLVT 18.5%; setup +10.6 ps
       (SS), hold +22.2 ps (SS) and +6.0 ps (FF); ``clk`` 262.8 ps mean at
       SS, 250.2 to 293.0 ps (spread 42.8 ps)
     - 6,417.0 um2, 47,022 cells, 18.8%; +8.3 ps, +4.4 ps (FF); 266.3
       ps, spread 44.8 ps

Slew after extraction: **23 pins over the limit at SS** on 7 nets, up to
398.3 ps at ``_37300_/A2`` (2 at TT, none at FF), against 229 pins on 54
nets. All seven are synthesis ``BUFx2`` (SLVT) nets with eight loads, 56
to 86 um by 9 to 32 um. The switch's LEF is byte-equal to run 014's. The
congestion map of the global route is ``images/xbar_switch_grt_congestion.png``
(worst gcell share 1.65, the crowded gcells in the north half) and the routed switch ``images/xbar_switch_final.png``.

Why these seven were missed: the final database's nets were routed
globally again (a script outside the flow, the stage's layer
adjustments) and their wires estimated at three scales. At 1.5 the 23
pins read at 1.113 times their extracted slew or more (median 1.133), and
231 pins of the switch were over the limit; at 1.7, 1.272 or more and
1,451 pins; at 2.0, 1.517 and 3,256. So the scale of 1.5 reads these
nets above their extracted slew on a route of the final netlist, and
they passed the repair because their global routes grew after it: the
repair runs on the route made before its 1,971 buffers, and the
incremental route that follows it lengthened them.

5 The ingress's ECO stage again
===============================

``make FLOW_THREADS=8 abstract-xbar_ingress`` ran the ingress's ECO stage
with the committed scripts (1,660 s; a first start at five threads was
stopped after four minutes and started again at eight, the count of run
012). It found the same miss as in run 012 (extracted setup -54.0 ps,
hold -0.4 ps), changed 764 cells, and its route repeated run 012's
marker counts pass for pass; the database came out byte-equal to run
012's (``cmp``), so the swap, finish, GDS and abstract stages were up to
date. The ingress's results and its run 012 sign-off (SIGNOFF PASS) are
therefore those of the current scripts.

6 Switch sign-off and own checks
================================

Sign-off (``signoff run -j 6 --record signoff/xbar_switch.toml``, verdict
lines in ``excerpts/015_xbar_switch_signoff.txt``): **SIGNOFF OPEN, 25
passed, open only on electrical** (the 23 slew pins above). Setup +10.1
ps, hold +6.0 ps, power 27.4 mW (bench ``workload``, typical corner),
cell area 6,662.9 um2 and 573,410 um of wire as sign-off counts them;
drc, routing and lvs pass.

``make design-checks-xbar_switch``: SLVT 18.5% (pass), hold buffers 4.5%
of cell area (pass), utilization 45.0% of the core by the synthesized
cells with scan (fails against 50%, as before). ``make
scan-shift-xbar_switch SCAN_STAGE=6_final``: 5 chains (1,363, 3 x 1,364
and 282 flops), none off a chain, PASS.

7 Flat hold at FF on scan_out[4]
================================

``scripts/flat_timing.tcl`` now names the register at which each clock's
port budgets are taken (``at_mean_arrival`` of the sign-off's SDC
procedures picks the register nearest the clock's mean arrival). Run on
run 014's final netlists (``scripts/flat_timing.sh`` with the levels'
final netlists and SPEFs, outside ``make``), it gave the same figures as
run 014 (setup +8.3 ps, hold +11.8 ps at SS and -0.5 ps at FF on
``scan_out[4]``, insertion 661.8 ps, skew 92.5 ps) and named
``ring_out_data[42]`` for ``ring_clk`` and a register of ``u_ingress_1``
for ``clk``. The top's own sign-off takes ``ring_out_data[7]`` for
``ring_clk`` (its ``effective.sdc``). On the top's final database at FF,
one corner loaded, ``ring_clk`` reaches ``ring_out_data[42]`` at 286.1 ps
and ``ring_out_data[7]`` at 219.7 ps. Flat timing therefore checks the
output ``scan_out[4]`` against an edge 66.4 ps later than the top's
sign-off does, which is why its hold miss shows there alone; the top's
sign-off reads its worst hold at FF, +0.4 ps, on
``clu_credit_valid[2]``.
8 Where the top's clk insertion goes
====================================

Run 014's final top database was read with its own SPEF at SS, one corner
in the session (a script outside the flow), and each partition pin's and
two registers' clock paths traced back to the ``clk`` port, buffer by
buffer:

.. list-table:: clk arrivals at SS, run 014 top, extracted
   :header-rows: 1

   * - Path
     - Arrival (ps)
   * - ``clk`` port to the output of ``clkbuf_top_root`` (``BUFx24`` at
       the east edge, x = 420.7 um, 22 loads: the first buffer of every
       branch)
     - 41.4
   * - ``u_ingress_0`` branch: two ``BUFx16f`` beside the root (3.5 and
       7.3 um from it)
     - 97.0
   * - the same branch: six stages of 60 um west along y = 161.2 um to
       x = 60.9 um (35.5 ps a stage)
     - 310.1
   * - the same branch: last driver (``BUFx6f``), ``u_ingress_0/clk``
     - 326.6; with the ingress's routed 241.8 ps its registers at 568.4
   * - register-tree trunk: seven buffers to x = 220.4 um, then 4 delay
       pads (99 ps), the tree's root ``clkbuf_0_clk``
     - 389.4
   * - the tree builder's tree below it: two of its own delay buffers
       (64 ps), the slice 3 clock gate (27 ps), three levels, at
       ``g_slice[3].station_flit_q[141]``
     - 614.2
   * - ungated ``g_slice[3].station_valid_q``: its branch of seven
       buffers, 10 delay pads and 3 delay buffers of the ECO stage
     - 566.9

The other partition branches carry delay pads as well (``u_ingress_1``
2, ``u_ingress_3`` 8, the switch 4). So the 550 ps budget of every sink
is set by the one branch without a pad, the one to ``u_ingress_0``, 370
um from the clock pin, and the top's own registers then carry 100 to 250
ps of delay buffers to meet it. The architecture's 250 ps from the clock
pin to each ingress pin would need that branch about 75 ps faster.

A trial of the tree stage outside the flow (run 014's placed top, four
threads, stopped after the branches were built) put the branch buffers
every 60 um along the path from the root buffer, none beside it: the
``u_ingress_0`` branch then reached 301.9 ps through 7 buffers on the
placement estimate, against 322.3 ps through 9 in run 014's tree stage, a
gain of 20 ps. The rest would have to come from faster stages, such as
a trunk on M7 with wider wires, which was not tried.

9 Trials, not run and next steps
================================

* Two trials of the switch's global route and detailed route run outside
  ``make`` from its clock tree database, at eight and seven threads: the
  scale at 1.7 (2,701 buffers on 1,320 nets, usage 58.38%, no overflow),
  and the scale at 1.5 with the slew repair run a second time on the
  scaled wires after the incremental route (231 pins over the limit
  there, the same count as the calibration of section 4; 97 buffers on 51
  nets; 24 pins over after the second incremental route; usage 58.44%, no
  overflow). The route at 1.7 had 50
  markers after pass 21 (87 after pass 15) and was stopped. The route with
  the second repair ended clean after 22 passes (5,274 s), and its
  extracted wires left **3 pins over the limit at SS, up to 321.1 ps**,
  before the swap stage (setup -21.8 ps there). That second repair is now
  in ``grt.tcl`` (commit 24c19a0), and the trial's global and detailed
  route databases were installed as the switch's stage outputs with the
  stamps that ``stage.sh`` computes; the switch's later stages and its
  sign-off were not run on them, so the switch's figures above stay those
  of the scale-only route.
* The top was not built again on run 015's switch in this run (its
  build takes about two hours at twelve threads and its sign-off most of
  an hour). Its figures, its sign-off and the flat timing
  are run 014's, on run 014's switch. The top's ECO stage now allows a
  fourth round (commit 9cec616), since in run 014 the routes of rounds 1
  and 2 left hold at -3.5 and -9.2 ps at FF and the third ended at +0.4
  ps; that change has not run.
* Insertion (661.8 ps, run 014): the 550 ps budget follows from the branch
  to ``u_ingress_0`` (section 8). Dropping the buffers beside the root
  gains about 20 ps; reaching the plan's 500 ps needs faster stages on
  that branch, which were not tried.
* The top's own hold buffers (26.1%), the clock spreads (ingress 21.1 ps,
  switch 42.8 ps) and the switch's utilization (45%) are as in run 014.
* The scan and four-state damaged cases ran only in the CI run (section
  10), and the other own checks were not run on run 015's switch beyond
  its design checks and scan shift.

10 CI
=====

``.ci/run`` on a clean clone with an empty HOME (``make ci``): 13 passed,
0 failed, at commit 8aae07e and again at commit ee4f6e1. The commits
after it change ``grt.tcl`` for the switch, the run record, the README
and the open items; CI builds no switch.
