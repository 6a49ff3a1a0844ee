=======================================
Run 003: placement after the first fixes
=======================================

1 Purpose
=========

The second pass placed every level again after the three fixes of run 002
(ingress reset input registered, a second credit-available register for the
switch's south pins, one ``slc_ready`` register for each pin), to see
whether they held.

2 Result
========

The figures below are from ``reports/3_place.txt`` of each level.

.. list-table:: Placed figures, run 002 against run 003
   :header-rows: 1

   * - Level
     - WNS run 002 (ps)
     - WNS run 003 (ps)
     - TNS run 003 (ps)
     - Utilization run 003
   * - ``xbar_ingress``
     - -10.3
     - -33.4
     - -84.7
     - 51.5%
   * - ``xbar_switch``
     - -2.9
     - -11.5
     - -57.7
     - 54.2%
   * - ``cobia_xbar``
     - +68.6
     - +42.6
     - 0
     - 

The switch has 64 flops on each copy of the credit-available vector, so the
synthesis hook held them apart. The top was synthesized before its
``slc_ready`` registers were rewritten one per pin, and its eight pins are
still driven by one flop in this run.

3 Paths
=======

The reset path is gone from the ingress. Its worst path now runs from the
window's mask-drop slice register through the window search, the slot
index, the pool subtraction, the wrap compare and the address adder to the
SRAM read address, 22 cells against the macro's 55 ps setup::

    Startpoint: g_port[0].u_port.g_vc[7].u_window.drop_slice_q[2]$_SDFF_PP1_
    Endpoint: g_port[0].u_port.u_buffer.g_bank[2].u_sram.u_macro
     2   10.9   65.3   47.1  878.1 ^ _41068_/Y (XNOR2x2_ASAP7_75t_SL)
                23.3    4.8  948.4 ^ ..._u_macro/raddr_in[6] (fakeregfile_128x64)
                             -33.4   slack (VIOLATED)

The pool subtraction and the wrap compare sat after the VC select, in
series with the search. Commit 5c912e1 works them out for every VC from
registers and adds both candidate addresses in parallel, so only the slot
index arrives late. That change is not placed yet.

The switch's worst path is now an input pin: ``in_req_valid[4]`` through an
AND2x6 with 32.5 fF of wire into an AO21x1 (125 ps) at the request arrival
register, against the 150 ps pin budget. It is left to timing repair after
the clock tree, since the logic is one gate.

4 Not checked
=============

Hold and the fast corner were not run.
