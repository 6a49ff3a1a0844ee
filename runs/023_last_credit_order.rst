==================================================================
Run 023: last-credit order per VC, leaf sizes, ingress rebuilt
==================================================================

1 Purpose
=========

The allocator of run 022 (commits a59e4fc and 42fa7d2) kept one wait per
input and slice, shared by all of the input's VCs. A port that sent three
VCs to one slice beside ports that shared two of them was never granted on
one of them: at every credit of the shared VC its wait stood on another VC.
This run mends the allocator, adds the bench phases that show the fault and
the mutants of the new logic, sizes the partitions' clock leaves to bring
the ingress's clock spread down, and builds the ingress again on the new
die plan. The machine was new at the start of the run, with an empty build.

2 Allocator
===========

Each slice now keeps, for each VC, the order in which the inputs were last
served on it (28 bits a VC, eight slices). While the slice holds one or two
credits of a VC, only the input served least recently on the VC among those
that request it may take one; the other requests on the VC stay queued. The
per-input wait VC, the held set, the order across VCs and the last-taker
record of run 022 are gone. The bounds of specification section 5.2 and
interface section 7 follow: in cycles in which an input requests a VC, each
other input takes one of the VC's last two credits at most once before it
is served on it; while no input served less recently on the VC requests it,
it takes one of the slice's next eight grants; with no counter at one or
two, it waits for at most seven, as in iSLIP.

The rule took four forms in this run, each placed to judge its timing
(switch placement, slow corner, placement estimate):

.. list-table:: Forms of the rule
   :header-rows: 1

   * - Commit
     - Form
     - Setup after placement
   * - 953e507
     - last credit; requests masked ahead of the round-robin arbiter, the
       choice taken from the requests
     - -162.8 ps on 973 endpoints (``u_credit.credit_avail_q``)
   * - 4ba8ce6
     - the same mask, the choice taken from the queue heads (a head of a VC
       at one credit always requests)
     - -64.1 ps, 55,012 cells
   * - 983e3e7
     - round-robin pick among all requests, passed on to the VC's
       least-recently-served requester
     - -118.3 ps, 60,806 cells; -152.7 ps on 1,180 endpoints after the tree
   * - trial on 983e3e7, not committed
     - last credit; the choice registered from the heads of the cycle
       before, holding while the heads of the VC stay the same and nobody is
       served on it, the slice granting nothing in a cycle in which it does
       not hold
     - -3.5 ps, 57,850 cells
   * - a3de7b8
     - that registered choice, on the last two credits
     - -29.4 ps (TNS -899.2 ps), 57,866 cells

The allocator of run 022 read -2.7 ps at the same point. Every committed
form passes every bench run with the same figures. The registered choice
on the last credit alone failed ``mixed_share`` at slice 4 (port 0 sends
38 of 102 flits of the shared VC, floor 40%): its one-cycle wait let the
round-robin grant at two credits fall to port 1 at each credit of the
steady pace. Two refinements of it, taking the second choice where the
first was served and keeping the choice over newer heads, reached 39 of 103
at slice 4 and 38 of 102 at slice 7; with them the switch synthesized to
8,924.9 um2 (on the last two credits) against 6,961.0 um2 for the first
registered form, and they were dropped. With the rule on the last two credits
every phase passes, and a3de7b8 is the RTL at the end of this run.

3 Bench, model and mutants
==========================

The starvation run gains four phases:

.. list-table:: New phases of ``starvation``
   :header-rows: 1

   * - Phase
     - Check
     - Measured (seed 1)
   * - ``three_vc_share``: ports sending VCs a and c, b and a, and c, a and
       b to one slice that frees an entry every 7 cycles and returns the
       VCs of its received flits in turn, two slices at once, every slice;
       and a second VC set with each credit 11 cycles after its flit
     - each port at least 70% of an even share of each VC it sends
     - at least 23 flits of each VC from each port in 1,500 cycles; on
       b785f8c port 5 sends 0 of 72 flits of VC 1 at slice 4
   * - ``hot_share``: eight ports on one VC at each slice, credits to
       spare
     - each port at least 80% of an even eighth
     - 50 of 400 from each port
   * - ``rotation``: for every slice and VC, eight ports join one by one
       in a scrambled order while the slice frees an entry every 9 cycles
     - each eight deliveries in a row from eight ports, and each delivery
       within 11 cycles of the one before
     - passes at every slice and VC
   * - watchdog
     - default 400,000 cycles
     - the run takes 162,000 cycles at 8 VCs (9 s) and 191,000 at 12 VCs

