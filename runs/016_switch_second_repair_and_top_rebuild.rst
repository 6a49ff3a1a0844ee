=====================================================================
Run 016: switch on its second slew repair, top built again on it
=====================================================================

1 Purpose
=========

Run 015 left the switch's later stages and sign-off unrun on the route
with the second slew repair at global route (commit 24c19a0), and the top
built on run 014's switch. This run:

* runs the switch's ECO, swap, finish, GDS and abstract stages on that
  route, and signs it off (section 2);
* tries to mend the one net still over the slew limit with a buffer and a
  route of only the touched nets (section 3);
* builds the top again on this switch, with up to four ECO rounds (commit
  9cec616), signs it off and runs the own scripts and flat timing on the
  whole design (sections 4 to 6).

2 The switch on the second slew repair
======================================

The switch's global route and detailed route databases are run 015's
trial (``grt.tcl`` of commit 24c19a0 on run 014's clock tree database;
6,166 pins over the limit on the wires scaled by 1.5, 231 after the
incremental route, 24 after the second repair; the detailed route clean
after 22 passes, 5,274 s at seven threads), installed in run 015 with the
stamps that ``stage.sh`` computes. ``make FLOW_THREADS=10
abstract-xbar_switch`` ran the later stages: no ECO round (extracted
setup -19.5 ps, hold +5.5 ps), 239 Vt swaps (setup +13.2 ps on the same
parasitics, no size change taken back), fill, GDS and the three timing
views, each in a session of its own. The timing views and the GDS are
new; the top's floorplan on the new views came out byte-equal to run
014's, since its grid stage was up to date.

.. list-table:: Switch, run 016 against run 015
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 015
   * - slew pins over 320 ps at SS (extracted)
     - **3 on 1 net**, up to 321.1 ps at ``_42592_/A2``; none at TT or FF
     - 23 on 7 nets, up to 398.3 ps; 2 at TT
   * - setup, hold (FF), sign-off
     - +12.1 ps, +5.5 ps
     - +10.1 ps, +6.0 ps
   * - cell area (sign-off), power (typical, ``workload``)
     - 6,692.7 um2, 27.5 mW
     - 6,662.9 um2, 27.4 mW
   * - ``clk`` at SS: mean, least to greatest
     - 261.7 ps, 248.7 to 291.5 ps (spread 42.8 ps)
     - 262.8 ps, 250.2 to 293.0 ps (42.8 ps)
   * - SLVT share, hold buffers (design checks)
     - 18.5% (pass), 4.5% of cell area (pass)
     - 18.5%, 4.5%

Sign-off (``signoff run -j 10 --record signoff/xbar_switch.toml``, verdict
lines in ``excerpts/016_xbar_switch_signoff.txt``): **SIGNOFF OPEN, 25
passed, open only on electrical**, the three pins at SS in ``func`` and
``shift``. drc, routing and lvs pass. ``make design-checks-xbar_switch``:
SLVT and hold buffers pass, utilization 45.0% fails as before. ``make
scan-shift-xbar_switch SCAN_STAGE=6_final``: five chains, none off a
chain, PASS. The congestion map of the installed global route (worst
gcell share 1.65) is ``images/xbar_switch_grt_congestion.png`` and the
routed switch ``images/xbar_switch_final.png``.

The net left: ``_10463_``, a synthesis ``BUFx2`` (SLVT) at (22.0, 38.6) um
that drives eight ``OAI22x1`` (RVT), three near it and five 32 to 63 um
east of it, 38.5 fF of wire and 5.8 to 8.1 fF of pins. Its far loads
read 319.1 to 321.1 ps. Its loads are already RVT, whose input pins are
the smallest of the three Vt (``A2`` 1.125 fF at SS against 1.163 fF in
LVT and 1.205 fF in SLVT), and its driver is SLVT, so no swap of the same
footprint lowers its slew.

3 A buffer on that net, routed alone
====================================

A trial outside the flow, at four threads on the switch's ECO database,
applied the 239 swaps, put a ``BUFx4`` (SLVT) in front of the five far
loads at their centre (``insert_buffer -load_pins``), legalized it with
every other cell locked, ended the incremental global route, and routed
the two touched nets in detail with every other net's wires kept. The
session had not extracted, so the router's patches were in it (run 015's
trial of this kind had extracted first). The router stopped with
DRT-1231 (a pin without an access point) on the scan enable pin of a
flop 30 um from the buffer, on a net the trial had not touched. With that
net's wires removed too, the first pass (nine minutes, four threads)
ended at 251 markers, spread over the switch, and the second at 110; in
the third the router stopped again with DRT-1231, on the D pin of
``u_crossbar.g_output[2].data_q[165]``, and the trial was ended. A route
of only the touched nets does not hold on this switch, and a route of
every net again took 5,274 s in run 015, so the net stays open in
``signoff/pending``. The trial's script changes were not committed.

