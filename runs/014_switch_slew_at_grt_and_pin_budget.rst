=======================================================================
Run 014: switch slew repair on scaled wires, top pins to a fixed budget
=======================================================================

1 Purpose
=========

Run 013 left the switch open on slew (1,421 pins over the limit after
extraction) and on 3 routing markers, and the top's ECO stage moved the
switch's clock pin 72.7 ps later to meet a port-register mean that routing
had carried 42 ps past the tree's budget, so flat timing read insertion at
692.1 ps, skew at 147.9 ps and 14 hold misses at FF. This run:

* measures the switch's global-route estimate against its extracted wires
  and repairs slew at global route on wires scaled to match
  (``flow/scripts/grt.tcl``);
* balances the top's partition pins to the fixed sink budget of 550 ps in
  the ECO stage (``flow/scripts/eco.tcl``), first on run 012's partitions
  (step A below);
* then, after step A's flat timing, balances every top register on
  ``clk`` rather than the port registers alone and allows the top a third
  ECO round (``flow/scripts/eco_top.tcl``, ``flow/flow.mk``), and rebuilds
  the top on the new switch (step B).

2 The switch's global-route estimate against extraction
=======================================================

On the switch's final database of run 012 with its SPEF, the 335 nets
over the slew limit (1,421 pins) were routed globally again with the
stage's layer adjustments, and their wires estimated from that route
(``estimate_parasitics -global_routing``) with every layer's resistance
and capacitance scaled by a factor, at SS:

.. list-table:: Global-route estimate against extraction, 335 nets, run 012 database
   :header-rows: 1

   * - Layer R and C
     - Pins over the limit, whole switch
     - Estimated / extracted wire capacitance, median
     - Estimated / extracted slew, median (least)
   * - platform values (x 1.0)
     - 16
     - 0.761
     - 0.764 (0.653)
   * - x 1.3
     - 2,004
     - 0.989
     - 1.022 (0.884)
   * - x 1.5
     - 5,011
     - 1.141
     - 1.217 (1.037)
   * - x 1.7
     - 7,970
     - 1.293
     - 1.428 (1.174)

By the global route's guides, those 335 nets run 205 um each on average,
70% of it on M4 to M6, against 79 um and 35% for the other nets with nine
or more pins, so taking them to higher layers would gain little: their
length makes the slew. At x 1.3 the estimate matches the extracted wire
capacitance at the median.

Change: for the switch only, ``grt.tcl`` scales every layer's R and C by
1.3 from the platform's values, repairs slew and capacitance without
margin, restores the values and then repairs as before. The other levels
pass the slew check on extracted wires with the platform's values.

3 Switch build
==============

The switch's global route was run with the new script on run 012's clock
tree database (a trial at four threads outside ``make``, whose database,
log and reports were then installed as the stage's output with the stamp
that ``stage.sh`` computes for the committed inputs); every later stage ran
with ``make FLOW_THREADS=10 abstract-xbar_switch``.

.. list-table:: Switch, run 014 against run 012
   :header-rows: 1

   * - Stage
     - Run 014
     - Run 012
   * - global route, repair
     - 2,933 pins over the limit on the scaled wires; 1,053 buffers on 557
       nets and 5 resized cells (+5.4% area); then, on the platform's values, 23 setup buffers,
       232 resized cells and 415 hold buffers
     - 119 nets over the limit (224 buffers); 26 setup buffers, 231
       resized, 413 hold buffers
   * - global route, result
     - usage 58.41% after repair, no overflow; utilization 55.0%, setup
       -2.2 ps, hold +6.8 ps (FF)
     - 58.50%, no overflow; 52.7%, setup -3.5 ps, hold +6.2 ps
   * - detailed route (4,879 s at ten threads)
     - markers 31,660, 14,303, 13,309, 2,600, 1,236, 781, 619, 422, 296,
       194, 104, 56, 21, 11, 11, 10, 10, 10, 6, 6, 6 and **0 after pass 22**
     - 31,481, 13,522, 12,855, 1,831, 728, 432, 259, 212, ...; 3 after
       pass 30 (the cap)
   * - swap stage
     - extracted setup -19.3 ps, hold +5.3 ps; 207 Vt swaps to setup
       +8.3 ps, hold +4.4 ps
     - extracted -32.4 ps, +5.0 ps; 302 swaps to +8.9 ps, +4.8 ps
   * - final
     - cell area 6,417.0 um2, 47,022 cells, SLVT 18.8%; ``clk`` 266.3 ps
       mean at SS, 252.7 to 297.5 ps (spread 44.8 ps)
     - 6,158.2 um2, 46,195 cells, 19.4%; 267.2 ps, 253.1 to 298.2 ps
       (spread 45.1 ps)

