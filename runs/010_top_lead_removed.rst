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

Each pass took about ten minutes, and the first route had reached 739
markers after its fifth. The run was stopped during the fifth pass, 55
minutes into the route. ``eco_rounds_xbar_switch`` is back at 0, and the
switch's ECO stage, run again with it, wrote a database byte for byte equal
to that of run 009, so the switch's later stages, views and sign-off of
run 009 stand.

The slew misses were traced on the final database with its SPEF (slow
corner, ``get_property slew_max`` on every input pin): 322 nets have an
input over 320 ps, and 316 of them are driven by a ``BUFx2_ASAP7_75t_SL``
with eight loads. These buffers come from synthesis (``1_synth.v`` holds
3,970 ``BUFx2`` cells); the repair at global route, with its 10% slew
margin, left them, and the detailed route's wires then took them over the
limit. They call for the buffers to be resized or removed ahead of the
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

TOP_SIGNOFF

6 Diagnosis and next steps
==========================

NEXT_STEPS
