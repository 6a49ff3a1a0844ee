==========================================================
Run 018: RTL repairs of the credit return and commit link
==========================================================

1 Purpose
=========

Four faults were found in the RTL after the freeze of commit 5c912e1. This
run mends two of them, each with a testbench check that fails on the old
RTL and passes on the new, and judges the RTL with ``signoff run --only
lock,design,bench,coverage,mutants`` at every level. The other two faults
were mended on trial and not taken in (section 4). Two own checks were
made stronger (section 5). No level was laid out in this run.

2 Repairs taken in
==================

The two repairs are listed below.

.. list-table:: Repairs, run 018
   :header-rows: 1

   * - Fault
     - Mend
     - Check
   * - Initial cluster credits waited behind head moves. A port that
       carried a flit in every cycle from the rise of ``clu_ready`` left no
       cycle for the initial return, so the VCs above the busy ones never
       got their pools.
     - ``ingress_credit.v``: the head arbiter's requests are held while the
       initial return is active. A held head keeps its sent flag and moves
       once the return ends. Every pool is back 136 cycles after
       ``clu_ready`` rises at 8 VCs and 132 at 12 VCs (default pools),
       whatever the traffic (interface, section 4.1).
     - ``pool_reset`` first floods VCs 0 to 2 of every port from the rise
       of ``clu_ready`` and checks every pool within the bound. Old RTL:
       ``BENCH FAIL port 0 returned 0 of 16 initial credits of VC 1 in 400
       cycles`` (8 VCs; 0 of 10 at 12 VCs). New RTL: ``initial credits
       back in 136 cycles``, BENCH PASS (132 at 12 VCs).
   * - A core reset just after a commit's acknowledge let the core answer
       the same request again and capture the cleared counters into the
       snapshot before the ring copied it.
     - ``xbar_commit_link.v``: one flop without reset, ``answered_q``, set
       when the core answers a request and cleared when the synchronized
       request is low. The snapshot is captured only on the first answer.
       Loads still follow every answer, so the full commit after the reset
       is still loaded. One flop and one gate per link.
     - ``reset_cross`` sweeps an 8-cycle core reset over the commit of the
       switch node and of ingress 0, reads ``STATUS`` and a counter in every
       ring cycle, and checks the order old count, new count, zero. Old RTL:
       ``BENCH FAIL reset 9 cycles after the commit: node 1 STATUS reads
       910100000001``. New RTL: BENCH PASS, at 8 and 12 VCs.

The failing and passing runs were made with the Verilator command that
``signoff`` leaves beside its bench log, on a copy of the old RTL and on
the new, at 8 and 12 VCs (``-DXBAR_VCS_PER_PORT``).

3 Sign-off on the RTL
=====================

``signoff run -j 4 --only lock,design,bench,coverage,mutants`` ran on each
level at commit eabb23b. Every check passed.

.. list-table:: RTL checks, run 018
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``xbar_ingress``
     - 16 of 16
     - 321 of 321
     - 121 of 121
     - 26 of 30
     - 20 of 20
   * - ``xbar_switch``
     - 16 of 16
     - 205 of 207
     - 86 of 87
     - 26 of 30
     - 17 of 20
   * - ``cobia_xbar``
     - 16 of 16
     - 524 of 526
     - 196 of 197
     - 28 of 30
     - 18 of 20

The bench figures are unchanged at 8 VCs: permutation 1.000, uniform
0.6227, isolation 0.05%, latency 12 cycles, workload 0.8715. At 12 VCs,
run by hand, the ``drops`` run fails on the old RTL and on the new alike
(``BENCH FAIL port 4 could not send its queued flits``, cycle 9762). The
other eleven runs pass there. That failure is not yet traced.

Synthesis (``make synth-<level>``) gives the cell counts below.

