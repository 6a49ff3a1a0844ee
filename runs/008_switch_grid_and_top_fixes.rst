===========================================================
Run 008: switch grid and repair, top supply rows and clocks
===========================================================

1 Purpose
=========

Run 007 left the switch unrepaired after its global route (setup -212.2 ps,
5,531 pins over the slew limit) with 0.51% of drop against its 0.4% share,
and the top with 8.84% of drop above the switch, 113.1 ps of ``ring_clk``
slew at TT and a switch latency that read 244.3 ps alone and 185.4 ps in
flat timing. This run looks for a switch grid and repair whose global route
converges, and changes the top's grid, the top's clock tree and the
partitions' clock ports. Trials ran in scratch folders from the committed
scripts with one setting changed each, at four or five threads.

2 Switch pins and grid at global route
======================================

Three trials started from the run 007 netlist, each from its floorplan, and
repaired at global route as the ingress and the top do (``grt.tcl``:
slew, setup and hold repair, then the whole design routed again).

.. list-table:: Switch trials, first global route (before repair)
   :header-rows: 1

   * - Trial
     - Side pins
     - M5 pitch
     - Congestion rounds
     - Tracks used
     - Overflow
   * - run 007
     - inputs low, slices high
     - 5.4 um
     - 13
     - 67.86%
     - 0
   * - A
     - slices low, inputs high
     - 2.7 um
     - 100, not converged
     - 75.03%
     - 612
   * - B
     - inputs low, slices high
     - 2.7 um
     - 32
     - 72.67%
     - 0
   * - D
     - inputs low, slices high
     - 4.05 um
     - 17
     - 69.12%
     - 0

Trial A moved the outputs of slices 0, 1, 6 and 7 to the south ends of the
side edges, to spread the crossbar's output multiplexers over both halves;
its placement left more room in the north but its global route did not
converge, so the side pins stay as they were. M5 straps every 2.7 um take
5% of the M3 and M5 tracks (via stacks at every rail crossing on M3),
and B's route needed 32 rounds where run 007 needed 13.

In B the repair added 1,169 buffers for 544 slew violations and resized
124 cells (setup -107 to +16 ps on global-route parasitics at its 20 ps
margin, hold +5.7 ps), and the second global route did not converge: after
49 rounds the router dropped the clock net's non-default rule and began
another 50, and the trial was stopped.

3 Switch drop against the grid
==============================

The flow's own drop analysis (``analyze_power_grid`` at the slow corner with
the tool's default activity, the M6 pins as sources) read on one switch
placement, with only the grid changed (``pdngen -ripup`` and a new grid):

.. list-table:: Worst VDD drop of one switch placement
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - Worst drop
   * - 5.4 um
     - 5.4 um
     - 2.99 mV (0.43%)
   * - 4.05 um
     - 5.4 um
     - 2.30 mV (0.33%)
   * - 5.4 um
     - 2.7 um
     - 2.71 mV (0.39%)

The run 007 placement read 3.75 mV at 5.4 um against sign-off's 0.51%
(3.57 mV), and trial A's placement 1.54 mV at 2.7 um. The drop on the
switch is worst over its flit input registers in the middle of its height
and in its top and bottom rows, not between straps: the worst drop changes
by a third from a cell under a strap to one between two straps. A wider M5
strap (0.24 um) at 5.4 um was refused by pdngen (PDN-0114).

4 Switch build
==============

The switch was built in ``build/`` from its grid with M5 every 2.7 um and
repair at global route (five threads). Its first global route needed 31
rounds (72.52% of the tracks, no overflow); repair then added 1,127 buffers
for 529 slew violations, and its second route was stopped in its rounds
once trial B had shown that it would not converge. With M5 every 4.05 um
(trial D, four threads) the first route needed 17 rounds (69.12%), repair
added 837 buffers for 417 slew violations and took setup from -71.4 to
+20.1 ps (hold +8.6 ps) on global-route parasitics, and the second route
did not converge in 50 rounds either. Routing only the changed nets again
(trial F, ``global_route -start_incremental`` ahead of the repair) left
13,855 nets to reroute, and after 25 minutes the router dropped a clock
net's non-default rule to relieve congestion; it was stopped. Repairing
slew on placement estimates with a 30% margin before the only full route
(trial E, 1,399 buffers) kept the first route from converging in 50 rounds.

The floorplan, grid, placement and tree stages of trial D are the same
scripts and inputs as the committed flow; they were taken into ``build/``
as they stand (four threads). No switch was routed in this run, and the
switch's sign-off figures remain those of run 007.

Two more trials sized the switch's core at 47% and 45% of the synthesized
cells with scan instead of 50% (``sizes.tcl``, switch only), with the
committed grid and repair:

.. list-table:: Switch core size at global route
   :header-rows: 1

   * - Core at
     - Die (um)
     - After the tree
     - First route rounds
     - Tracks used
     - Slew repair
   * - 50% (trial D)
     - 119.232 x 92.070
     - 57.2%
     - 17
     - 69.12%
     - 837 buffers
   * - 47%
     - 122.688 x 95.040
     - 53.9%
     - 10
     - 64.09%
     - 742 buffers
   * - 45%
     - 125.712 x 96.660
     - 51.6%
     - 6
     - 57.76%
     - 224 buffers

At 45% the repair added 224 buffers for 119 slew violations, 26 buffers
and 231 resized cells for setup (-71.5 to +20.1 ps on global-route
parasitics) and 409 hold buffers (-12.0 to +6.5 ps), and the second global
route converged in 6 rounds at 58.50% of the tracks with no overflow. The
stage's report then reads setup -1.3 ps (TNS -1.4 ps) at the slow corner
and hold +5.3 ps at the fast corner, 52.7% of the core in cells, and a clk
spread of 24.8 ps after the tree stage. At 47% the second route was still
in its congestion rounds after 10 of them when it was stopped, to free the
cores for the detailed route of the 45% switch (section 4.1).

4.1 Detailed route of the 45% switch
------------------------------------

The 45% switch went to detailed routing in its scratch folder with twelve
threads and ``ROUTE_END_ITER = 30`` (``route.tcl``), beside a CI dry run.
Markers after each pass (its log):

.. list-table:: 45% switch, markers after each pass
   :header-rows: 1

   * - Pass
     - Markers
     - Pass
     - Markers
   * - 0
     - 31,444
     - 10
     - 110
   * - 1
     - 13,728
     - 15
     - 37
   * - 2
     - 12,909
     - 18
     - 3
   * - 3
     - 1,903
     - 22
     - 2
   * - 5
     - 511
     - 26
     - 2

Run 007's switch at 50% had 38,785 markers after pass 0 and 157 after pass
14 (1 h 51 min); this one had 37 after pass 15 and 2 from pass 22 on, in
about 1 h 20 min. The route ended after pass 28 (1 h 17 min) with 2 markers, both metal spacing to VDD at the south-west corner (M3 at (5.56, 6.19) um and M4 at (5.57, 3.48) um), which an ECO round would have to clear. Its global-route congestion map (``make congestion-map``'s script on
the trial's database) is ``images/xbar_switch_45pct_grt_congestion.png``:
the north half still fills most of its tracks, without overflow. The routed
45% switch was not extracted
or signed off, and its stages are not in ``build/``.

The 50% target of the specification is taken at the floorplan, from the
synthesized cells with scan (``sizes.tcl``, checked by ``make
design-checks``). Sizing the switch at 45% would change the outline of the
ingress as well, since the ingress width is found so that the die keeps its
aspect ratio with the switch's height in it, and the ingress, signed off in
run 006, would then have to be built again. The utilization of the switch
is therefore left at 50% in this run, and the choice between a larger
switch core (45%, with the ingress outline held and the die about 4.6 um
taller) and a change of the switch's logic is open.

5 Partition clock ports
=======================

The switch's ``clk`` pin sits in its south-east corner, and the two roots of
its tree stood 104 and 135 um away, on a wire driven straight from the
port. Its own constraints drive the port with a BUFx4, while the top drives
it with a BUFx4 at the end of its branch and BUFx16f ahead of that, so the
switch read 244.3 ps alone and 185.4 ps in flat timing (run 007), and the
top balanced the switch's pin to the wrong figure. Each partition clock
port now drives one BUFx16f beside its pin (``cts.tcl``). The switch's tree
stage then read 238.2 ps from the tree and 261.7 ps after one budget
buffer, spread 21.3 ps (27.7 ps in trial A without the port buffer).

6 Top supply rows
=================

The top's drop of run 007 was worst in one row. At (210, 263.25) um the row
just above the switch has its VDD rail at y = 263.25 um, but the M5 straps
over the switch's width begin at y = 263.77 um (VSS at 263.50 um): pdngen
stops them at the first rail past the 1 um halo that a via fits. That rail
is fed only from the ends of the switch's width, 120 um apart, and its cells
dropped 8.8%. The same holds for the rows just above and below each
ingress. The grid stage (``pdn.tcl``) now blocks placement on every row span
beside a partition whose rails meet no strap of their own net at least
every 12 um, and takes out the floorplan's tap cells there: nine spans (one
above and one below each ingress, one above the switch) and 35 tap cells.

7 Top clock tree
================

On the placement of this run, after the tree builder:

