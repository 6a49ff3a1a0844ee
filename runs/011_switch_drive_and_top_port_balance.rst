==================================================================
Run 011: switch drive trial, top port registers and detour buffers
==================================================================

1 Purpose
=========

Run 010 left the switch open on slew (1,397 pins over 320 ps at SS, 316 of
the 322 slow nets driven by synthesis ``BUFx2`` cells with eight loads) and
the top open on clk port skew (82.0 ps against 50 ps), on 3
``ring_out_data`` nets over the slew limit, and on setup and hold at single
endpoints. This run tries a stronger drive on the switch's long crossbar
nets, adds two steps to the top's ECO stage (``eco_top.tcl``), and builds
the top again from its placement.

2 Switch drive trial
====================

The switch's floorplan stage gave the synthesized ``BUFx2`` cells with seven
to nine loads (1,820) the ``BUFx4f`` of the same threshold voltage, and the
99 scan flops with seven or more loads the x2 drive, before placement. The
switch was then built from its floorplan (twelve threads for the detailed
route, the run 009 build kept aside).

.. list-table:: Switch with the stronger drive, run 011, against run 009
   :header-rows: 1

   * - Item
     - Run 011
     - Run 009
   * - first global route
     - 61.83% of the tracks, no overflow
     - 57.76%, no overflow
   * - detailed route (30 passes at most)
     - 81 min, 4 markers (M3 spacing and one short to the grid)
     - 77 min, 2 markers
   * - setup, extracted, before and after the Vt swaps
     - -48.0 ps, -18.6 ps (323 swaps)
     - -27.2 ps, +11.2 ps (296 swaps)
   * - pins over the 320 ps slew limit at SS
     - 789, up to 466.2 ps, 208 nets (206 driven by the new ``BUFx4f``)
     - 1,397, up to 418.0 ps, 322 nets

On one of the slow nets (``report_net`` and ``report_checks`` on the final
database with its SPEF), the ``BUFx4f`` drives 8 loads spread over about 90
by 16 um through 40.6 fF of wire: its output slew is 129 to 142 ps and the
far loads read 320 to 390 ps. The wire's resistance makes the slew, so a
stronger driver does not mend it; the net has to be split into a buffer
tree before routing. The switch was put back to its run 009 build and the
floorplan script to its run 009 form; the switch's ECO and swap stages, run
again with this run's scripts, wrote byte-equal databases (SHA-256
``81dfd331...`` and ``92d9faff...``), so the switch's views and sign-off of
run 009 stand.

