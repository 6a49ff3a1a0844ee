=====================================
Run 001: trial synthesis and VC count
=====================================

1 Purpose
=========

The first synthesis of every level, at full size with all 24 macros, fixes
``VCS_PER_PORT`` and corrects the planned sizes. ``xbar_ingress`` was
synthesized at 8 and at 12 VCs per port (``make synth-xbar_ingress`` and
``make synth-xbar_ingress-vc12``), with the ORFS settings of
``flow/synth.mk`` (LVT, RVT and SLVT, empty adder map, ``-noabc``, slow
corner).

2 Result
========

The counts below are from ``synth_stat.txt`` of each run.

.. list-table:: Synthesized sizes
   :header-rows: 1

   * - Level
     - VCs
     - Cells
     - Flops
     - Area (um2)
     - SLVT
   * - ``xbar_ingress``
     - 8
     - 38,514
     - 5,590
     - 6,494
     - 19.9%
   * - ``xbar_ingress``
     - 12
     - 50,836
     - 7,172
     - 8,058
     - 17.1%
   * - ``xbar_switch``
     - 8
     - 37,134
     - 5,673
     - 4,809
     - 20.1%
   * - ``cobia_xbar``, own logic
     - 8
     - 6,171
     - 2,963
     - 1,027
     - 2.7%

A few lines of the ingress report at 8 VCs::

       6 1.65E+03   fakeregfile_128x64
    Chip area for module '\xbar_ingress': 6465.516900
      of which used for sequential elements: 1630.044000 (25.21%)

3 Decision
==========

Eight VCs bring the ingress nearest the first estimate of 20,000 cells, so
``VCS_PER_PORT`` stays at 8. Neither value comes near it, so the planned
sizes in the specification (section 2) are replaced by the figures above.
Per unit, the ten-entry request windows take about 12,000 cells of the
ingress, the two destination tables 7,000 and the ring node with its
counters 5,500. The crossbar takes 14,300 cells of the switch and the credit
counters 8,900.

An earlier ingress RTL gave 55,267 cells. The run above is on the RTL of
commit 02bfe24 with the later switch and top changes.

4 Not checked
=============

Synthesis was not repeated at 12 VCs after the RTL changes of later runs.