The global route is as full as run 012's and the detailed route converged
faster and ended clean, where run 013's repair at placement (2,661
buffers) had 3,292 markers after 9 passes. None of run 012's three M3
spacing markers at the south-west corner is left.

Slew after extraction (final report and sign-off): 229 pins over the
limit at SS, up to 491.5 ps at ``_43928_/A2`` (36 at TT, 25 at FF), on 54
nets, against 1,421 pins on 335 nets. 53 of the 54 are synthesis
``BUFx2`` (SLVT) nets with eight loads, 57 to 102 um by 4 to 43 um, 26 to
47 fF of extracted wire; the other is an ``AO32x1`` driving one load 85 um
away. The scaled estimate at global route had read them under the limit,
so the 0.884 least ratio of the table above is not a bound on other nets.

Sign-off (``signoff run -j 6 --record signoff/xbar_switch.toml``, verdict
lines in ``excerpts/014_xbar_switch_signoff.txt``): **SIGNOFF OPEN, 25
passed, open only on electrical** (the slew above). Setup +8.3 ps, hold
+4.4 ps, power 26.4 mW (bench ``workload``, typical corner), cell area
6,376.1 um2 and 573,160 um of wire as sign-off counts them. A first run
with ``signoff/pending`` still listing the switch's routing markers read
SIGNOFF FAIL on that row alone ("nothing fails under the pending row");
the row was removed and the electrical row restated, and the run above
followed. Scan shift through the switch's final database passes (``make
scan-shift-xbar_switch SCAN_STAGE=6_final``: 5 chains, none off a chain).

A trial outside the flow on this switch (``5_4_swap.odb``, four threads)
repairs slew on its extracted parasitics with every net held by
``dont_touch`` except the 54 over the limit: 54 buffers, one resized cell,
then every net routed again on its guides as the ECO stage does. The route's markers after
passes 0 to 5 were 33,161, 14,321, 13,614, 2,658, 1,247 and 576, close to
the switch's own route above (31,660 to 781), where the ECO round of run
012's trial (617 buffers) had 23,452 after 5 passes. The trial was stopped
in pass 6 to free its threads for the top's sign-off, so no slew figure
after its route was taken.

4 Top, step A: pins to the fixed budget on run 012's partitions
===============================================================

On run 013's routed top (run 012's partitions), the ECO stage ran again
with the pins balanced to 550 ps less each partition's routed latency,
two rounds as before (``make FLOW_THREADS=12`` with the partitions'
stages held back by ``-o``; 2,683 s). Round 1 found the pins at +23.0
(``u_ingress_0``), +6.8, +5.2, -1.8 and -8.1 ps (switch) from their
targets and round 2 at +25.2, +5.6, +6.8, -2.3 and -7.9 ps, all inside
the 40 ps tolerance, so no pin moved; in run 013 the same pins read
-17.2 to -50.3 ps against the drifting port-register mean. The port
registers themselves were balanced as before (18 and 6 delay buffers;
mean 592.3 ps, 545.0 to 615.1 ps after round 2).