* The ``ring_clk`` tree drove sinks up to 145 um from a buffer (209 um in
  the routed top of run 007). Each sink more than 45 um from its driver is
  now grouped in squares of 30 um, and each group gets a chain of BUFx8,
  one every 45 um, from the driver to the group's centre; a partition pin
  gets its own chain, ending 3 um off the partition's edge. 57 buffers were
  added, and no ``ring_clk`` net then reached further than 55 um.
* Between the ``clk`` port and the tree's root the tree builder's root
  repair put two BUFx12f 115 um apart, which the trunk then kept. They are
  taken out, so that the trunk branch ends at the tree's root buffer.

The ``ring_clk`` sinks on chains arrive later than the rest: at global route
the slow corner read 329.5 to 556.8 ps (mean 398.4 ps) over the 188
``ring_clk`` sinks, against the 250 ps allowed between ``ring_clk`` port
registers.

A trial raised each slice station's clock gate one level of the tree, to
clock the station registers earlier: the tree stage's hold repair then
added 3,587 buffers against 3,838 without it, and 3,587 again when the
stations were also left out of the mean that the trunk is padded to. It was
not kept. 3,175 of the 3,838 hold buffers feed the 1,344 station flit
registers. At the fast corner the switch's flit outputs reach them 366 ps
after the ``clk`` edge, with the switch's pin at 167 ps, while the station
registers are clocked at 374 ps: the branch and the switch's tree together
are 37 ps faster at FF than the top's own tree, which has the station's
clock gate and three more levels below it, although both are balanced at
550 ps at SS.

8 Top build
===========

The top was built again from its grid (four threads) with the rows beside
the partitions blocked and the new tree, on the switch's views of run 007
(the switch of this run was not routed) and the ingress's of run 006. Its
global route used 9.25% of the tracks without overflow, its detailed route
ended with no violation (44 min), and its ECO round read setup +71.3 ps and
hold -16.3 ps on the extracted parasitics, upsized 24 clock drivers, added
delay buffers at the pins of ``u_ingress_2``, ``u_ingress_3`` and
``u_switch`` (18.8, 18.4 and 29.8 ps early) and 112 hold buffers. The final
report reads setup +82.3 ps and hold -11.8 ps (fast corner); the partition
clock pins arrive at 331.0 to 341.0 ps against a mean of 555.2 ps at the
top's sinks.

``signoff run -j 4 --only ir,clocks,slack,electrical`` on this top
(``excerpts/008_cobia_xbar_partial.txt``):

* clocks: every item passes, ``slew/func/TT`` included; only the pending
  row of run 007, under which nothing fails any more, fails the check, and
  it is removed.
* electrical: passes (13 of 13).
* slack: setup +95.6 ps; hold -3.9 ps at TT and -3.1 ps at FF on 2 of
  9,794 endpoints, the scan path from ``g_slice[6].port_flit_q[5]`` to
  ``g_slice[6].port_valid_q``.
* ir: 3.12% on VDD and 3.81% on VSS against 2.6%, now at the supply pins of
  ``u_ingress_1`` and ``u_ingress_2``, which the top feeds through its M7
  partition straps every 10.8 um. The north strip above the switch, 8.8% in
  run 007, reads at most 0.9%.

The design checks on this top: the top's own hold buffers are 23.0% of its
cell area (533.6 of 2,319.9 um2) against 10%; SLVT 1.0% of its own cells;
channels 11.892 to 12.000 um.

9 Top drop at the partition feeds
=================================

After the rows beside the partitions were emptied, the top's worst drop
lies at the supply pins of the ingress copies. Two grids were tried on the
routed top of section 8 with sign-off's own drop script (the ``ir``
check's ``VDD.tcl`` and ``VSS.tcl``, with the same per-cell power and feed
points, the database path changed), the straps added by ``pdngen`` in a
session of their own:

.. list-table:: Top drop with straps added to the routed top
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (M7 over partitions, M8, M9 every 21.6 / 10.8 um)
     - 21.9 mV (3.12%)
     - 26.7 mV (3.81%)
   * - M7 over the partitions every 5.4 um
     - 20.8 mV (2.97%)
     - 25.0 mV (3.57%)
   * - and M8, M9 every 10.8 um
     - 13.9 mV (1.99%)
     - 16.7 mV (2.39%)

M8 and M9 carry no signal, so the top's M8 and M9 straps now repeat every
10.8 um (``pdn.tcl``), and the feed points were written again from the new
grid (``make power-sources``: 224 VDD and 200 VSS points, ``make
feed-model`` passes). The M7 straps over the partitions stay every 10.8 um,
since the top's vertical wires cross the partitions on M7 and the denser
M7 gained only a twentieth. No top has been routed with the new grid, so
the row ``cobia_xbar:ir`` stays open.