The ``three_vc_share`` phase is the case of the fault: on b785f8c it fails
(with the bench of 53aaf04, port 5 sends 0 of the 72 flits of VC 1 at
slice 4; the rotation and hot_share phases pass there), and it passes on every
committed form above. All twelve runs pass at 8 and 12 VCs, and ``starvation`` over
seeds 1 to 7. Bench figures are unchanged from run 022: uniform 0.6227 on
one VC and 0.8656 on every VC (0.6019 and 0.8924 at 12 VCs), workload
0.8715 (0.9130), permutation 1.0, latency 12, isolation 0.05%.

The reference model applies the rule of a3de7b8 without the one-cycle wait
of the registered choice and checks both bounds in every cycle; two model
tests see each check fail, on a pinned grant pointer and a pinned VC order.
Figures over 2,000 cycles after 500: uniform 0.620 (0.602 at 12 VCs), every
VC 0.868 (0.895), grants taken by others while an input is its VC's
least-recently-served requester 7 at most (bound 7), while an input keeps
requesting 20. ``pytest tests``: 16 passed.

.. list-table:: RTL checks on a3de7b8, ``signoff run --only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
   * - ``xbar_switch``
     - 16 of 16
     - 27 of 30
     - 16 of 20
   * - ``cobia_xbar``
     - 16 of 16
     - 27 of 30
     - 19 of 20
   * - ``xbar_ingress``
     - 16 of 16
     - 26 of 30
     - 18 of 20

On 953e507 the switch's sample caught 25 of 30. ``hot_share`` catches the
survivor there that inverted a pointer bit in slice 0's round-robin mask
with a slice-wide effect (port 4 sends 0 of 400 flits at slice 0), and the
gap check of ``rotation`` catches an inverted pair in one VC's order (15
cycles between two deliveries at pace 9, checked by hand on slice 5, VC 5).
The switch's sample caught 27 of 30 and 16 of 20 on 983e3e7 as on a3de7b8,
and the top's 27 of 30 and 19 of 20. Top survivors on a3de7b8: a
near-limit compare of one counter held at zero (it matters only when a
slice credit and a restored credit reach that counter one below its cap in
one cycle); the destination write of ingress 3, port 0 with its condition
held at one, not analysed; a reset value bit of an ingress's
credit-available register (only while the ports are held in reset); and a
queue's reset gate held at one (only in reset). Ingress survivors on
a3de7b8: a mask index bit of port 1's decode, the flit register's clock
gate enable held at one, a window slot that matches every grant and
``core_loaded_q`` held at one, as in run 022, and in control logic the
destination write and a grant-in-mask term held at one, not analysed.
Switch survivors on a3de7b8: a pointer bit inverted in one term of slice
0's round-robin mask (it moves input 7 behind the lower inputs when the
pointer stands at 4, which keeps every bound); one order bit of VC 7 at
slice 1 stuck at zero; ``core_loaded_q`` stuck at one in the event
counters; and four control mutants in the accept pointer's select, a queue
shift, the ring node's load and the counters' capture.

4 Clock leaves
==============

On the ingress's tree-stage database, the earliest and latest registers
were all on the two gated flit clocks (243.1 to 269.6 ps, slow corner,
placement estimate): their sixteen leaves all came out as BUFx16f, and one
had been delayed past the mean by the early-leaf step. The register file
clock pins ended some 12 ps late after the gated and budget steps moved the
mean. The tree stage now sizes each leaf that drives registers, BUFx16f
down to BUFx4, to bring its registers' mean nearest the mean of all
registers (all leaves try each size together), sizes the register file
buffers again against the same mean, and lets the 24 buffers still furthest
off try each size alone (commit 0796583). Sizing the buffers one level
above the leaves as well was tried and left the spread where it was
(244.0 to 269.4 ps); so was a per-buffer search over all leaves, which took
over 15 minutes a round and was stopped.