.. list-table:: Top step A against run 013
   :header-rows: 1

   * - Figure
     - Step A
     - Run 013
   * - ``clk`` pins at SS (final report)
     - 332.9, 314.0, 315.0 and 305.9 ps, switch 274.9 ps
     - 332.8, 313.8, 315.0 and 353.7 ps, switch 347.6 ps
   * - stage report after the swap stage
     - setup +90.6 ps (SS), hold +14.5 ps (SS) and **-0.9 ps (FF)**
     - +89.6 ps, +14.7 ps and +0.1 ps
   * - sign-off (``signoff run -j 8 --record``)
     - SIGNOFF FAIL, 27 passed; failed: slack (hold -0.9 ps at FF, 2 of
       9,794 endpoints, ``u_ingress_3/clu_ready[0]`` into
       ``clu_ready[6]$_SDFF_PN0_``); open: levels. Setup +88.3 ps, own
       cell area 2,453.9 um2, power 264.75 mW
     - SIGNOFF OPEN, 28 passed; open: levels
   * - flat setup, hold (SS)
     - +8.9 ps (inside the switch), **+8.1 ps**
     - +8.9 ps, -4.8 ps on 2 endpoints
   * - flat hold (FF)
     - -0.9 ps on 1 endpoint, the port ``scan_out[4]`` from
       ``ring_in_data_q[26]`` (``ring_clk``)
     - -1.9 ps on 14 endpoints
   * - insertion (flat, with the 5% late derate)
     - **661.2 ps** at the top's ``g_slice[3].station_flit_q[41]``, 9,847
       of 27,698 sinks over 600 ps; at SS top 495.7 to 615.2 ps, ingress
       copies 562.0 to 583.1, 544.5 to 565.6, 544.3 to 565.4 and 535.0 to
       556.1 ps, switch 525.9 to 571.0 ps
     - 692.1 ps, 19,794 sinks; switch 598.4 to 643.5 ps
   * - skew across the boundaries
     - **119.6 ps**, from ``g_slice[3].station_valid_q`` (495.7 ps) to
       ``g_slice[3].station_flit_q[41]`` (615.2 ps), both the top's
     - 147.9 ps
   * - top's own hold buffers
     - 26.8% (658.4 of 2,453.9 um2), design 5.3%
     - 26.6%, 5.2%

With the partitions at their budget, what is left is the top's own
spread: its earliest registers, ungated flops of the slice stations on
branches of strong buffers, come out of routing 54 ps before the tree
stage's 550 ps, and the mean of its register tree 42 ps after it. The ECO
balanced only the port registers, and ``station_valid_q`` is not one. Two changes
followed for step B: every top register on ``clk`` is balanced (on step
A's final database, 5 groups of 11 registers would take 13 delay buffers,
among them ``g_slice[0]``, ``[3]`` and ``[5].station_valid_q``,
``rst_n_q`` and ``u_rst_sync.q``), and the top gets a third ECO round, which runs
only while a miss is left. Step A's databases were replaced by step B's;
its figures come from the reports and logs kept from it.

5 Top, step B: rebuilt on the run 014 switch
============================================

The top was built again from its floorplan on the run 014 switch's
abstracts with the committed scripts (``make FLOW_THREADS=12
-o abstract-xbar_ingress -o finish-xbar_ingress finish-cobia_xbar``; the
ingress's databases are run 012's, see section 7).

