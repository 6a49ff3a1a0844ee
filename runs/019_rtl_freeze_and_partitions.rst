====================================================================
Run 019: grant order, mask drops behind the window, partitions again
====================================================================

1 Purpose
=========

Run 018 left two RTL faults open: a port sharing a VC at a slice could be
passed over without end while that VC's credits were scarce, and a flit
outside the request window was not dropped if its slice left the mask and
returned before the flit reached the window. This run mends both, each
with a testbench check that fails on the old RTL, moves the RTL freeze to
the mended RTL, and builds both partitions again from it.

2 Repairs
=========

The two repairs are listed below.

.. list-table:: Repairs, run 019
   :header-rows: 1

   * - Fault
     - Mend
     - Check
   * - One grant pointer per slice, shared by every VC, was applied to
       requests masked by credit. Between two credits of one VC, a grant to
       an input of another VC moved the pointer past the waiting input of
       the first VC, and the next credit went to the input after the pointer
       every time.
     - ``switch_lru_arbiter.v``: each slice grants the requesting input that
       it served least recently (28 order flops and the 8-bit served vector
       per slice, applied at the start of the next cycle as the pointer
       was). A requesting input is passed only by inputs ahead of it, each
       of which goes behind it once served, so it waits at most seven grants
       made while it requests. Accept stays round-robin.
     - ``starvation`` gains ``scarce_share``: ports sharing a VC at a slice
       that frees an entry every 2 to 6 cycles must share its flits, and
       eight ports on eight VCs must each wait at most seven flits of the
       others. Old RTL: ``BENCH FAIL port 1 sent 86 of the 198 flits of VC
       0 to slice 5, pace 3``. New RTL: BENCH PASS at 8 and 12 VCs.
   * - The destination table held only each entry's slice, and the mask
       was applied to window entries alone, so an entry refilled after its
       slice had left and rejoined the mask was delivered.
     - ``ingress_port.v``, ``ingress_window.v``, ``ingress_ring_node.v``:
       each table entry keeps its instance (six bits). After a load, the
       ring node names the slices that left each mask, and the port sweeps
       the table one slice a cycle, marking the entries of that slice and
       instance. Refills wait for the sweep, a marked entry enters the
       window already sent and is counted in ``DROP_MASK``, and a window
       holds a removed slice closed until its entries are gone. The sweep
       needs loads at least twelve cycles apart, which the bench checks.
     - ``drops`` gains ``mask_behind_window`` (the fault's case) and
       ``mask_every_entry`` (a removal marked at every table entry of both
       ports of ingress 0). Old RTL: ``BENCH FAIL slice 1 received 3 flits
       of VC 0 and 0 were dropped, expected 1 and 2``. New RTL: BENCH
       PASS at 8 and 12 VCs.

Three other designs were weighed. A least-recently-served choice among
the inputs of one VC, ahead of the slice's round-robin pointer, was run on
the bench (workload 0.8496, uniform 0.5958), but with four ports on one VC
and four on others a port can wait for up to 19 grants, so it breaks the
seven-grant round-robin that eight ports on one slice have today. A
round-robin pointer for each slice and VC has the same weakness and was
not built. Waiting inputs first, in least-recently-served order, ahead of
the pointer was run too, and gave this design's figures (workload 0.6506,
uniform 0.5948) with more logic.

The testbench changed in two more places, written from the interface:

* The ``drops`` run failed at 12 VCs (``port 4 could not send its queued
  flits``). The cause is the bench: ``mask_in_flight`` queued 12 flits of
  each VC on a port, and at 12 VCs a pool holds 10, whose last 2 wait for
  a credit that the run never gives. It now queues the pool size if that
  is smaller. All twelve runs pass at 12 VCs.
* ``latency`` held each flit to 14 cycles, so a port that took every flit
  through the pool (14 cycles) passed. Interface section 6 gives 12, and
  every VC of every port now sends one flit held to exactly 12 cycles.

3 Figures
=========

The bench figures moved as below (8 VCs, seed 1, ``signoff run --only
bench``).

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
     - Target
   * - permutation, flits per cycle and port
     - 1.000
     - 1.000
     - 1.0
   * - uniform, flits per cycle and port
     - 0.6227
     - 0.5958 (0.5827 at 12 VCs)
     - at least 0.55
   * - isolation, change
     - 0.05%
     - 0.1%
     - under 5%
   * - empty-VC latency, cycles
     - 12
     - 12
     - at most 14
   * - workload, flits per cycle and port
     - 0.8715
     - 0.6497
     - 

