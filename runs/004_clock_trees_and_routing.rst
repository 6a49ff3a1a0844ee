==========================================
Run 004: partition clock trees and routing
==========================================

1 Purpose
=========

The partitions of run 003, with the pool address change of commit 5c912e1
placed, were taken through ``cts``, ``grt``, ``route`` and ``finish`` with
four threads each. The run was to show whether the insertion budgets of the
specification can be met by the stock tree builder, and how much hold repair
the port registers need once the port budgets count from the routed clock.

2 Clock trees
=============

The tree builder puts the two register file clock pins of each macro and
every clock gate on trees of their own. The first tree of the ingress
clocked the macros 40 ps after the flops, because the macros had been hung
on a shared leaf, and the flops behind the port 1 gate 20 ps before the
rest. Each macro clock pin now gets a BUFx16f of its own, fed from the net
above the nearest leaf, and a gate whose flops come out early gets buffers
ahead of its clock pin. Buffers between the clock pin and the root then
bring the tree up to its budget. The figures below are from
``reports/*_clock.txt`` at the slow corner.

.. list-table:: clk insertion from the partition pin, slow corner
   :header-rows: 1

   * - Level
     - Stage
     - Budget (ps)
     - Mean (ps)
     - Spread (ps)
   * - ``xbar_ingress``
     - first tree
     - 250
     - 253.1
     - 62.0
   * - ``xbar_ingress``
     - final tree, placement parasitics
     - 250
     - 253.1
     - 23.1
   * - ``xbar_ingress``
     - routed and extracted
     - 250
     - 233.4
     - 29.8
   * - ``xbar_switch``
     - tree, placement parasitics
     - 180
     - 267.8
     - 25.3

The ingress meets its budget within 25 ps and misses the 15 ps spread. The
switch tree has five buffer levels below a split buffer and a delay buffer
that the builder adds to balance the eight gated branches, at 30 to 40 ps a
level, so it misses its budget by 88 ps. A build with the split removed
(``-no_insertion_delay``, clusters of 30) came out at 250 ps with the gated
flops 100 ps late, and was dropped. The 180 ps budget of the switch cannot
be met with this builder and is left to a revision of the budget table.

3 Ingress
=========

The table gives the ingress figures at each stage.

.. list-table:: ``xbar_ingress`` by stage
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ps)
     - Setup TNS slow (ps)
     - Hold WNS slow / fast (ps)
     - Cell area (um2)
     - Run time (s)
   * - ``cts``
     - -22.1
     - -310.4
     - +18.8 / +4.3
     - 5,729
     - 298
   * - ``grt``, no overflow
     - +1.3
     - 0
     - +15.0 / +1.5
     - 5,743
     - 572
   * - ``route``, 0 violations
     - 
     - 
     - 
     - 5,743
     - 3,492
   * - ``finish``, extracted
     - -28.3
     - -190.0
     - +10.5 / -0.6
     - 5,743
     - 115

Global routing used 32% of the derated tracks (M3 57%, M6 0.5%). Hold
repair added 1,879 buffers, 2.4% of the cell area. The worst extracted path
is an output port, a gated flit register through a weak inverter into the
output buffer, 30 ps over the 720 ps output budget::

    12.2    1.5  253.8 ^ g_port[0].u_port.u_buffer.flit_q[97]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    141.9 108.9  362.7 v g_port[0].u_port.u_buffer.flit_q[97]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     82.6 108.5  471.2 ^ _44018_/Y (INVx1_ASAP7_75t_R)
     69.3  61.4  532.6 ^ output938/Y (BUFx2_ASAP7_75t_L)
                  -32.4   slack (VIOLATED)

Eighteen ``sw_flit_data`` outputs miss by up to 32 ps and nine internal
window registers by up to 8 ps. These were met at global route and were
lost to the extracted wire, so a post-route repair with the extracted
parasitics, followed by an incremental route, is the next step.

4 Switch
========

Hold repair after the tree needed 4,582 buffers (5.7% of the cell area),
because each of the 1,344 flit input registers needs two or three at the
fast corner against a minimum input delay of zero. The repair was allowed
15% of the instance count for this. Setup at the slow corner then stood at
-122 ps on the same input paths, where the hold buffers use up the 150 ps
between pin and register at the slow corner.

Global routing did not converge. After three rip-up rounds 17,165 global
cells overflowed, by 54,326 tracks in all, spread over the whole outline
rather than at a few hot spots. The placed switch, before the tree and the
hold buffers, gave 13,306 global cells and 45,449 tracks in the same three
rounds, so the hold buffers add about a fifth and the rest comes from the
placement. The flow's run was stopped after 56 rounds,
with the router dropping the clock non-default rules to make room. The
placed switch has 480,000 um of wire (HPWL) in 10,534 um2 of core, against
269,000 um in 13,877 um2 for the ingress, so its wire per unit area is 2.3
times higher at a cell utilization of 59% after the tree. The switch needs a
larger outline, or fewer wires through the crossbar, before it can route on
M2 to M6.

5 Not run
=========

The switch was not routed, so it has no abstract and the top was not built.
Sign-off of the ingress left out the bench, coverage, mutants, gate-level
simulation, power and IR drop, which run the testbench.