.. list-table:: Top step B against run 013
   :header-rows: 1

   * - Stage
     - Step B
     - Run 013
   * - clock tree (1,145 s)
     - register tree 550.8 ps, branches to ``u_ingress_0`` to ``_3`` at
       319.0, 303.8, 308.5 and 311.2 ps, switch 283.7 ps (its target
       550 - 266.3 ps); top flops at 560.5 ps (SS); 2,309 hold buffers
     - 2,344 hold buffers
   * - global route (1,341 s)
     - 9.08% of the tracks before repair and 9.17% after, no overflow;
       90 slew buffers on 61 nets, 3,792 hold buffers on 2,558 endpoints
     - 9.08% and 9.18%; 4,197 hold buffers on 2,697 endpoints
   * - detailed route (1,167 s)
     - 5,209, 458, 202, 2, 1 and 0 markers
     - 5,128, 367, 156, 3 and 0
   * - ECO (3,640 s, three rounds)
     - round 1: extracted setup +36.0 ps, hold -20.5 ps; pins +16.3
       (``u_ingress_0``), +10.5, +1.4, -3.6 and -10.5 ps (switch) from
       their targets, none moved; top registers 524.6 to 599.0 ps, after
       the clock upsizing 509.6 to 608.3 ps round 585.6 ps, 24 delay
       buffers on 13 groups; 2,231 hold buffers. Round 2: setup +81.3 ps,
       hold -3.5 ps; registers 549.3 to 615.7 ps round 593.3 ps, 5 delay
       buffers; 347 hold buffers. Round 3: setup +81.7 ps, hold -9.2 ps
       after round 2's route; 1 delay buffer, 19 hold buffers; each round
       routed clean
     - two rounds; the switch's pin moved 72.7 ps and ``u_ingress_3``'s
       47.9 ps in round 2
   * - final (after the swap stage, no swap)
     - cell area 2,719.7 um2, setup +72.8 ps (SS), hold +11.8 ps (SS) and
       +0.4 ps (FF) on the views; ``clk`` pins at 326.6, 317.2, 311.1 and
       304.1 ps, switch 272.7 ps; top sinks at a mean of 592.7 ps (SS)
     - 2,734.5 um2, +89.6 ps, +14.7 and +0.1 ps; pins at 332.8, 313.8,
       315.0 and 353.7 ps, switch 347.6 ps; 591.7 ps

Round 3 ran on a hold miss that round 2's route left, as in step A, and
its own route ended at +0.4 ps. The global-route congestion map is
``images/cobia_xbar_grt_congestion.png`` (worst gcell share 1.03) and the
routed top ``images/cobia_xbar_final.png``.