4 The top on this switch
========================

``make FLOW_THREADS=10 finish-cobia_xbar`` built the top again on the new
switch views (run 014's top was built at twelve threads). A first start
found the ingress's global route stage out of date, since ``grt.tcl``
changed for the switch in commit 24c19a0; it was stopped, and ``make
FLOW_THREADS=8 abstract-xbar_ingress`` (eight threads, the count of run
012) ran that stage again in 386 s. Its database came out byte-equal, so
every later ingress stage stayed up to date and run 012's ingress
sign-off stands.

.. list-table:: Top, run 016 against run 014
   :header-rows: 1

   * - Stage
     - Run 016
     - Run 014
   * - floorplan, grid, placement
     - floorplan byte-equal to run 014's (grid up to date); placement 63 s
     - as built in run 014
   * - clock trees and hold repair
     - 879 s; 2,876 hold buffers; setup +48.5 ps, hold +5.9 ps (SS)
     - see run 014's record
   * - global route
     - 92 slew buffers on 61 nets, 3,790 hold buffers; usage 9.09%
       before and 9.19% after repair, no overflow, worst gcell share 1.03
       (``images/cobia_xbar_grt_congestion.png``); setup +24.4 ps, hold
       +5.9 ps (FF)
     - 3,792 hold buffers; 9.08% and 9.17%, no overflow, 1.03
   * - detailed route
     - 867 s, clean after 7 passes
     - clean
   * - ECO rounds (extracted, before each round's repair)
     - round 1: setup +41.4 ps, hold -17.0 ps, 2,326 hold buffers, 26
       delay buffers at early registers, 3 on wires round the
       partitions; round 2: +82.8 ps, -1.1 ps, 111; round 3: +80.8 ps,
       -7.8 ps, 90; round 4: +84.1 ps, -2.4 ps, 16 hold buffers, 1 delay
       buffer; each round routed every net again on its guides, the last
       ending clean; 5,154 s in all
     - three rounds, the third ending at +0.4 ps at FF
   * - partition ``clk`` pins, each round against its target
     - ``u_ingress_0`` +22.8 to +24.9 ps, ``u_ingress_1`` +4.3 to +5.8,
       ``u_ingress_2`` +2.1 to +3.8, ``u_ingress_3`` -1.8 to -2.2,
       ``u_switch`` -12.5 to -13.6 ps (the stage moves a pin only when it
       is more than 40 ps off)
     - within +18.4 and -11.0 ps
   * - swap and final
     - no Vt swap needed; setup +65.3 ps (SS), hold +8.4 ps (SS) and
       +4.3 ps (FF); the top's own cell area 2,756.9 um2 in the stage
       report; ``clk`` at SS 593.0 ps mean over the stage report's 2,792
       sinks, from 275.8 ps (the switch's pin) to 617.2 ps
     - +70.4 ps setup and +0.4 ps hold at sign-off

The routed top is ``images/cobia_xbar_final.png``.

5 Top sign-off
==============

``signoff run -j 10 --record signoff/cobia_xbar.toml`` (verdict lines in
``excerpts/016_cobia_xbar_signoff.txt``, 2,615 s, most of it in drc):
**SIGNOFF OPEN, 28 passed, open only on levels**, which reads the
switch's own verdict (section 2). Slack passes with setup +62.1 ps and
hold +4.3 ps (the partition views' early delays derated by 0.855, as since
run 013); clocks, electrical, drc, routing, lvs and ir pass. Power is
266.8 mW for the whole design at the typical corner with each partition
at its own figure (265.6 mW in run 014). The top's own cell area is
2,468.2 um2 as sign-off counts it, and its wire 415,334 um.

6 Own scripts and flat timing
=============================

``make -k scan-shift four-state design-checks flat-timing ir-split
SCAN_STAGE=6_final`` ran while the top's sign-off ran; ``make ir-split``
ran again after sign-off had written its drop results, since the first
found no ``VSS.log`` yet and failed for that. Verdict lines are in
``excerpts/016_own_checks.txt``.

* Scan shift: every chain of the ingress, the switch and the top passes,
  no scan flop off a chain. Four-state: PASS.
* Design checks: SLVT passes at every level (17.7% of all cells); hold
  buffers pass for each partition and the whole design (5.2%) and fail
  for the top's own cells, **27.2%** (671.3 of 2,468.2 um2; 26.1% in run
  014); the switch's utilization 45.0% fails as before; the channels pass
  (11.892 to 12.000 um).
* IR split: VDD 2.30% at the top and 0.29% in the switch, 2.59%; VSS
  2.43% and 0.26%, 2.69%, both under 3% (2.49% and 2.71% in run 014).
* Flat timing (both corners, each level's final netlist and each copy's
  SPEF): setup +15.0 ps at SS (inside the switch,
  ``u_credit.credit_avail_q[9]`` to ``g_slice[2].drop_less_q``), +223.7
  ps at FF; the skew across the boundaries 94.9 ps (limit 100); every
  partition budget holds (ingress copies 238.6 to 240.1 ps from their
  pins, the switch 259.6 ps); ``ring_clk`` insertion 576.8 ps passes.
  It fails on ``clk`` insertion, **663.8 ps** with the late derate at
  ``g_slice[3].port_flit_q[7]`` (8,836 of 27,698 sinks over 600 ps;
  661.8 ps in run 014), and on hold: **-6.9 ps at SS on one endpoint**
  and at FF -2.1 ps on ``scan_out[4]`` (-0.5 ps in run 014) and -1.1
  ps on ``slc_credit_valid[7]``. The SS miss is the input
  ``slc_credit_valid[7]`` into the top's ``slc_credit_valid_q[7]``: flat
  timing takes the port's budget at the register nearest ``clk``'s mean
  arrival over the whole hierarchy (``u_ingress_2``'s
  ``port_flit_q[118]``, 512.5 ps at SS), and the capturing register is
  clocked at 623.7 ps. The top's own sign-off takes that budget at one of
  its own registers and passes hold (+4.3 ps). This is the same cause as
  run 015 found for ``scan_out[4]`` (section 7 of that record), now on an
  input as well.

7 Not run and next steps
========================

* The switch stays open on one net (section 3), and so the top stays
  open on levels. Mending it needs a route that changes only that net,
  or a repair at global route that reaches it, followed by a route of the
  whole switch (about 1.5 h) and a new top (about 2.5 h and 45 minutes
  of sign-off).
* Two reads outside the flow point at the next change for that net. A
  global route of the installed global-route database, repeated in a
  session of its own, estimates ``_10463_``'s far loads at 401.3 ps on
  wires scaled by 1.5 (253.4 ps unscaled, 43.1 fF of scaled wire), far
  over the limit. That suggests, without proving it, that the net was
  missed by the order of repair and route rather than by the scale: the
  second repair runs on one route and the incremental route after it
  gives the net another. Whether this session's global route repeats the
  stage's own was not checked. A trial of
  ``grt.tcl`` at four threads with the second repair at a slew margin of
  5% instead of 0 repeated the first repair exactly (6,166 pins, 1,971
  buffers on 1,000 nets, 231 pins after the incremental route), put 246
  buffers on 134 nets (97 on 51 at 0%) and left 10 pins over after its
  route (24 at 0%), usage 58.41%, no overflow, setup -2.3 ps; it did not
  buffer ``_10463_`` either; the margin was not committed.
* A third trial of ``grt.tcl`` at eight threads repeated the repair and
  the incremental route while a pin was over on the scaled wires, up to
  four repairs after the first. It repeated run 015's trial through the
  second repair (97 buffers on 51 nets, 24 pins left, ``_10463_`` at
  401.3 ps), then the third repair put 9 buffers on 5 nets, ``_10463_``
  among them (``_42592_/A2`` then at 51.0 ps on the scaled wires), and **left no pin over**;
  usage 58.44%, no overflow, utilization 57.7%, setup -2.4 ps. The loop
  is now in ``grt.tcl`` (commit e8e61d8, which differs from the trial's
  copy only in two report lines of the trial), and the trial's global
  route database, log and reports are installed as the switch's stage
  output with the stamp that ``stage.sh`` computes for the committed
  inputs. The detailed route and the later stages have not run on it,
  so the switch's figures above stay those of the route with one repair
  more. ``make`` now routes the switch again (about 1.5 h), then builds
  the top on it (about 2.5 h); the change to ``grt.tcl`` also makes the
  ingress's global route stage run again, which gave a byte-equal
  database at eight threads in this run.
* ``clk`` insertion (663.8 ps) and the top's own hold buffers (27.2%) are
  open as in run 014. The tree-stage trial of run 015 (no buffers beside
  the root, 20 ps) was not taken into the flow.
* Flat hold misses at the port budgets (-6.9 ps at SS, -2.1 ps at FF)
  follow from where flat timing takes the budget reference; which
  register the reference should be was not settled in this run.
* The top's balance to ``u_ingress_0``'s pin, +24.1 ps against the 10
  ps target in the last ECO round, is now a row of its own in
  ``signoff/pending`` (+18.4 ps in run 014, not listed then).
* The switch's utilization (45%) and the clock spreads (ingress 21.1 ps,
  switch 42.8 ps) are as in run 015.

8 CI
====

``.ci/run`` on a clean clone with an empty HOME (``make ci``): 13 passed,
0 failed, at commit c0fb591 and again at commit 18955e2. The commits
between them change this record,
the README, the open items and ``grt.tcl`` for the switch (CI builds no
switch and runs no global route).
