=================
Cobia-XBAR runs
=================

Every run that decided something is listed below, with its record. The
cell areas of run 002 were not kept when run 003 rebuilt the same folders. Timing is
setup at the slow corner unless the column says otherwise. Area is the
standard-cell area without macros.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - every level
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,844 / 4,809 / 1,027
   * - 002
     - ``xbar_ingress``
     - placement
     - -10.3
     - -26.6
     - not run
     - not run
     - not run
     - not kept
   * - 002
     - ``xbar_switch``
     - placement
     - -2.9
     - -7.4
     - not run
     - not run
     - not run
     - not kept
   * - 002
     - ``cobia_xbar``
     - placement
     - +68.6
     - 0
     - not run
     - not run
     - not run
     - not kept
   * - 003
     - ``xbar_ingress``
     - placement
     - -33.4
     - -84.7
     - not run
     - not run
     - not run
     - 5,421
   * - 003
     - ``xbar_switch``
     - placement
     - -11.5
     - -57.7
     - not run
     - not run
     - not run
     - 5,714
   * - 003
     - ``cobia_xbar``
     - placement
     - +42.6
     - 0
     - not run
     - not run
     - not run
     - 1,818
   * - 004
     - ``xbar_ingress``
     - final, extracted
     - -28.3
     - -190.0
     - -0.6 (fast)
     - 0
     - 0
     - 5,743
   * - 004
     - ``xbar_switch``
     - global route, stopped
     - -122.0 (tree)
     - -4,666 (tree)
     - +3.2 (fast, tree)
     - 54,326
     - not run
     - 6,196

The records are ``001_trial_synthesis.rst``, ``002_first_placement.rst``,
``003_placement_after_fixes.rst`` and ``004_clock_trees_and_routing.rst``.
Pictures of the placed levels of run 003 and of the routed ingress of run
004 are in ``images/``.
