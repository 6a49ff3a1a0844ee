====================================================================
Run 021: trim stage on the ingress, switch global route
====================================================================

1 Purpose
=========

Run 020 left the ingress with one hold miss (-6.55 ps at FF), one pin over
the slew limit and a clock spread of 29.3 ps, and the switch stuck in the
setup repair of its global route. This run adds a stage that mends a
routed partition's last misses with a route of only the nets that it
touches, bounds the switch's repair at global route, and builds both
partitions on from run 020's databases. The RTL is that of commit f764860
(run 020); no RTL, bench or constraint changed.

2 Switch global route
=====================

In a trial on the switch's tree database of run 020 (a copy of
``grt.tcl`` with ``-verbose`` on the setup repair, eight threads), the
global route and the slew repair on wires scaled by 1.5 (2,491 buffers on
1,139 nets) left setup at -26.7 ps on 290 endpoints within the 20 ps
margin, nearly all of them the credit counters' ``u_credit.port_avail_q``,
whose enable is the grant taken at that slice. The repair then took about
5 s an iteration: 80 iterations in seven minutes took the worst from
-26.7 to -18.7 ps. A gdb sample of the stopped run of run 020 was in the
repair's required-time update each time.

``grt.tcl`` now keeps 5 ps in hand for the switch (180 endpoints), and 20
ps for the other levels as before; the switch's setup misses after routing
go to the Vt swaps of the swap stage. ``make FLOW_THREADS=8
grt-xbar_switch`` ran the stage in 8,059 s: the setup repair ended
after 935 iterations at +3.2 ps within its margin (2 endpoints left, 535
cells resized, 103 buffers), hold repair put 2 buffers, and three rounds of
slew repair on the scaled wires after the incremental route (326 pins,
then 24, then 0) moved setup back to -27.5 ps on the stage's own estimate
(TNS -91.1 ps), on the input ``in_req_valid[22]`` into
``g_queue[22].u_queue.arrival_vc[1]``: its capture register is clocked at
268.4 ps against 308.1 ps for the port's budget, and a hold buffer stands
on the input. Hold at FF -1.8 ps. ``clk`` at SS 286.9 ps, spread 49.9 ps
(274.8 to 324.7 ps). No overflow.

Changing ``grt.tcl`` changed the ingress's stamp of that stage. ``make
FLOW_THREADS=7 abstract-xbar_ingress`` ran the ingress's global route and
detailed route again (681 and 2,302 s; markers by pass 17,173, 2,950,
2,318, 72, 10, 10, 0, as in run 020), and the detailed route's database
came out byte-equal to run 020's, since the ECO stage, whose stamp hashes
it, was found up to date.

3 Trim stage
============