Sign-off (``signoff run -j 10 --record signoff/cobia_xbar.toml``, verdict
lines in ``excerpts/014_cobia_xbar_signoff.txt``): **SIGNOFF OPEN, 28
passed; open: levels** (the switch's electrical). Setup +70.4 ps, hold
+0.4 ps at FF on the views, own cell area 2,431.0 um2, 411,750 um of wire,
power 265.6 mW (typical corner, each partition at its own run's figure).

6 Own checks
============

On step B's final databases (the run 014 switch, run 012's ingress):
``make flat-timing``, ``make design-checks`` (which stopped after the
switch's utilization failed, so ``make design-checks-cobia_xbar`` ran on
its own), ``make scan-shift-cobia_xbar SCAN_STAGE=6_final`` and the IR
split's script; lines in ``excerpts/014_own_checks.txt``.

.. list-table:: Own checks, step B against run 013
   :header-rows: 1

   * - Check
     - Step B
     - Run 013
   * - flat setup
     - +8.3 ps (SS), +223.3 ps (FF)
     - +8.9 ps, +239.0 ps
   * - flat hold
     - +11.8 ps at SS; **-0.5 ps at FF on 1 endpoint**, the output
       ``scan_out[4]`` from ``ring_in_data_q[26]`` (``ring_clk``), where
       the top's own sign-off reads +0.4 ps; the difference was not traced
     - -4.8 ps at SS on 2; -1.9 ps at FF on 14
   * - insertion
     - **661.8 ps** at ``g_slice[3].station_flit_q[41]``, 9,686 of 27,698
       sinks over 600 ps; ranges at SS: top 565.2 to 615.8 ps, ingress
       copies 555.6 to 576.7, 547.7 to 568.9, 540.4 to 561.5 and 533.2 to
       554.3 ps, switch 523.3 to 568.1 ps
     - 692.1 ps, 19,794 sinks; top 495.6 to 615.5 ps, switch 598.4 to
       643.5 ps
   * - skew across the boundaries
     - **92.5 ps, passes** (limit 100 ps), from the switch's
       ``u_credit.less_q[6]`` to the top's ``g_slice[3].station_flit_q[41]``
     - 147.9 ps
   * - partition budgets in the four placements
     - pass: ingress copies 238.6 to 240.1 ps, switch 264.3 ps
     - pass
   * - ``ring_clk`` insertion
     - 578.5 ps, none over 600 ps
     - 573.4 ps
   * - hold buffers
     - **top's own 26.1%** (634.1 of 2,431.0 um2), ingress 3.0%, switch
       4.7%, design 5.2%
     - 26.6%, 3.0%, 4.9%, 5.2%
   * - SLVT
     - top's own 0.9%, ingress 19.4%, switch 18.8%, design 17.8%
     - 0.9%, 19.4%, 19.4%, 17.9%
   * - utilization
     - switch 45.0% fails as before; ingress 50.0%
     - the same
   * - scan shift
     - PASS at the top: 5 chains through every partition (6,911, 3 x
       6,913 and 3,417 flops), none off a chain; the switch alone: 5
       chains (1,363, 3 x 1,364 and 282 flops)
     - PASS
   * - IR split
     - PASS: 2.49% (VDD, top 2.22% and switch 0.27%), 2.71% (VSS, top
       2.43% and switch 0.28%), run as ``scripts/ir_split.py`` on the
       three sign-off folders; ``make ir-split`` stopped before it, see
       section 7
     - 2.40% (VDD), 2.74% (VSS)

The damaged cases ran on step A's databases and failed as they should:
``make design-checks-bad`` (the damaged ingress fails SLVT at 48.5% and
hold buffers at 19.2%, the top's floorplan with ``u_ingress_3`` moved 5 um
fails the channel at 17.000 um), ``make flat-timing-bad`` (a ``clk``
branch into ``u_ingress_2`` made 300 ps late: skew 369.4 ps, insertion
922.2 ps) and ``make ir-split-bad`` (exactly the damaged rail). The scan
and four-state damaged cases ran only in the CI run from a clean clone
(section 8), the scan case on a placed ingress.

7 Not run and next steps
========================

* The switch's slew: 229 pins on 54 nets after extraction. These nets
  read under the limit on the scaled estimate at global route, so a
  larger scale or a margin there would reach them at the cost of more
  buffers in a switch at 55.0% utilization. The stopped trial of section 3
  suggests that an ECO round with buffers on the failing nets alone routes
  like a first route (about 80 minutes at ten threads); its slew after
  the route was not measured. Next: that round in the switch's ECO stage,
  with the new buffers' wires scaled as at global route.
* Insertion (661.8 ps): every sink is balanced at 550 ps at the tree
  stage, and routing takes the top's own registers to a mean of 592.7 ps,
  so the latest reach 615.8 ps at SS. Moving the top's registers earlier
  than the partitions costs hold at the cluster inputs and the port
  budgets (run 009); the branch to ``u_ingress_0`` needs about 320 ps.
* The top's own hold buffers (26.1%), most on the switch's flit outputs
  into the slice stations.
* Flat hold at FF on ``scan_out[4]`` (-0.5 ps), which the top's sign-off
  reads at +0.4 ps; the cause of the difference was not traced.
* The ingress was not rebuilt or signed off again. ``grt.tcl`` and
  ``eco.tcl`` changed in code that runs only for the switch and the top,
  but their content changed, so ``make`` will run the ingress's global
  route and later stages again; whether they come out byte-equal to run
  012's was not checked. Its clock spread (21.1 ps) and the switch's
  (44.8 ps) stay over 15 ps, and the switch's utilization at 45%.
* ``make ir-split`` first runs the top's grid stage through ``make``,
  which took the ingress's global route again (byte-equal, 378 s) and
  started its ECO stage; that was stopped, so the ingress's ECO stage has
  no stamp and its ``5_3_eco.odb`` holds the routed database, while its
  later databases are run 012's. The feed-model step of ``make ir-split``
  did not run.
* The scan damaged case was not run on these builds, only on the placed
  ingress of the CI run.

8 CI
====

``.ci/run`` on a clean clone of commit 588dc87 with an empty HOME (``make
ci``): 13 passed, 0 failed. The commits after it change documents, the
open items of ``signoff/pending``, the run records and pictures only.
