======================================
Run 002: first placement of every level
======================================

1 Purpose
=========

The first pass of the own flow (``make flow``) placed every level at
1.0 GHz, with scan flops and clock gates in, to judge the RTL's timing before
clock trees. Timing is at the slow corner with ideal clocks, 5% OCV derates,
10% on the register file and 30 ps of setup uncertainty.

2 Result
========

The figures below are from ``reports/3_place.txt`` of each level.

.. list-table:: Placed figures
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Cells
     - WNS / TNS (ps)
     - WNS before repair (ps)
   * - ``xbar_ingress``
     - 86.832 x 166.050
     - 51.4%
     - 39,784
     - -10.3 / -26.6
     - -177
   * - ``xbar_switch``
     - 185.328 x 59.400
     - 54.7%
     - 41,562
     - -2.9 / -7.4
     - -194
   * - ``cobia_xbar``
     - 394.128 x 262.980
     - 
     - 9,399 and 5 partitions
     - +68.6 / 0
     - 

Every level is within 50 ps of the period. Scan chains are four of 1,213
flops and one of 738 on ``ring_clk`` in the ingress, four of 1,347 or 1,348
and one of 282 in the switch, and four of 695 and one of 183 in the top's own
logic. The floorplan check passes every item on both partitions.

3 Paths
=======

The worst ingress path ran from the ``rst_n`` input through an input buffer
and three gates into the cluster credit register, because the ready output
also used the reset input before it was registered. The fix registers it
first, as every other use does.

The switch allocator path (credit-available register, VC select, grant and
accept round-robin, register) had +26.3 ps. The credit-available register
also drove the south pins, so its net needed a three-stage buffer tree of
about 110 ps. The fix gives the pins their own copy of the register.

The top's worst path (+68.6 ps) ended at one flop that drove all eight
``slc_ready`` pins, since synthesis had merged the eight pin registers. The
fix keeps one register for each pin.

4 Not checked
=============

The top's boundary paths are timed against partition views written before
their clock trees, which carry about 265 ps of unbuffered clock insertion,
so its slack is optimistic. Hold and the fast corner were not run.