``trim.tcl`` extracts the ECO stage's database, and ``trim_apply.tcl``
makes its edits in a session of its own on the database as routed (the
extraction drops the router's patches from its session):

* a BUFx2 ahead of each ``clk`` leaf whose registers' mean is more than 8
  ps ahead of the registers' mean, unless a path that they launch has less
  than 30 ps of setup slack;
* a step up for a leaf more than 8 ps behind it, unless a path into its
  registers has less than that;
* each edit is judged on the extracted wires of the nets that it left
  alone and the resizer's estimate of the new ones, and taken back if its
  registers end further from the mean;
* then slew repair, setup repair with 10 ps in hand and hold repair with 8
  ps, on the extracted parasitics;
* new and changed cells are legalized with the rest locked, the nets of
  every new, resized or moved cell lose their wires, and the detailed
  route routes them with every other wire kept.

Only the ingress trims (``trim_xbar_ingress`` in ``flow/flow.mk``); the
other levels pass the ECO stage's database through.

Two trials on run 020's ECO database (four threads, routed and extracted)
tried edits on the leaves of port 0's gated flit clock, whose registers
stand in a column at x = 11.6 um from y = 66 to 137 um with the leaves at
y = 79 and 80 um, so that the far registers came up to 11.4 ps after the
near ones on the same net:

.. list-table:: Trim trials on run 020's ECO database
   :header-rows: 1

   * - Trial
     - ``clk`` at SS after route
     - Setup, hold (FF)
   * - a copy of each leaf beside its later half, fed from the leaf's input
     - 241.3 to 281.4 ps (the far registers 277 to 281 ps)
     - -15.2 ps, -4.3 ps (that trial had no setup repair; the ECO database read -14.1 ps before it)
   * - each leaf moved to the middle of its registers
     - 241.3 to 270.2 ps (both leaves' registers at 269 to 270 ps)
     - +6.9 ps, +4.3 ps

Neither edit is made. The size step on those two leaves is also taken back
by the stage's own judgement (their registers came later on the estimate).

In ``make FLOW_THREADS=7 abstract-xbar_ingress`` the stage ran in 1,054 s:
27 of 32 clock edits kept (20 delays, 7 size steps), 2 slew buffers, 10 Vt
swaps for setup, 33 hold buffers, 72 cells new, resized or moved and their
140 nets routed again, markers by pass 531, 51, 38, 0. The swap stage then
read setup +8.6 ps and hold +4.3 ps at FF on the extracted route and
swapped nothing. ``clk`` at SS 251.0 ps, spread 26.9 ps (241.3 to 268.2
ps).

4 Ingress sign-off
==================

``signoff run -j 7 --record signoff/xbar_ingress.toml`` reads **SIGNOFF
PASS**, 27 checks passed (``excerpts/021_xbar_ingress_signoff.txt``). A
first run the same hour read SIGNOFF FAIL only because the pending rows
``xbar_ingress:slack`` and ``xbar_ingress:electrical`` no longer had a miss
under them; they were removed and the run repeated.

.. list-table:: Ingress figures
   :header-rows: 1

   * - Figure
     - Run 020, second build
     - Run 021
   * - setup, SS
     - +15.3 ps
     - +4.2 ps, ``g_port[1].u_port.u_buffer.flit_q[13]`` to the output
       ``sw_flit_data[181]``; +9.3 ps at a register file's read address
   * - hold, FF
     - -6.55 ps (1 endpoint)
     - +2.5 ps, the input ``sw_nack_vc[7]`` to ``g_port[0].u_port.nack_vc_q[7]``
   * - slew, SS
     - 1 pin at 0.3268 ns
     - 0 pins over, worst 0.2864 ns
   * - ``clk`` at SS, mean and spread (stage report)
     - 250.3 ps, 29.3 ps
     - 251.0 ps, 26.9 ps (241.3 to 268.2 ps)
   * - port skew, ``clk``, SS (sign-off)
     - 
     - 17.2 ps at ``g_port[0].u_port.u_buffer.flit_q[161]`` (limit 50 ps)
   * - IR drop, VDD and VSS
     - 0.30%, 0.23%
     - 0.30%, 0.23%
   * - power, ``workload``, TT
     - 59.0 mW
     - 59.0 mW
   * - cell area (sign-off)
     - 6,599.7 um2
     - 6,604.3 um2

Setup fell by 11 ps, on an output path; its cause was not traced (the
trim's setup repair keeps 10 ps in hand on its estimate, and the swap
stage found nothing to swap). The latest registers are the far ones of
port 0's gated flit clock (265.1 to 268.2 ps), then the register file
``g_bank[1]`` of port 0 (263.0 and 263.4 ps). One delayed leaf,
``clkbuf_leaf_205_clk_regs``, came 11 ps late after routing against 8.3
ps early before: the estimate of the new nets is not the route.

The own scripts on this database (``excerpts/021_own_checks.txt``): the
floorplan check passes 11 of 11 items on the placed and 12 of 12 on the
final database, scan shift passes every chain (5 chains, 0 flops on no
chain), and the design checks pass (SLVT 19.9%, hold buffers 2.5% of cell
area, floorplan utilization 50.0%; final utilization 53.4%, reported).

5 Top trial
===========

With the ingress's final views and provisional switch views written from
the switch's global-route database (placement estimate, a script outside
the repository), the top's floorplan, grid and placement stages ran in a
folder of their own, and ``scripts/check_floorplan.tcl`` read the placed
top: 14 passed, 0 failed (pins placed and on their edges, partition
orientations, channels, outline 1.50, no cells, a placement blockage, no
open layer below M8 and no supply in the keep-out, 2,970 scan flops on 5
chains, signals up to M7, no pin above M7). The damaged copy of
``tests/cases/bad_top_floorplan.tcl`` made from that placement failed on
exactly its five items (pins/sides, keepout/cells, keepout/placement,
keepout/routing, layers/settings). This is a trial on provisional views:
the top of the flow has not been built, and the final top's check has not
run.

6 Not run and next steps
========================

* The switch's detailed route, started at eight threads from this
  global route, read markers by pass 43,614, 24,937, 26,188, 10,849,
  7,253, 4,883, 3,952, 3,389, 2,983, 2,444 and 1,774 (passes 0 to 10, the
  later ones about 10 minutes each) and was stopped 2 h 10 min in, since
  it could not end in time for the rest of this run; run 015's route had
  31,227 markers after pass 0 and none after pass 22. Its route, ECO,
  trim, swap and final stages, its views and its sign-off are still to
  run. Its global route
  ends at -27.5 ps on the stage's estimate, on input paths whose capture
  registers are clocked early (spread 49.9 ps); the trim stage is not yet
  enabled for the switch.
* The top built on both partitions, its sign-off, flat timing with the
  ``ring_clk`` skew across the boundaries, and the top's own scripts on
  the flow's top (the trial of section 5 covers only a placement on
  provisional views).
* The ingress's clock spread, 26.9 ps against the 15 ps budget and the
  21.1 ps of run 009: the gated flit clock of port 0 sets its late end.
* ``trim_apply.tcl`` repeats ``take_out_buffer`` of ``cts.tcl`` and the
  locking loop of ``eco.tcl`` (the ``duplicates`` tool lists both pairs).
  A shared file would change both scripts and so every level's tree and
  ECO stamps; it is left until those scripts change for another reason.
* Still not tested, from runs 019 and 020: the ingress's round-robin among
  VCs with a shared credit shown; the Murphi pipeline model grants from a
  pointer alone.
