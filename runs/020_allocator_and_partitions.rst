====================================================================
Run 020: round-robin grants with held inputs, partitions again
====================================================================

1 Purpose
=========

Run 019's least-recently-served grant ended the starvation of a port that
shares a VC at a slice, but it slowed random traffic: one VC fell from
0.6227 to 0.5958 flits per cycle and port on the bench, and every VC from
0.857 to 0.641 in the reference model, and interface section 6 had been
lowered to match. This run mends the allocator so that it keeps the
throughput of the round-robin grant and still passes over no port without
end, states the figures as bounds, and builds both partitions again from
the mended RTL with a change to the partitions' clock tree stage.

2 Allocator
===========

The least-recently-served order put only the input whose grant was taken
at the back. Inputs that did not request kept their places ahead, so the
eight slices' orders stayed alike, several slices granted the same input
in one cycle, and that input took one of them. iSLIP's pointer, moved one
beyond the accepted input, spreads the slices' choices apart under load.

``rtl/switch_grant_arbiter.v`` (renamed from ``switch_lru_arbiter.v``)
grants round-robin from such a pointer. An input waits for a slice from a
cycle in which it requests the slice without taking its grant until it
takes one. Requests are masked by credit, so a waiting input whose VC has
no credit requests nothing, and the pointer could pass it every time (the
fault of run 019). A waiting input that the pointer passes is held, held
inputs that request go first, least recently served first, and a grant
taken by a held input leaves the pointer in place. Per slice this adds 8
pointer, 8 held, 8 waiting, 8 live, 8 served and 1 kind flops to run 019's
28 order flops.

Bound, argued in the file's header and in specification section 5.2: while
an input waits, each other input takes at most two of the slice's grants
made in cycles in which it requests (once from the pointer, once or twice
as a held input), so it waits for at most fourteen, and for at most seven
where no input is held, as in iSLIP. The reference model checks the two
per input in every cycle of every scenario, and a test with the pointer
held at input 0 trips the check.

A bound of seven in every case was tried in three forms in the reference
model (``uniform_all``, seed 1, 2,000 cycles), and each fell back to the
throughput of run 019:

.. list-table:: Allocators tried in the reference model, run 020
   :header-rows: 1

   * - Allocator
     - Every VC, 8 VCs
     - Every VC, 12 VCs
     - Most grants while waiting
   * - round-robin pointer (before run 019)
     - 0.857
     - 0.884
     - not bounded (the fault)
   * - least recently served (run 019)
     - 0.641
     - 0.664
     - 7
   * - served input and the idle inputs ahead of it to the back, waiting
       inputs keep their places
     - 0.641
     - not run
     - 7
   * - pointer, with an input barred while an input that it passed waits
     - 0.850 (0.855 with seed 2)
     - 0.683 (0.672 with seed 2)
     - 7
   * - pointer, held inputs and the bar above together
     - 0.656 (0.855 with seed 2)
     - 0.643 (0.674 with seed 2)
     - 7
   * - pointer with held inputs (this run)
     - 0.856
     - 0.886
     - 9 (10 at 12 VCs), at most 14

Each form that holds seven falls into a state where old waiting inputs
take priority at several slices at once, which is what the
least-recently-served order did; with some seeds at 8 VCs they stay out
of it. These trials were scripts around the model and are not kept. The seven-grant bound of interface section 7 is
therefore restated as fourteen, and seven where no port is held.

3 Testbench and model
=====================

* ``uniform`` gains a second phase with every port on all of its VCs and
  fails below 0.60 flits per cycle and port on one VC (0.59 at 12 VCs) and
  0.84 on every VC. On run 019's allocator: ``BENCH FAIL uniform traffic
  on one VC moved 0.5958 flits per cycle per port, at least 0.60 needed``
  (0.5827 at 12 VCs). With this run's: BENCH PASS, seeds 1 to 7 at both
  sizes (one VC 0.609 to 0.623 at 8 VCs and 0.595 to 0.608 at 12; every
  VC 0.855 to 0.883 and 0.892 to 0.923).
* ``starvation`` runs the smallest scarce-credit case once more, at slice
  0 with ports 2 and 3 on VC 0 and port 4 on another VC: the switch's
  mutation sample had left input 3 of slice 0 never held alive. With that
  mutant: ``BENCH FAIL port 3 sent 86 of the 198 flits of VC 0 to slice 0,
  pace 3``.
