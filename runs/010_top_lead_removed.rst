===========================================================
Run 010: switch ECO route tried, top rebuilt without a lead
===========================================================

1 Purpose
=========

Run 009 left the switch open on slew (1,397 pins over 320 ps at SS) and on
two router markers, and the top open on hold at FF, slew on 4 pins and clk
port skew, after a 40 ps lead of the top's flops over the partitions moved
the top's port budgets. This run tries a full ECO route round on the
switch, and builds the top again from its clock tree with the lead taken
out (``cts_top.tcl``, ``eco.tcl``) and up to two ECO rounds.

2 Switch ECO route
==================

With ``eco_rounds_xbar_switch`` at 1, the switch's ECO stage (twelve
threads) read setup -27.2 ps and hold +4.9 ps on its extracted parasitics,
added 609 slew buffers in 597 nets, resized 906 cells (600 Vt swaps, 306
up) and 8 clones (setup +24.3 ps on the parasitics of the unchanged nets),
and 2 hold buffers; 1,380 cells were new, resized or moved. Every wire was
removed and the router followed the kept guides. Its markers after each
pass:

.. list-table:: Switch ECO route, run 010, against the first route (run 009)
   :header-rows: 1

   * - Pass
     - ECO route
     - First route
   * - 0
     - 54,650
     - 31,444
   * - 1
     - 39,225
     - 13,728
   * - 2
     - 40,500
     - 12,909
   * - 3
     - 29,403
     - 1,903

The passes took 11.8, 9.8, 9.3 and 17.0 minutes, and the first route had reached 739
markers after its fifth. The run was stopped during the fifth pass, about 55
minutes into the route. ``eco_rounds_xbar_switch`` is back at 0, and the
switch's ECO stage, run again with it, wrote a database byte for byte equal
to that of run 009, so the switch's later stages, views and sign-off of
run 009 stand.

The slew misses were traced on the final database with its SPEF (slow
corner, ``get_property slew_max`` on every input pin): 322 nets have an
input over 320 ps, and 316 of them are driven by a ``BUFx2_ASAP7_75t_SL``
with eight loads. All 316 stand in the synthesized netlist under the same
names and master (``1_synth.v`` holds 3,970 ``BUFx2`` cells); the repairs
at placement and global route, with their 10% slew margin, left them as
they were, and on the detailed route's extracted wires their loads are
over the limit. They call for the buffers to be resized or removed ahead of the
route, not for an ECO route (section 6).

3 Ingress
=========

The ECO script changed twice in this run (the top's lead, then its pin
tolerance and hold-repair guard), which made the ingress's ECO stage stale
each time. The stage was run again each time on eight threads, as in run
009, and wrote a database byte for byte equal to run 009's (SHA-256
``2c9fcf18...``), so the ingress's swap, final, abstract stages and its
sign-off of run 009 (SIGNOFF PASS, 27 checks) stand. This also repeats the
ECO stage whose stamp was written without a run in run 009.

4 Top
=====

The top was built again from its placement on the partition views of
run 009 (twelve threads to the route, ten for the ECO stage), with
``top_flop_lead`` at 0 in ``cts_top.tcl`` and ``eco.tcl`` and the sink
budget kept at 550 ps.

.. list-table:: Top stages, run 010
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree (17 min)
     - top flops at 560.5 ps at SS (350.0 ps at FF); partition pins 303.8 to 319.0 ps, ``u_ingress_0`` 14 ps after its target of 308.2 ps (its branch reaches 322.3 ps through 9 buffers before padding); 1,037 hold buffers (3,199 in run 009, 3,838 in run 008)
   * - global route (8 min)
     - 9.07% of the tracks before repair and 9.11% after, no overflow; setup -16.7 ps and hold -28.5 ps before repair; 89 slew buffers in 60 nets, 2,496 hold buffers (789 in run 009)
   * - detailed route (12 min)
     - 0 markers after six passes (4,887, 455, 229, 9, 3, 0)
   * - ECO round 1
     - extracted: setup +37.9 ps, hold -11.9 ps, 13 clock drivers over 55 ps of slew (16 upsized); partition pins 19.7 (``u_ingress_0``) to 37.1 ps (``u_switch``) early, none moved; 7 slew buffers, 22 Vt swaps, 2,390 hold buffers (2,064 endpoints, -28.9 to +0.2 ps against the 5 ps margin), stopped at its cap; 2,434 cells changed, every wire routed again, 0 markers
   * - ECO round 2
     - extracted: setup +34.2 ps, hold -20.2 ps; pins 27.7 to 47.1 ps early, so ``u_ingress_3`` (40.3) and ``u_switch`` (47.1) got two delay buffers each; 4 slew nets found and none mended, 3 Vt swaps, 1,048 hold buffers (446 endpoints, -23.3 to +5.0 ps); 1,056 cells changed, every wire routed again, 0 markers
   * - swap
     - setup +30.6 ps, hold -4.4 ps at FF extracted; nothing swapped
   * - final report
     - setup +30.6 ps, hold +22.1 ps at SS and -4.4 ps at FF (TNS -8.8 ps); clk at the top's sinks 586.6 ps mean at SS; partition pins 318.4, 307.3, 309.3, 353.4 and 324.0 ps (``u_switch``); 3 pins over the 320 ps slew limit, worst 437.8 ps at ``wire3184/A``