The least-recently-served grant costs throughput where several inputs
compete at many slices at once. The likely cause, reasoned and not traced,
is that an input waiting at several slices is at the front of each and
takes only one of their grants per cycle, so the others idle for that
cycle, while the pointers spread the slices' choices apart.
The uniform figure stays above its target, and the workload figure, which
has no target, falls by a quarter. The reference model shows the same
(``uniform_all`` 0.857 to 0.651, specification section 13.1).

4 Sign-off on the RTL
=====================

The figures below are those of the CI dry run at commit fb6db3e
(``signoff run --only lock,design,bench,coverage,mutants`` at each level,
section 8), on the frozen RTL and the final testbench.

.. list-table:: RTL checks, run 019
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``xbar_ingress``
     - 16 of 16
     - 353 of 353
     - 132 of 132
     - 26 of 30
     - 17 of 20
   * - ``xbar_switch``
     - 16 of 16
     - 206 of 208
     - 84 of 85
     - 27 of 30
     - 16 of 20
   * - ``cobia_xbar``
     - 16 of 16
     - 557 of 559
     - 205 of 206
     - 27 of 30
     - 19 of 20

The ingress's first run at the merged RTL caught 25 of 30 (bar 26). Of
its survivors, the direct window path switched off for one VC raised the
latency from 12 to 14 cycles, inside the old bound, and the latency checks
above catch it. Three survivors sit in the new mask logic and were
reasoned about, not caught:

* the settled flag left out of the sweep's mark: a flit dropped for an
  empty mask would be marked again only if its instance regained a mask
  and lost that slice before the flit was refilled, which the twelve-cycle
  spacing of loads and the one-cycle refill do not allow in practice;
* the table written in every cycle: it writes the tail entry, which holds
  no flit unless the pool is full, and a full pool accepts no flit;
* a grant into a removed slice not holding the drop engine: the drop is
  then owed to a later cycle and still counted once.

Synthesis gives the cell counts below.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Level
     - Run 018
     - Run 019
   * - ``xbar_ingress``
     - 38,703 (5,590 flops)
     - 43,801 (6,337 flops), area 7,265.8 um2
   * - ``xbar_switch``
     - 37,219
     - 38,161 (5,898 flops), area 4,969.0 um2

Both partitions are sized from these figures at 50% and 45%, so their
outlines grew (ingress 98.496 x 163.350 um, switch 127.440 x 98.010 um).

5 Models
========

The reference model grants in the same order as the RTL, and its
``--withdraw`` mode keeps the pointer of the earlier design that it
models. ``pytest tests``: 14 passed. The figures of specification
sections 13.1 and 13.2 were run again (uniform 0.584 at W = 8 and 0.602 at
W = 10 over 2,000 cycles, 0.594 at W = 10 over 20,000).

The Murphi credit model now gives the initial return the credit output
ahead of head moves, as run 018's RTL does. With two inputs, the pipeline
model's grant pointer gives the least-recently-served order. ``make
model`` passes both (credit_protocol 2,622,768 states in 62 s, 159 MB;
request_pipeline 1,025,588 states in 110 s, 83 MB).

6 Layout of the partitions
==========================

Both partitions were built from an empty build folder with ``make
FLOW_THREADS=7 abstract-xbar_ingress`` and ``make FLOW_THREADS=7
abstract-xbar_switch``, side by side, from RTL commit 58d4192 and the
scripts of run 017. The stage times of the ingress are listed below.

.. list-table:: Ingress stages, run 019
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - place, tree, global route
     - 371, 336 and 782 s
     - global route: setup +5.2 ps on the flow's estimate, no overflow
   * - detailed route
     - 2,559 s
     - markers by pass 16,975, 2,998, 2,421, 85, 8, 8, 0
   * - ECO
     - 2,501 s
     - extracted setup -18.6 ps, hold +3.2 ps; one round, 773 cells new,
       resized or moved, every net routed again on its guides, clean after
       seven passes
   * - Vt swap, final, GDS, views
     - 80, 82, 9 and 115 s
     - 13 swaps, setup +10.3 ps and hold +3.0 ps on the flow's parasitics

``signoff run -j 7 --record signoff/xbar_ingress.toml`` (919 s) reads
**SIGNOFF PASS**, 27 checks (``excerpts/019_xbar_ingress_signoff.txt``).

