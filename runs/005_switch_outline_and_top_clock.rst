=================================================
Run 005: switch outline, ECO stage and top clock
=================================================

1 Purpose
=========

Run 004 left the switch unroutable and the top unbuilt. This run changed the
switch outline and pins, rebuilt both partitions from the floorplan with
seven threads each, added the ECO stage on the routed database, and tried
the top's clock tree on abstracts of the placed and global-routed
partitions before building the top itself.

2 Switch outline
================

The placed switch of run 004 had 327,000 um of horizontal and 137,000 um of
vertical wire (HPWL, counted per net from the pin positions), in a
185 x 59 um outline whose horizontal tracks run out first. Every registered
input bit of the crossbar fans out to all eight output multiplexers, so
about 1,350 wires cross any vertical cut of the switch. The switch is now
1.3 times as wide as high (119.232 x 92.070 um), at the same 50%
utilization of the synthesized cells, centred over the middle ingresses,
with inputs 0, 1, 6 and 7 on its side edges. The die keeps 1.5:1, so the
ingresses became wider and lower (94.176 x 152.820 um).

.. list-table:: Switch wire after placement
   :header-rows: 1

   * - Outline
     - Horizontal HPWL (um)
     - Vertical HPWL (um)
     - Overflow after 3 rounds
   * - 185.328 x 59.400 (run 004)
     - 327,000
     - 137,000
     - 45,449 (placed, before the tree)
   * - 119.232 x 92.070
     - 246,000
     - 170,000
     - 2,836 (after the tree)
   * - same, control pins in the south-east corner
     - 
     - 
     - 1,770 (after the tree)

The first new placement put the flit pins of inputs 4 and 7 into the
south-east corner from both edges, where 550 hold buffers, 263 input buffers
and 195 input flops filled 87% of a 15 x 15 um square and gave 1,025 of the
overflow. The clock, reset, ring and scan pins now take that corner. A third
placement with the side-edge slice outputs low and the inputs high gave
2,811 and was dropped.

At a 25% reduction on every layer the router still had overflow after 49
rounds and started over with the clock non-default rules removed. It
reported that the demand fitted at 8% (GRT-0704). M2 and M3, which carry the
cell pins, keep 25%, and M4 to M6 now have 10%. The switch then routed
globally with no overflow at 68% of the tracks::

    M2              266297        191183           71.79%             0 /  0 /  0
    M3              377448        275505           72.99%             0 /  0 /  0
    M4              327106        239780           73.30%             0 /  0 /  0
    M5              313927        195108           62.15%             0 /  0 /  0
    M6              230184        126459           54.94%             0 /  0 /  0
    Total          1514962       1028035           67.86%             0 /  0 /  0

3 Switch clock and port hold
============================

The tree of the new outline came out at 222.8 ps before the budget buffers,
against 267.8 ps in run 004, and 263.7 ps after two of them (spread 30.1 ps
at the slow corner). With the control pins moved to the south-east corner
the final tree of the run has a mean of 250.7 ps and a spread of 23.5 ps.
The budget of the switch is now 250 ps, like the ingress, and the top's
branch to it 250 ps.

The first tree of the new outline had setup at -145 ps on request inputs,
each with three hold buffers and the queue's enable multiplexer between pin
and register. The port budgets count from a reference register near the mean
arrival, which the slow corner takes late (+5%) and the capture register
early, so a hold buffer added for the fast corner costs about three times
its delay at the slow one. Request, flit and slice credit inputs now keep
200 ps inside the switch (720 ps outside) and a minimum input delay of 10 ps,
the launching register's fastest clock-to-output less the launch copy's
offset from its mean. The tree stage then ended at -15.2 ps.

4 Ingress
=========