The first detailed route of this trial was killed by the kernel for lack of
memory, at 12 minutes, while a top trial and the ingress ECO stage ran
beside it (the switch route peaks at 21 GB of the machine's 47 GB); it was
run again alone.

The swap stage stopped on this switch: with the footprint matched, the
repair also sized 24 cells up to a twin of the same width (``AND3x1`` to
``AND3x2``), whose pins are drawn differently. ``swap.tcl`` now takes such a
change back with a warning instead of stopping; the ingress's and switch's
swap stages, run again with it, wrote byte-equal databases.

3 Top ECO stage
===============

``eco_top.tcl``, sourced by ``eco.tcl`` for the top only, adds two steps to
each ECO round:

* Port registers. The 1,432 top registers that a data port reaches, or that
  reach one, through logic alone (the set that sign-off's clocks check
  counts) are timed on the extracted parasitics after the slow clock drivers
  are upsized. Every group under one leaf net that is more than 30 ps before
  their mean gets one ``BUFx4`` delay buffer per 20 ps ahead of its
  registers.
* Detours. A two-pin net of the top whose straight line crosses a
  partition and whose load reads more than 90% of the 320 ps slew limit
  gets a ``BUFx12f`` beside the partition edge that its shortest L-shaped
  detour passes, halfway across it.

Trial on the routed top of run 010 (scratch folder, three threads, two ECO
rounds, not in the build):

.. list-table:: Top ECO trial on run 010's route
   :header-rows: 1

   * - Step
     - Result
   * - round 1
     - extracted setup +37.9 ps, hold -11.9 ps; port registers 513.6 to 608.1 ps round 585.5 ps after the clock drivers were upsized; 22 delay buffers on 13 groups; 4 detour buffers at (211.6, 167.1) um, in the channel below the switch, for the ``ring_out_data`` nets (437.7, 413.8, 369.1 and 308.6 ps); 1,831 hold buffers
   * - round 2
     - extracted setup +54.5 ps, hold -16.1 ps; port registers 541.9 to 612.1 ps round 588.9 ps; 5 delay buffers; ``u_ingress_3`` and ``u_switch`` pins 40.8 and 46.8 ps early, two delay buffers each; 1 detour buffer; 32 hold buffers
   * - after the route of round 2
     - port registers 550.2 to 613.0 ps round 590.2 ps at SS; setup +98.2 ps, hold +1.7 ps at FF; no pin over the slew limit

A first trial, which found the groups before the clock drivers were
upsized, ended its round with the port registers from 516.7 to 612.5 ps,
since the upsized drivers brought their leaves earlier; the groups are now
found after the upsizing. With two rounds enough in the trial, the top
keeps two ECO rounds.

4 Stage inputs
==============

When the switch views of the trial came in, the top's floorplan stage ran
again and wrote a database equal to the old one, so its placement was
reported up to date although it times paths through the partition views.
The top's placement, tree, global-route, ECO and swap stages now list the
partitions' slow and fast Liberty views as inputs.

5 Rebuild from an empty build folder
===================================

Every level was built again with ``make`` from an empty build folder on a
new machine, at the thread counts of run 009 (ingress eight; switch four
to global route, twelve for the detailed route, eight after it; top
twelve). The ingress's ECO and swap databases equal those of run 009 byte
for byte (SHA-256 ``2c9fcf18...`` and ``f89abdbb...``). The switch did not
repeat run 009: its global route inserted 413 hold buffers (run 009
record: 409) at the same 58.50% of the tracks, and its detailed route
ended after 30 passes with 3 markers (31,481 after the first pass). Its
swap stage swapped 302 cells (setup +8.9 ps, hold +4.8 ps); clk insertion
267.2 ps at SS, spread 45.1 ps (253.1 to 298.2 ps); ``ring_clk`` 113.6 ps,
spread 9.6 ps. The top was built from its floorplan on these views, with
two ECO rounds.

6 Sign-off
==========

``signoff run`` on each level, run 011 builds (figures in
``runs/signoff.csv``):

.. list-table:: Sign-off, run 011
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``xbar_ingress``
     - SIGNOFF PASS, 27 checks
     - setup +19.6 ps, hold +4.0 ps (as run 009)
   * - ``xbar_switch``
     - SIGNOFF OPEN, 24 passed; open: routing, electrical
     - setup +8.9 ps, hold +4.8 ps; 3 M3 spacing markers at the south-west
       corner; 1,421 pins over the 320 ps slew limit at SS, worst 478.9 ps
       (116 at TT, 52 at FF); drc passes (36 of 130 windows sampled). A
       first run failed only because the pending drc row had nothing left
       under it; the row was removed and the run repeated.
   * - ``cobia_xbar``
     - SIGNOFF OPEN, 28 passed; open: levels
     - setup +99.2 ps, hold +2.1 ps; slack, clocks, electrical, drc,
       routing, lvs and ir pass; levels is open on the switch's verdict

7 Not run and next steps
========================

The own scripts (flat timing, design checks, scan shift of every level,
four-state simulation, IR split) were not run on the run 011 builds: the
session ended first. They ran in run 012 on a rebuild of these builds
(``012_rebuild_and_own_checks.rst``). The rows ``flat_hold``, ``flat_skew``,
``flat_insertion`` and ``top_hold_buffers`` still carry run 010 figures
and must be measured again. The switch's slew needs its eight-load
synthesis nets split into buffer trees before placement, then a new
switch route (about 1.5 h) and a top rebuild.