The first pass of the ECO stage still balanced each pin to within 10 ps:
it added one or two delay buffers (20 ps each) at every partition pin,
which left 1,113 cluster inputs of the ingresses missing hold by up to
47.6 ps at FF, and its hold repair stopped at its cap of new buffers
(RSZ-0060 ended the stage). ``eco.tcl`` now moves only a pin that is more
than 40 ps off, and a hold repair that reaches its cap ends with a warning
instead of an error; the stage was run again from the routed database with
that script, as the table shows.

The routed pins come early against the top's flops because the register
tree gains more delay in routing than the partition branches, which are
strong buffers every 60 um: at the tree stage the top's flops stood at
560.5 ps, after routing at 586.6 ps, while the ingress pins kept their
place. The second round's delay buffers at ``u_switch`` made the switch's
registers 40 ps later, and the top's credit registers into the switch's
credit return now miss hold in flat timing (section 5).

The three slew misses are ``ring_out_data`` nets: a ``BUFx16f`` of the
repair west of the switch, at (146.6, 191.4) um, drives one at (275.7,
212.2) um east of it over a 41.6 fF wire (``report_net`` on the final
database with its SPEF). The top may cross the switch only on M7, which is
vertical, so the wire runs round the switch, while the repair places its
buffers along the straight line, over the partition; it finds the
violation and adds nothing (round 2: 4 nets, 0 buffers). The timing of the
ring is not at risk (1,852 ps of slack on the 2.5 ns budget).

The top's hold repair added 6,971 buffers in all (1,037 at the tree, 2,496
at global route, 2,390 and 1,048 in the ECO rounds): with the top's flops
and the partitions at one latency at SS, the slice stations are clocked
after the switch's flit outputs at FF, as in run 008.

5 Sign-off and own scripts
==========================

``signoff run -j 8`` on the top (``excerpts/010_cobia_xbar_signoff.txt``)
read SIGNOFF OPEN, 24 checks passed, open on drc, slack, clocks,
electrical and levels. A first run with the rows of run 009 was stopped
after its clocks check failed without a row (port skew); the rows were
written from its figures and the run started again. Two rows were reworded
after the second run (the slack row now names the two kinds of hold
endpoint), which changes no verdict.

.. list-table:: Top sign-off, run 010
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -17.6 ps at SS on 1 of 9,796 endpoints, the input ``slc_credit_valid[7]`` into its port register; hold -4.4 ps at FF on 4 of 9,794 endpoints (two scan paths between top flops, worst ``g_slice[1].port_valid_q`` to ``g_slice[0].port_flit_q[28]``; two slice credit inputs of the switch at -0.4 and -0.2 ps); output hold -0.2 ps at ``slc_ready[2]``
   * - clocks
     - clk port skew 82.0 ps at SS against 50 ps (68.1 ps at TT, 60.3 ps at FF), 29 of 1,432 port registers, worst ``g_slice[3].port_valid_q`` at 505.1 ps against their mean of 587.1 ps; every other item passes
   * - electrical
     - 3 pins over the 320 ps slew limit at every corner, worst 437.8 ps at ``wire3184/A`` (section 4)
   * - ir
     - passes: 2.14% on VDD and 2.44% on VSS against the top's 2.6%
   * - lvs, routing, placement, grid, power, exceptions, crossings and the rest
     - pass
   * - drc
     - 2 M4.S.1 errors at (154.52, 173.59 and 173.61) um, the switch's own at its south-west corner (the deck ran on 250 of the 1,247 windows)
   * - levels
     - the switch's own run is OPEN
   * - workload power
     - 264.1 mW with each ingress at its own 56.43 mW (typical corner; 237.9 mW in run 009)