.. list-table:: ``xbar_ingress`` by stage (flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Hold WNS fast (ps)
     - Note
   * - ``place``
     - -6.1
     - 
     - 51.3% utilization
   * - ``cts``
     - -6.2
     - +4.9
     - 250.1 ps insertion after one budget buffer, spread 20.4 ps
   * - ``grt``
     - +3.0
     - +8.3
     - no overflow, 30% of tracks
   * - ``route``
     - 
     - 
     - 0 violations, 2,511 s with seven threads
   * - ``eco``, extracted
     - -40.3
     - -1.8
     - before repair
   * - ``eco``, first version, after one round
     - -22.3
     - -2.2
     - 68 cells new or resized, every net routed again
   * - ``finish``, fixed ECO stage, extracted
     - -31.8
     - +0.2
     - sign-off: -30.2 ps setup, +0.16 ps hold

Routing only the touched nets on top of the old wires, after an incremental
global route, left the detailed router with no guides for the rest: a trial
on the run 004 ingress reached 1.5 million markers. The ECO stage therefore
routes every net again on a fresh global route, which took about 25 minutes
with seven threads. Sign-off of the first ECO database passed the electrical
check but failed routing, DRC and LVS, because the stage extracted
parasitics before writing its database, which drops the router's patches
(9,985 V1 enclosure markers, six wires missing from the GDS). The stage now
writes the database before each extraction, and the ingress was taken
through it again with four threads (0 router violations, flow setup +5.2 ps
before the final extraction). That run's script was edited while it ran,
and OpenROAD, which reads its script as it goes, stopped on the shifted text
after writing the database, so its finish and abstracts were run from that
database without the stage's stamp.

The full sign-off of that database (``signoff run -j 6 --record``) passed
22 checks, among them bench, coverage, mutants, gate-level simulation,
equivalence, routing, DRC, LVS, electrical and crossings, and left two open::

    OPEN  slack  fail setup/func/SS: -0.03022 ns (at least 0), ring_in_data[38]
                 to u_ring_node.u_stop.out_data_q[8]$_DFF_P_/D; 3 of 11614 endpoints miss
                 fail output_setup/func/SS: -0.019736 ns (at least 0),
                 g_port[0].u_port.u_buffer.flit_q[68]$_DFF_P_/QN to sw_flit_data[68]
    OPEN  ir     fail drop/VDD: 0.77871 % (at most 0.4), 5.45 mV at output863 (92.799, 151.47)
                 fail drop/VSS: 0.59957 % (at most 0.4), 4.2 mV at output864 (92.853, 151.2)

Hold was met at both corners (+0.16 ps), and the power of the workload was
56.3 mW. The routed clock has a mean insertion of 229.5 ps and a spread of
20.6 ps at the slow corner. The routing, DRC and LVS checks failed only on
the pending rows of the first database, which were then removed.

The static drop of the ingress was 0.78% on VDD and 0.60% on VSS against its
0.4% share, worst at an output buffer in the north-east corner of the core,
above the last M6 strap. The grid needs straps at the core edges or a finer
M5 pitch; it was not changed in this run.

5 Top clock
===========

The top was placed with abstracts written from the global-routed ingress and
the placed switch, and its tree was tried on that placement. The stock tree
reached the few ungated flops of the top (the cluster credit registers in
the south strip, the slice credit registers and the ring node) over long
wires, so that they arrived up to 90 ps after the gated slice registers, and
the wire delay, which does not shrink at the fast corner, left them 100 ps
late there. Each branch was also tuned while later branches still loaded the
clock pin, which moved the early ones by 40 ps.

The script now hangs the register tree, each partition pin and each 60 um
square of ungated flops on branches of BUFx16f buffers every 90 um, all from
one root buffer beside the clock pin. All chains are built first, then each
is padded at its far end to its target and its last driver sized to land
nearest it.

On the top's own placement (ingress abstract from the routed ingress, switch
abstract from its clock-tree stage) the tree stage gave these figures at the
slow corner. Each partition target is 500 ps less that partition's routed
latency (230.8 ps for the ingress at the time of the tree, 250.7 ps for the
switch at its tree).

.. list-table:: Top branches at the tree stage, slow corner
   :header-rows: 1

   * - Branch
     - Target (ps)
     - Arrival (ps)
   * - register tree (mean of the top's flops)
     - 500.0
     - 500.6
   * - ``u_ingress_0``
     - 269.2
     - 286.4
   * - ``u_ingress_1``
     - 269.2
     - 268.5
   * - ``u_ingress_2``
     - 269.2
     - 263.3
   * - ``u_ingress_3``
     - 269.2
     - 261.2
   * - ``u_switch``
     - 249.3
     - 248.1

The branch of ``u_ingress_0`` runs 420 um from the clock pin and is 17 ps
late even without pad buffers. The sixteen groups of ungated flops landed
within 11 ps of 500 ps. The top's flops had a mean of 508.7 ps and a latest
arrival of 523.1 ps after repair, and 326.4 ps at the fast corner. Hold
repair added 4,727 buffers at the tree stage and 3,422 at global route, on
the cluster inputs and the cross-level paths, which the top's hold share of
30% allows.

6 Top global route
==================

The top routed globally with no overflow at 9% of the tracks (the
partitions stand as blockages up to M6)::

    M2             1321450        170723           12.92%             0 /  0 /  0
    M3             1669617        107284            6.43%             0 /  0 /  0
    M4             1439579        208055           14.45%             0 /  0 /  0
    M5             1389636        109352            7.87%             0 /  0 /  0
    M6             1034942        122663           11.85%             0 /  0 /  0
    M7             1034808           400            0.04%             0 /  0 /  0
    Total          7890032        718477            9.11%             0 /  0 /  0

No gcell overflowed, so the congestion report lists none. A heat map could
not be drawn in batch mode (GUI-0066), and none is committed. After repair
at global route the worst setup path was the scan input of chain 0 into the
first top flop of that chain, in the south-west corner (-87.0 ps), which is
timed here only because the flow leaves ``scan_en`` free; func mode holds it
at 0 and shift mode has 10 ns. Hold was +9.1 ps at the fast corner.

The detailed route of the top ended with 0 violations after 2,359 s with
six threads (18,608 cells of its own, of which 12,481 buffers). Its ECO stage
was run with ``ECO_ROUNDS=0`` for time, which passes the routed database on
without a repair, and its GDS cannot be merged without the switch's
(``gds: missing input build/xbar_switch/6_final.gds``). The finishing stage
extracted the routed top and gave, on the same abstracts:

.. list-table:: Top after routing, extracted, flow's own timing
   :header-rows: 1

   * - Figure
     - Tree stage
     - Routed and extracted
   * - setup WNS, slow (ps)
     - +11.6
     - +16.5
   * - hold WNS, slow / fast (ps)
     - +13.9 / +5.0
     - -9.3 / -19.0 (TNS -3,741 ps at fast)
   * - top flops, mean and latest, slow (ps)
     - 508.7 / 523.1
     - 475.3 / 493.8

The extracted clock wires are faster than the placement estimate that the
branches were padded against, so the top's flops came out 33 ps earlier
and hold at the fast corner fails. The ECO round that was skipped, or
padding the branches against global-route parasitics, is the next step.

7 Not run
=========

See the run table for the stages each level reached. The switch was stopped
in the incremental route after its global-route repair, which had added
1,382 buffers at a 20 ps slew margin and 250 hold buffers; it did not
converge within the run. The flat timing script ran only in its
development mode, in which the switch and the top have no SPEF, so its clock
figures leave out all wire delay and are not given here.