.. list-table:: Synthesized cells
   :header-rows: 1

   * - Level
     - Before (commit 12da73d)
     - After (commit eabb23b)
   * - ``xbar_ingress``
     - 38,462
     - 38,703
   * - ``xbar_switch``
     - 37,265
     - 37,219

No timing was run on these netlists, and no level has been laid out from
them.

4 Repairs tried and not taken in
================================

Each of the two faults below was mended on trial, and neither mend is in
the RTL.

* A port sharing a VC at a slice with another port could be passed over
  without end when credits were scarce, because each slice has one grant
  pointer for every VC. On the bench a slice freeing one entry every 3
  cycles gave ports 0 and 1 on VC 0 112 and 86 of 198 flits, and with
  three ports on one VC the weakest got 48 of 197 against 100. The trial
  gave the last credit of a VC at a slice to the input of that VC that the
  slice accepted least recently (a registered last-credit flag for each
  slice and VC, and the accept order of each slice, 288 flops). It shared
  the grants evenly and kept permutation, uniform, isolation and latency,
  but grew the switch from 37,265 to 43,290 cells, and the switch's
  mutants fell to 22 of 30 (bar 26), four of the survivors in the new
  logic.
* A flit outside the request window was not dropped when its slice left
  the mask and returned before the flit reached the window. The trial kept
  each destination table entry's instance and swept the table one slice a
  cycle after a commit, marking the entries whose slice had left their
  instance's mask. It dropped the flits as required, but grew the ingress
  from 38,462 to 43,886 cells (14%, against a core planned at 50%), and
  its flops from 5,590 to 6,336. Its last version passes bench, coverage
  and mutants at the ingress (26 of 30, 18 of 20) and at the top (27 of
  30, 19 of 20), and fails the fault's case on the old RTL (``BENCH FAIL
  slice 1 received 3 flits of VC 0 and 0 were dropped, expected 1 and
  2``). Its timing was not run, and a cheaper design, a drop pointer for
  each VC and slice, was not tried.

Both stay open, in ``signoff/pending`` as ``switch_grant_fairness`` and
``mask_beyond_window``.

5 Own checks made stronger
==========================

* ``make signoff`` and ``make checks`` now run ``scripts/check_floorplan.tcl``
  on the placed and the final database of every level (target
  ``floorplan-check``), so the top's items (outline, keep-out cells,
  blockage, routing obstructions, supply and wires below M8 in the
  keep-out, pin sides and layers) are judged. A damaged copy of the placed
  top (``tests/cases/bad_top_floorplan.tcl``) must fail on pin sides,
  keep-out cells, placement and routing, and the layer setting (target
  ``floorplan-check-bad-top``).
* Flat timing measures the skew of ``ring_clk`` across the partition
  boundaries as well as that of ``clk``, each against 100 ps, and its
  damaged case now delays both branches into ``u_ingress_2``.

Neither has run yet: this run built no database.

6 Not run and next steps
========================

* The two faults of section 4, with mends of smaller area and tests that
  catch the mutants. Then the RTL freeze moves to that commit.
* Every level built again from that RTL, with sign-off at every level,
  flat timing and the own scripts. The layout figures in the README are of
  the RTL before this run.
* The reference model (``model/xbar_model.py``) now returns the initial
  credits ahead of head moves, without the idle cycle after each VC. Its
  tests pass (``pytest tests``, 14 passed), and the figures of
  specification sections 13.1 and 13.2 were run again with it (uniform
  0.602 at W = 8 and 0.620 at W = 10, every VC 0.857; window sizes within
  0.003 of before). The Murphi credit model still has the old order, and
  ``make model`` was not run.

7 CI
====

``.ci/run`` on a clean clone with an empty HOME (``make ci``): 13
passed, 0 failed, at commit 387a42a (this record's first version) and
again at commit 18ce7ca, after the reference model's change. The
commits after it change only the interface's section 7, this record,
the reference model and the figures of specification sections 13.1 and
13.2 (``pytest tests``: 14 passed, as ``ci-model`` runs it).