Own scripts on this top with the partitions of run 009
(``excerpts/010_own_checks.txt``):

* Flat timing (``make flat-timing``): setup +2.9 ps at SS (a ``ring_clk``
  to ``clk`` path inside the switch) and +191.7 ps at FF; hold +14.0 ps at
  SS and -10.2 ps at FF on 17 endpoints (TNS -68.1 ps): 8 from the top's
  slice credit registers into the switch's credit return registers, 6
  from ingress credit registers into the top's cluster credit registers,
  2 scan paths between top flops and 1 ingress flit register into the
  switch. clk insertion with the 5% late derate reaches 664.3 ps at a
  switch register (14,957 of 27,698 sinks over 600 ps; 24,939 in run 009);
  the boundary skew is 112.2 ps (132.0 ps in run 009), from the top port
  register ``g_slice[3].port_valid_q`` at 505.1 ps to a switch register at
  617.3 ps. Arrivals at SS: top flops 505.1 to 612.4 ps, ``u_ingress_0``
  547.5 to 568.6, ``u_ingress_1`` 537.7 to 558.8, ``u_ingress_2`` 538.5 to
  559.6, ``u_ingress_3`` 583.6 to 604.7, switch 573.1 to 617.3 ps. Each
  copy's budget holds: 238.6 to 240.0 ps from the ingress pins, 263.7 ps
  from the switch's.
* Design checks: the top's own hold buffers are 22.1% of its cell area
  (508.2 of 2,300.4 um2) against 10% (fails), 4.8% of the whole design;
  SLVT 1.1% own, 18.1% of the design; the switch's utilization 45.0%
  fails as listed; everything else passes.
* IR split: 2.14% and 0.26% (switch) give 2.40% on VDD, 2.44% and 0.31%
  give 2.75% on VSS, both within 3%; the feed model matches the top's
  grid.
* Scan shift through every chain of the final top (five chains of 3,417
  to 6,913 flops) and of each partition passes; the four-state reset
  simulation passes (0 unknown control outputs).
* CI from a clean clone of commit 25f7cdf with an empty HOME: 13 passed,
  0 failed.

6 Diagnosis and next steps
==========================

* Without the lead the top's hold repair is back to the size of run 008
  (6,971 buffers added, 22.1% of the top's own area), and the port skew
  now fails: the top's own flops spread over 107 ps after routing, and
  their mean moves 26 ps later between the tree stage and the final
  database, while the partition branches do not. The early flops are
  the ungated groups, each on a branch of its own. A trial in a scratch
  folder, not part of the build, took the swap stage's database and
  parasitics, found every top register whose clock came more than 30 ps
  before the mean of the top's registers (2,787, mean 587.1 ps, 505.1 to
  612.4 ps, 34 more than 50 ps from the mean), and put one to four
  ``BUFx4`` delay buffers (20 ps each) in front of them on their group's
  clock net: 32 buffers on 16 groups. Every wire routed again (ten
  threads, 0 markers after six passes), and extracted: 556.9 to 615.8 ps
  (mean 589.0 ps), none more than 50 ps from the mean; setup +37.3 ps and
  hold -13.9 ps at FF before any hold repair; the three slew pins stay.
  The ECO stage is to balance the ungated groups in this way, before its
  hold repair, in the next top run.
* The lead helped the stations and hurt the cluster inputs; neither
  setting meets the hold-buffer target. Delaying the switch's flit
  outputs inside the switch (its output hold budget), so that the
  station hold is mended where the paths start, is the next thing to
  try, and needs the switch built again.
* The three slow ``ring_out_data`` nets need their buffers placed along
  the route round the switch (or the ring's output registers placed near
  the east edge), which the repair cannot do by itself.
* The switch's slew misses come from 316 synthesis buffers with eight
  loads each. Removing synthesis buffers before placement, or sizing up
  every buffer whose estimated slew at global route is within 25% of the
  limit, needs a new switch route (about 1.5 h on twelve threads) and a
  new top; the ECO route is no way round it (section 2).
* Flat insertion cannot meet 600 ps with the derate while the branch to
  ``u_ingress_0`` takes 320 ps (its plan is 250 ps): it runs 373 um along
  the channel under the switch, mostly on M4 (20 ohm/um in the platform's
  layer table, against 12 on M6); on M6, or with a double-width rule,
  its wire resistance falls by 40 to 50%, which is to be tried at the
  top's tree stage.