.. list-table:: Ingress clock at the tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Stage
     - Least
     - Greatest
     - Spread
   * - as in run 022 (outline 101.952 x 157.950 um)
     - 243.1 ps
     - 269.6 ps
     - 26.5 ps
   * - leaves sized together
     - 243.9 ps
     - 268.1 ps
     - 24.2 ps
   * - with the register file buffers and the 24 furthest alone (outline
       102.816 x 156.600 um)
     - 247.9 ps
     - 264.7 ps
     - 16.8 ps

The switch's tree at the same stage spans 267.8 to 293.3 ps (25.5 ps), with
its insertion at 276.5 ps against the 250 ps budget.

5 Ingress
=========

The switch's synthesized area moves the die plan, and with it the ingress
outline: 101.952 x 157.950 um on 953e507 and 4ba8ce6, 102.816 x 156.600 um
on 983e3e7 and on a3de7b8. The ingress was built from its floorplan on that
outline at seven threads, with the tree stage of commit 0796583. Its own
RTL is unchanged since run 019; of the files its synthesis reads, a3de7b8
changed only ``xbar_switch.v`` (a renamed wire), which the ingress does not
instantiate. Synthesized again from a clean folder on a3de7b8, the ingress
netlist and its report came out byte for byte the same, so this build is
that of a3de7b8 (``make`` synthesizes the ingress once more and then finds
the rest current).

