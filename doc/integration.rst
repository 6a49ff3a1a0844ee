================================
Cobia-XBAR integration notes
================================

1 Placement in the quadrant
===========================

Cobia-XBAR is placed once in each GPU quadrant, between the eight shader
clusters to its south and the eight L2 slices across the quadrant to its
north. Cluster ports lie on the south edge in port order, slice ports on the
north edge in slice order, and ``clk``, ``ring_clk``, the ring, the resets
and the test pins on the east edge. The north-west corner of the block (a
tenth of its width by a quarter of its height) is kept free below M8 for the
quadrant's process monitor, and the block uses no layer below M8 there. The
block routes signals on M1 to M7 and uses M8 and M9 for power.

2 Clocks
========

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each
other. Both trees are inside the block, so each clock enters at one pin.

Port timing is specified against the mean clock arrival at the block's port
registers, not against the ``clk`` pin. The clusters and the slices must
therefore clock their own port registers at the same arrival, measured from
the ``clk`` pin of the block, at every corner. The arrival is budgeted at
500 ps at the slow corner (550 ps up to run 016; no top has been routed at
500 ps yet, so the routed figures below are of run 007, at 550 ps). The figures of the routed block at each corner are
given in the table below once the block has been routed.

.. list-table:: Clock arrival at the port registers
   :header-rows: 1

   * - Corner
     - Arrival from the ``clk`` pin
     - Source
   * - slow (SS, 0.63 V, 100 C)
     - 500 ps (budget; 550 ps up to run 016); 543.8 ps in the routed top of run 007
     - specification, section 10; sign-off of run 007
   * - typical (TT)
     - 419.9 ps
     - sign-off of run 007
   * - fast (FF)
     - 349.1 ps
     - sign-off of run 007

With the neighbours clocked at that arrival, a cluster has 400 ps of its
cycle for its own part of each cluster port, and a slice has 550 ps for its
part of each slice port. The ring has 2.5 ns each way.

A Liberty view written by OpenSTA's ``write_timing_model``, as this
project writes its partition views, holds one delay per arc, that of the
latest path to the output. A neighbour's hold check against such a view
is optimistic by the spread between the latest and earliest paths of each
output; against flat timing at the fast corner, the top read every
partition output 18.4 to 23.6 ps late, 7.6 to 10.0% of the derated arc
(run 013, on the final databases of run 012). Hold across the block's
ports is to be checked with the block's netlist and parasitics, or with an
early derate on the view: this project's top derates the views' early
cell delays by 0.855 (0.95 x 0.90) in ``constraints/cobia_xbar.sdc``.

3 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be held
low for at least 8 cycles of their own clock. Each is synchronized inside the
block. At power-up both resets are asserted, and ``rst_n`` is released no
earlier than 8 ``ring_clk`` cycles after ``ring_rst_n`` was asserted. After
that, a core reset alone and a ring reset alone are both allowed at any time
(interface, section 9.6).

4 Neighbour protocols
=====================

The rules below are those that a neighbour must keep. They are given in full
in the interface document.

.. list-table:: Rules for neighbours
   :header-rows: 1

   * - Neighbour
     - Rule
   * - cluster
     - Send on a VC only with a credit. Discard every credit while
       ``clu_ready`` is low, and send nothing then.
   * - slice
     - Accept every flit. After ``slc_ready`` rises, return one credit for
       each free entry of each VC. Discard the credit state and return
       nothing while ``slc_ready`` is low.
   * - ring master
     - Send beats only while ``ring_out_ready`` is high. Wait for a commit to
       finish (``STATUS`` bit 0 low) before reading counters.

5 Test
======

``scan_en`` is held low in function. In shift, both clocks run at 100 MHz and
the five chains (four on ``clk``, one on ``ring_clk``) shift from
``scan_in`` to ``scan_out``. Each chain passes through ``u_switch`` and
``u_ingress_3`` to ``u_ingress_0``, as the RTL connects them, and then through
the top's own flops.