.. list-table:: Ingress sign-off figures
   :header-rows: 1

   * - Figure
     - Run 012 (RTL before the freeze)
     - Run 019
   * - setup, SS
     - +19.6 ps
     - +4.0 ps, ``flit_q[4]`` to the output ``sw_flit_data[4]``
   * - hold, FF, ``func``
     - +4.0 ps
     - +1.0 ps, the input ``sw_credit_avail[11]``
   * - hold, ``shift``
     - 
     - +0.3 ps, ``scan_in[2]`` to ``port_flit_q[159]``
   * - cells after synthesis
     - 38,456
     - 43,795
   * - cell area, final
     - 5,719.3 um2
     - 6,604.2 um2 (core 15,528.4 um2, 53.8%)
   * - ``clk`` at SS, mean and spread
     - 241.8 ps, 21.1 ps
     - 251.1 ps, 43.8 ps (237.6 to 281.4 ps)
   * - power, ``workload``, TT
     - 56.4 mW
     - 57.6 mW
   * - IR drop, VDD and VSS
     - 0.22%, 0.23%
     - 0.28%, 0.33%

The hold margins are below the 4 to 6 ps by which flat timing read hold
inside a partition worse than alone in run 016, so flat hold at FF may
miss once a top is built. The spread of ``clk`` doubled, against the
15 ps budget (pending row ``ingress_clock_spread``); sign-off's own
clock checks pass. The final database is drawn in
``images/xbar_ingress_019_final.png``.

``make floorplan-check`` passes on the ingress's placed and final
database (11 and 12 items) and on the switch's placement (8 items), and
``make scan-shift-xbar_ingress SCAN_STAGE=6_final`` passes its five
chains. ``make design-checks-xbar_ingress`` passes (SLVT 20.0%, hold
buffers 2.6% of cell area, 50.0% of the core at the floorplan), all in
``excerpts/019_own_checks.txt``.

The switch's global route took 1,196 s (no overflow, 60.29% of the
tracks, setup -18.2 ps on the flow's estimate). Its detailed route (seven
threads, 30 passes at most) had the markers below by pass, and was
stopped at pass 24, about 3.5 hours in, because it could not have ended
and been signed off before this session's time for a landing. The passes
after 20 took about ten minutes each on what was in effect one thread.

   37,846, 20,585, 20,633, 6,192, 3,582, 2,591, 1,826, 1,626, 1,270,
   1,003, 519, 350, 308, 281, 273, 258, 195, 195, 166, 142, 113, 104, 98

Run 017's route of the switch, on the RTL before the freeze, had 48
markers after pass 14 and 2 at its cap. At pass 19 of this one, the 142
markers were M1 metal spacing (40), M3 spacing (36), end-of-line keep-out
on M3 and M4 (27), shorts on M2 and M3 (15) and cut spacing on V3 and V4
(6). No cause has been traced. The congestion map of the global route
(``make congestion-map-xbar_switch``, worst gcell share 1.65 against 1.69
in run 017) is drawn in ``images/xbar_switch_019_grt_congestion.png``:
the demand is highest in two lobes across the northern half, toward the
slice outputs, and at the south-west corner, where runs 012 and 017 left
their last markers. The placed cells at global route are drawn in
``images/xbar_switch_019_grt.png``. The route stage's stamp was not written,
so the next ``make`` starts the switch again from its global route, whose
database is kept in the build folder of this machine.

7 Not run and next steps
========================

* The switch's layout and sign-off from the frozen RTL.
* The top built on both partitions, its sign-off, flat timing with the
  ``ring_clk`` skew, and the top's own scripts.
* A weakness found by reasoning and not tested: each port's request for a
  slice picks one VC round-robin among those with an entry and a credit
  shown for that slice, and the credit shown is shared with the other
  ports. By the argument of fault 1, a VC whose credit is shown only in
  the cycles in which a VC before it from the pointer also qualifies,
  while a third VC moves the pointer past it in between, could wait
  longer than the round-robin suggests. No bench case was built for it.
* The pending rows of the switch and the top are of run 016 and 017 and
  are judged again once they are built.

8 CI
====

``.ci/run`` on a clean clone with an empty HOME (``make ci``): 13 passed,
0 failed, at commit fb6db3e and again at commit d73d5f9 (the README and
this record). The commit after it adds only this section.