.. list-table:: Ingress stages, run 023, seven threads
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - place
     - 284 s
     - 
   * - tree (``cts``)
     - 744 s
     - clk 256.4 ps mean, 247.9 to 264.7 ps (16.8 ps); setup -6.5 ps, hold
       +19.6 ps (slow) and +4.9 ps (fast), placement estimate
   * - global route (``grt``)
     - 692 s
     - clk 254.6 to 279.5 ps (24.9 ps)
   * - detailed route
     - 2,298 s
     - 
   * - ECO
     - 2,895 s
     - setup +5.6 ps in the stage's report; 48,484 cells, 6,658.8 um2,
       53.7% of the core; SLVT 19.3%
   * - trim, first try
     - stopped
     - on the extracted routes clk 245.9 to 278.4 ps (32.5 ps); 22 of 58
       clock edits kept (246.1 to 279.1 ps on the resizer's estimate);
       setup -15.9 ps and hold +3.0 ps before its repair, +10.1 ps and +6.2
       ps after; 208 cells new, resized or moved, 400 nets routed again;
       the detailed route stopped on DRT-1231, pin SI of
       ``g_port[1].u_port.g_vc[7].u_window.slice_q[22]`` without an access
       point
   * - trim, commit 860771b
     - 1,788 s
     - the same edits; the nets of the 6,964 cells within 2 um of them
       routed again as well (7,364 nets); 10,055 violations after the first
       pass, 0 after the sixth
   * - swap, finish, GDS
     - 77, 98, 11 s
     - clk 258.9 ps mean, 250.0 to 279.9 ps (29.9 ps) at SS; setup +4.4
       ps, hold +14.4 ps (slow) and +5.6 ps (fast) in the final report;
       48,530 cells, 53.7% of the core, SLVT 19.6%

The tree stage's leaf sizes held on the placement estimate only: the global
route's repair and the routes themselves spread the clock again, to more
than run 022's 29.2 ps before its trim stage. The trim stage's own leaf
resizing took most of its edits back (each made its registers further from
the mean on the extracted wires).

``signoff run -j 10 --record signoff/xbar_ingress.toml`` reads SIGNOFF FAIL,
25 passed, failed on clocks and routing
(``excerpts/023_xbar_ingress_signoff.txt``):

* clocks: one register clock pin over the slew limit at TT, 60.047 ps
  against 60 ps (``g_port[0].u_port.u_buffer.flit_q[111]``, the latest pin,
  on a gated flit clock leaf);
* routing: one M4 spacing (and end-of-line keep-out) marker between VDD and
  net ``_02746_`` at (20.523, 52.635) um, left by the trim stage's wider
  reroute.

Every other check passes: setup +5.9 ps at SS (``sw_grant_vc[3]`` to
``g_port[1].u_port.grant_vc_q[0]``), outputs +28.0 ps; hold +12.5 ps at SS
and +5.6 ps at FF; port skew 20.9 ps against 50 ps; IR 0.23% (VDD) and
0.23% (VSS); 58.8 mW on the workload; mutants 26 of 30 and 18 of 20. The
own scripts pass on the placed and final databases: floorplan check 11 of
11 and 12 of 12, scan shift through all five chains, design checks 3 of 3
(SLVT 19.6%, hold buffers 2.7% of the cell area)
(``excerpts/023_own_checks.txt``). Picture: ``images/xbar_ingress_023_final.png``.

6 Switch
========

The switch on 983e3e7 was synthesized (56,696 cells, 7,230.8 um2),
floorplanned on a 152.496 x 117.450 um outline and placed (60,806 cells,
setup -118.3 ps, the worst path from ``u_alloc.accept_moved_q[17]`` through
the accept and grant arbiters to ``u_credit.credit_avail_q[9]``). Its tree
stage brought the clock to 267.8 to 293.3 ps (25.5 ps; insertion 276.5 ps
against the 250 ps budget) and reached the setup repair at -152.7 ps on
1,180 endpoints, which printed no progress line in 18 minutes; a gdb sample
found it in the arrival update of the legacy repair, as in run 022. It was
stopped: no repair closes this much on these paths. The repair is now a
script of the switch's own (``cts_repair_xbar_switch.tcl``), so that it can
change without rebuilding the ingress.

The switch on a3de7b8 synthesizes to 53,510 cells and 6,965.8 um2, and its
die plan gives the ingress the same outline as 983e3e7's (102.816 x 156.600
um). It was floorplanned on a 150.336 x 116.100 um outline and placed at
seven and eight threads: 57,866 cells, 47.9% of the core, setup -29.4 ps
(TNS -899.2 ps) from ``g_queue[20].u_queue.vc_q[2]`` through the allocator
to ``u_credit.credit_avail_q[42]``, where the placement repair started at
-399.6 ps on 1,526 endpoints. Its tree stage, at four threads, brought the
clock to 266.2 to 292.2 ps (26.0 ps; insertion 277.2 ps against the 250 ps
budget) and reached its setup repair at -173.2 ps (TNS -28,657.6 ps) on 335
endpoints, the worst at the enable pin of the crossbar's clock gate for
slice 2 (``u_crossbar.g_output[2].u_gate.u_icg/ENA``); the repair printed no
progress line in about 25 minutes, and was stopped.

7 Open
======

* The switch on a3de7b8 misses setup by 29.4 ps after placement (run 022's
  allocator: -2.7 ps) and by 173.2 ps after its tree, at the enable of one
  of the crossbar's clock gates (not traced). Its
  routes, ECO, sign-off and views are still to run, and its tree stage's
  setup repair, which has printed no progress for long periods on three
  allocators, is to be traced.
* The ingress of this RTL fails sign-off on one clock pin's slew (60.047
  ps against 60 ps) and one M4 spacing marker, both to be mended by ECO on
  its routed database. Its clock spread, 29.9 ps, is worse than run 022's
  27.4 ps: the leaf sizes of 0796583 do not hold through global route and
  routing, and the 21.1 ps asked for is not reached.
* The top, flat timing with the ``ring_clk`` skew across the boundaries,
  the floorplan check on the flow's own top and every top-level own script
  have not run on this RTL.
* The switch's mutant survivors listed in section 3, the top's unanalysed
  destination-write survivor, and the Murphi model's lack of the
  last-credit rule.