* ``reset_cross`` failed at 12 VCs with seed 1 on the new allocator:
  ``flit tag 22542 from port 4 reached slice 1, expected slice 2``. The
  bench loaded its model of the core's masks eleven cycles ahead of a core
  reset while traffic ran, and the core takes the new mask only through
  the full commit after the reset; the flit was made one cycle after the
  model load. The model is now loaded once the reset is asserted, and the
  run passes seeds 1 to 6 at both sizes.
* The reference model's default window was 8, against the RTL's 10. It is
  10 now, and the figures of specification sections 13.1 and 13.2 were
  run again: uniform 0.620 (0.602 at 12 VCs), uniform_all 0.864 (0.890),
  most grants while waiting 9, window sizing 0.278, 0.485, 0.565, 0.598,
  0.615 and 0.630 for 2 to 12 entries over 20,000 cycles.
* The six cycles of interface section 7 (from a slice credit on the pins
  to the request of a port whose request was returned) are the largest
  seen by a probe on the bench's ``starvation`` run at 8 VCs (6, 2,551
  times); the probe is not part of the repository.
* ``pytest tests``: 15 passed.

The bench figures (8 VCs, seed 1, ``signoff run --only bench``) are
permutation 1.000, uniform 0.6227 on one VC and 0.8656 on every VC,
isolation 0.05%, latency 12 cycles and workload 0.8715 (0.6497 in run 019).

4 Sign-off on the RTL
=====================

``signoff run --only lock,design,bench,coverage,mutants`` at each level, in
the CI dry run at commit eff21d4 (section 8), on the RTL of commit f764860
and the testbench of commit 28d5ba0:

.. list-table:: RTL checks, run 020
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
     - 18 of 20
   * - ``xbar_switch``
     - 16 of 16
     - 216 of 218
     - 88 of 89
     - 26 of 30
     - 16 of 20
   * - ``cobia_xbar``
     - 16 of 16
     - 567 of 569
     - 209 of 210
     - 26 of 30
     - 19 of 20

The switch's first run on the new allocator caught 25 of 30 (bar 26); the
starvation case added in section 3 catches the survivor that left input 3
of slice 0 never held. Survivors in the new arbiter that remain:

* ``pointer_q[3]`` stuck at 0 in the passed set of input 2 at slice 3 is
  equivalent: the term stands for a pointer at input 3 with input 2 inside
  the span, which then runs all the way round and always holds the served
  input, so it is always 0.
* ``served_q[1]`` stuck at 1 in the order among held inputs at slice 6
  (top sample) changes only which of two held inputs goes first; no case
  holds two inputs at once at that slice.
* the round-robin mask with ``pointer[4]`` inverted at slice 0 (switch
  sample) changes the order in which slice 0 passes its inputs; the bench
  reads shares and totals, not the order.

5 Clock tree stage
==================

The first ingress of this run was built with the tree stage of commit
6efab5e, whose clock gate buffer and leaf sizing are described in its
commit message. It routed clean and read **SIGNOFF FAIL** with 25 checks
passed: ``ir`` (0.487% of VDD at ``clkbuf_sram_7``, against 0.4%, on the
two BUFx16f clock buffers of one register file) and ``electrical`` (one pin
at the 0.32 ns slew limit), with setup +14.8 ps and hold +0.8 ps at FF on
the flow's parasitics and ``clk`` at 251.6 ps, spread 43.2 ps after
routing (``excerpts/020_xbar_ingress_signoff_first.txt``).

A dump of that tree's arrivals at SS on the placement estimate (a script
outside the repository) showed where the spread came from: the twelve
register-file clock pins, each on a BUFx16f fed beside the nearest leaf,
14 to 18 ps after the mean; the destination table's leaves 10 to 13 ps
before it; and the gated flit branch of port 0 up to 15 ps after it behind
its BUFx4. Leaf sizing had moved neither end. The tree stage of commit
eff21d4 feeds each register file buffer from one level above the leaf and
sizes it to the registers' mean (BUFx3 on the ingress), delays leaves more
than 8 ps early by a BUFx2 where that brings them nearer, sizes the buffer
before a gate, and drops leaf sizing. On the same placement the ingress's
spread at the tree fell from 31.2 to 23.1 ps (247.1 to 270.2 ps).

6 Layout of the partitions
==========================

Both partitions were built with ``make FLOW_THREADS=7
abstract-xbar_ingress`` and ``make FLOW_THREADS=8 abstract-xbar_switch``,
side by side, from RTL commit f764860; the ingress was built a second time
from its tree stage with the script of commit eff21d4. The second
ingress's stages are listed below.

.. list-table:: Ingress stages, run 020, second build
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree, global route
     - 571 and 874 s
     - ``clk`` 257.8 ps, spread 23.1 ps at the tree and 27.2 ps at global
       route; setup -1.7 ps on the flow's estimate, no overflow
   * - detailed route
     - 2,285 s
     - markers by pass 17,173, 2,950, 2,318, 72, 10, 10, 0
   * - ECO
     - 2,677 s
     - one round, 708 cells new, resized or moved, 26 hold buffers, every
       net routed again on its guides, clean after eight passes
   * - Vt swap, final, GDS, views
     - 90, 87, 8 and 110 s
     - extracted setup -14.1 ps and hold -6.5 ps at FF before the swap, 28
       swaps, setup +20.3 ps and hold -6.5 ps after

``signoff run -j 7 --record signoff/xbar_ingress.toml`` reads **SIGNOFF
FAIL**, 25 checks passed (``excerpts/020_xbar_ingress_signoff.txt``):

* ``slack``: hold -6.55 ps at FF in ``func`` and ``shift`` on 1 of 13,105
  endpoints, the scan path from ``g_port[1].u_port.event_parity_q`` to
  ``u_ring_node.core_base_q[3]/SI``. The ECO's hold repair ran on the
  global route's parasitics and the extracted route read this one miss.
* ``electrical``: one pin, ``_43675_/A``, at 0.3268 ns of slew against
  0.32 ns at SS.

.. list-table:: Ingress figures
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020, first build
     - Run 020, second build
   * - setup, SS
     - +4.0 ps
     - +14.8 ps (flow)
     - +15.3 ps, ``flit_q[12]`` to the output ``sw_flit_data[12]``
   * - hold, FF
     - +1.0 ps
     - +0.8 ps (flow)
     - -6.55 ps
   * - ``clk`` at SS, mean and spread
     - 251.1 ps, 43.8 ps
     - 251.6 ps, 43.2 ps
     - 250.3 ps, 29.3 ps (236.8 to 266.2 ps)
   * - IR drop, VDD and VSS
     - 0.28%, 0.33%
     - 0.49% (fail), not read
     - 0.30%, 0.23%
   * - power, ``workload``, TT
     - 57.6 mW (at 0.65 flits per cycle and port)
     - 
     - 59.0 mW (at 0.87)
   * - cell area, final
     - 6,604.2 um2
     - 6,634.8 um2
     - 6,599.7 um2 (core 15,536.4 um2)

The clock spread fell from 43.8 to 29.3 ps, still above the 21.1 ps of
run 009 and the 15 ps budget. The final database is drawn in
``images/xbar_ingress_020_final.png``. The own checks (floorplan, scan
shift, design checks) were not run on it.

The switch's layout did not get past global routing. Its setup repair
after the tree started from -36.2 ps on 209 endpoints and printed no
progress line for over 90 minutes (in run 019 the whole stage took 240
s); the process was sampled eight times with gdb, and every sample was in
the repair's full arrival or required time updates. It was stopped twice.
The third start, with the tree script of commit eff21d4, ended after
4,275 s: setup -9.9 ps on the flow's estimate (2.9 ps from the repair's
own figure, 1 endpoint left), 3,451 hold buffers (+4.0% of area),
``clk`` 273.1 ps at SS with a spread of 41.8 ps (263.1 to 304.9 ps). Its
global route's setup repair then started from -26.7 ps on 290 endpoints
and was stopped after about an hour, again without a
progress line; the route stage's stamp was not written. The cause is not
traced: the held-input logic adds a multiplexer level to the grant path,
and every credit-available bit fans out to every input's queues, so a
move on those paths may update most of the graph.

7 Not run and next steps
========================

* The ingress's hold miss and slew pin: an ECO round on the routed
  database.
* The switch from its global route (its tree database of this run is
  kept), with the slow setup repair traced first; then its sign-off.
* The top built on both partitions, its sign-off, flat timing with the
  ``ring_clk`` skew, and the top's own scripts (the floorplan check of
  the top among them).
* The ingress's clock spread (29.3 ps) is above the 21.1 ps listed before
  run 019 and the 15 ps budget.
* The weakness of run 019, section 7 (the ingress's round-robin among VCs
  with a shared credit shown), is still not tested.
* The Murphi pipeline model grants from a pointer alone and does not hold
  inputs; the bound of section 2 is checked by the cycle-level model only.

8 CI
====

``.ci/run`` on a clean clone with an empty HOME (``make ci``) at commit
eff21d4: 13 passed, 0 failed. The commits after it change the README, this
record, its excerpts and picture, ``runs/signoff.csv`` and
``signoff/pending``.
