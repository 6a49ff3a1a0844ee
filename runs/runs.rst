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
   * - 005
     - ``xbar_ingress``
     - sign-off after one ECO round
     - -20.3 (sign-off)
     - -0.059 ns (sign-off, outputs)
     - -2.2 (fast, sign-off)
     - 0
     - markers from dropped patches
     - 5,704
   * - 005
     - ``xbar_switch``
     - global route, not converged after repair
     - -15.2 (tree)
     - -60.9 (tree)
     - +4.5 (fast, tree)
     - 0 before repair, not converged after it
     - not run
     - 6,072 (tree)
   * - 005
     - ``cobia_xbar``
     - final, extracted, no GDS
     - +16.5
     - 0
     - -19.0 (fast)
     - 0
     - 0 router violations
     - 2,672 own (route)

   * - 006
     - ``xbar_ingress``
     - SIGNOFF PASS after one kept-guide ECO round
     - +3.7 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - DRC and LVS pass
     - 5,705
   * - 006
     - ``xbar_switch``
     - detailed route, 112 markers after 21 iterations when stopped
     - -105.1 (global route)
     - 
     - -10.9 (fast, global route, 10 ps margin)
     - 0
     - not finished
     - 6,057 (global route)
   * - 006
     - ``cobia_xbar``
     - final, extracted, full sign-off run without GDS
     - +5.6 (flow); sign-off slack passes
     - 0
     - +3.1 (fast, flow)
     - 0
     - 0 router violations; no GDS
     - 2,767 own (final)

   * - 007
     - ``xbar_switch``
     - GDS and sign-off, route capped at 14 iterations, no ECO round
     - -212.2 (sign-off)
     - -15,556.5 (flow, extracted)
     - -6.1 (fast, sign-off)
     - 0
     - 157 router markers; 10 DRC errors, 22 shorts
     - 6,018
   * - 007
     - ``cobia_xbar``
     - GDS and full sign-off
     - +88.1 (sign-off)
     - 0
     - +2.4 (fast, sign-off)
     - 0
     - 0 router violations; 8 DRC errors, all in the switch
     - 2,265 own (sign-off)

   * - 008
     - ``xbar_switch``
     - global route; after repair not converged at 50% utilization (M5 every 2.7 and 4.05 um), trials at 47% and 45%
     - +20.1 (global route, after repair, M5 every 4.05 um)
     - 0
     - +8.6 (fast, global route)
     - 0 before repair, not converged after it
     - not run
     - 6,073 (tree, 4.05 um)
   * - 008
     - ``cobia_xbar``
     - final on the switch views of run 007, partial sign-off (ir, clocks, slack, electrical)
     - +95.6 (sign-off)
     - 0
     - -3.9 (TT, sign-off)
     - 0
     - 0 router violations; not run
     - 2,320 own (final)
   * - 009
     - ``xbar_ingress``
     - GDS and full sign-off: SIGNOFF PASS
     - +19.6 (sign-off)
     - 0
     - +4.0 (fast, sign-off)
     - 0
     - 0
     - 5,719 (final)
   * - 009
     - ``xbar_switch``
     - GDS and full sign-off at 45% utilization: SIGNOFF OPEN (routing, drc, electrical)
     - +11.2 (sign-off, after 296 Vt swaps)
     - 0
     - +5.1 (fast, sign-off)
     - 0
     - 2 router markers; 2 DRC errors
     - 6,117 (final)
   * - 009
     - ``cobia_xbar``
     - GDS and full sign-off: SIGNOFF FAIL, since rows for electrical and clocks came after it; a run of those checks with the rows reads OPEN
     - setup met (sign-off); +68.3 (final report)
     - 0
     - -16.7 (fast, sign-off, 14 endpoints)
     - 0
     - 0 router violations; 2 DRC errors, the switch's
     - 2,108 own (final)
   * - 010
     - ``xbar_switch``
     - ECO round with a full route tried, stopped after four passes (29,403 markers); the build of run 009 stands
     - +24.3 (ECO repair, parasitics of the unchanged nets)
     - 0
     - +4.9 (fast, extracted)
     - 0
     - 29,403 router markers when stopped
     - not kept
   * - 010
     - ``cobia_xbar``
     - GDS and full sign-off without the lead, two ECO rounds: SIGNOFF OPEN (drc, slack, clocks, electrical, levels)
     - -17.6 (sign-off, one input path); +30.6 (final report)
     - -17.6
     - -4.4 (fast, sign-off, 4 endpoints)
     - 0
     - 0 router violations; 2 DRC errors, the switch's
     - 2,589 own (final)
   * - 011
     - ``xbar_ingress``
     - every stage from an empty build folder, GDS and full sign-off: SIGNOFF PASS, 27 checks
     - +19.6 (sign-off)
     - 0
     - +4.0 (fast, sign-off)
     - 0
     - drc and routing pass
     - 5,719 (sign-off)
   * - 011
     - ``xbar_switch``
     - every stage from an empty build folder, 302 Vt swaps, GDS and full sign-off: SIGNOFF OPEN (routing, electrical)
     - +8.9 (sign-off)
     - 0
     - +4.8 (fast, sign-off)
     - 0
     - 3 router markers (M3 spacing, south-west corner); drc passes
     - 6,117 (sign-off)
   * - 011
     - ``cobia_xbar``
     - every stage on the run 011 partitions, two ECO rounds, GDS and full sign-off: SIGNOFF OPEN (levels)
     - +99.2 (sign-off)
     - 0
     - +2.1 (fast, sign-off)
     - 0
     - drc and routing pass
     - 2,138 own (sign-off)
   * - 012
     - ``xbar_ingress``
     - rebuilt from an empty build folder, byte-equal to run 011; SIGNOFF PASS, 27 checks
     - +19.6 (sign-off)
     - 0
     - +4.0 (fast, sign-off)
     - 0
     - drc and routing pass
     - 5,719 (sign-off)
   * - 012
     - ``xbar_switch``
     - rebuilt from an empty build folder, as run 011; SIGNOFF OPEN (routing, electrical)
     - +8.9 (sign-off)
     - 0
     - +4.8 (fast, sign-off)
     - 0
     - 3 router markers; drc passes
     - 6,117 (sign-off)
   * - 012
     - ``cobia_xbar``
     - rebuilt, picture byte-equal to run 011; SIGNOFF OPEN (levels); own checks: flat hold -17.5 ps at FF on 1,346 endpoints
     - +99.2 (sign-off); +8.9 (flat)
     - 0
     - +2.1 (fast, sign-off); -17.5 (fast, flat)
     - 0
     - drc and routing pass
     - 2,138 own (sign-off)
   * - 013
     - ``xbar_switch``
     - trial: slew repair at placement on wide nets at 1.7 times the wire estimate; detailed route stopped after pass 9 at 3,292 markers (212 in run 012); not kept
     - -2.3 (global route)
     - -2.3 (global route)
     - +8.2 (fast, global route)
     - 0
     - 3,292 router markers at pass 9
     - 6,431 (global route)
   * - 013
     - ``cobia_xbar``
     - rebuilt from its floorplan with the views' early delays derated by 0.855; SIGNOFF OPEN (levels), sign-off setup +88.9 ps and hold +0.1 ps; own checks: flat hold -1.9 ps at FF on 14 endpoints, insertion 692.1 ps, skew 147.9 ps, top hold buffers 26.6%
     - +88.9 (sign-off); +8.9 (flat)
     - 0
     - +0.1 (fast, sign-off); -1.9 (fast, flat)
     - 0
     - drc and routing pass
     - 2,446 own (sign-off)
   * - 014
     - ``xbar_switch``
     - GDS and abstracts, slew repaired at global route on wires scaled by 1.3; detailed route clean after 22 passes; SIGNOFF OPEN (electrical: 229 pins over the slew limit at SS, 1,421 in run 012)
     - +8.3 (sign-off, after 207 Vt swaps)
     - 0
     - +4.4 (fast, sign-off)
     - 0
     - drc and routing pass
     - 6,376 (sign-off)
   * - 014
     - ``cobia_xbar``
     - rebuilt on the run 014 switch, partition pins to the fixed 550 ps budget, every top register balanced, three ECO rounds; SIGNOFF OPEN (levels); own checks: skew 92.5 ps passes, insertion 661.8 ps, flat hold -0.5 ps at FF on 1 endpoint, top hold buffers 26.1% (step A on run 012's partitions: SIGNOFF FAIL on hold -0.9 ps)
     - +70.4 (sign-off); +8.3 (flat)
     - 0
     - +0.4 (fast, sign-off); -0.5 (fast, flat)
     - 0
     - drc and routing pass
     - 2,431 own (sign-off)
   * - 015
     - ``xbar_switch``
     - ECO stage with a slew repair on extracted wires and a full new route stopped (262 markers after 16 passes); then rebuilt from global route with the slew repaired on wires scaled by 1.5; detailed route clean after 17 passes; SIGNOFF OPEN (electrical: 23 pins over the slew limit at SS on 7 nets)
     - +10.1 (sign-off, after 248 Vt swaps)
     - 0
     - +6.0 (fast, sign-off)
     - 0
     - drc and routing pass
     - 6,663 (sign-off)
   * - 015
     - ``xbar_ingress``
     - ECO stage run again with the committed scripts: database byte-equal to run 012's, later stages up to date; run 012's SIGNOFF PASS stands
     - +19.6 (sign-off, run 012)
     - 0
     - +4.0 (fast, sign-off, run 012)
     - 0
     - drc and routing pass (run 012)
     - 5,719 (sign-off, run 012)
   * - 016
     - ``xbar_switch``
     - later stages on run 015's route with the second slew repair at global route (installed trial); SIGNOFF OPEN (electrical: 3 pins over the slew limit at SS on 1 net, up to 321.1 ps); a buffer on that net routed alone was stopped (251 and 110 markers after two passes, DRT-1231 twice)
     - +12.1 (sign-off, after 239 Vt swaps)
     - 0
     - +5.5 (fast, sign-off)
     - 0
     - drc and routing pass
     - 6,693 (sign-off)
   * - 016
     - ``cobia_xbar``
     - rebuilt on the run 016 switch, four ECO rounds; SIGNOFF OPEN (levels); own checks: skew 94.9 ps passes, insertion 663.8 ps, flat hold -6.9 ps at SS and -2.1 ps at FF at port budgets, top hold buffers 27.2%, IR split 2.59% and 2.69%
     - +62.1 (sign-off); +15.0 (flat)
     - 0
     - +4.3 (fast, sign-off); -6.9 (slow, flat)
     - 0
     - drc and routing pass
     - 2,468 own (sign-off)
   * - 017
     - ``xbar_ingress``
     - built again from an empty build folder (eight threads); ECO and swap databases byte-equal to run 012's; SIGNOFF PASS again
     - +19.6 (sign-off)
     - 0
     - +4.0 (fast, sign-off)
     - 0
     - drc and routing pass
     - 5,719 (sign-off)
   * - 017
     - ``xbar_switch``
     - built again from its floorplan (seven threads); global route with five slew repairs, no pin over on the scaled wires; detailed route ended at its cap with 2 M3 spacing markers; 264 Vt swaps; sign-off of electrical, slack and routing only: slew passes, setup -12.2 ps, 2 routing markers
     - -12.2 (sign-off, after 264 Vt swaps)
     - -12.2
     - +4.1 (fast, sign-off)
     - 0
     - 2 routing markers (M3 spacing)
     - 6,736 (global route)
   * - 017
     - ``cobia_xbar``
     - trials of the tree stage and global route on a provisional switch view: clock branches on M6 and M7 at 80 um stages, sinks at 500 ps; the branch to ``u_ingress_0`` at 269.4 ps at global route against 345.7 ps for the committed stage; taken into the flow, top not built
     - +26.7 (global route estimate, t80)
     - 0
     - +7.2 (fast, global route estimate, t80)
     - 0
     - not run
     - 2,301 own (global route, t80)
   * - 018
     - every level
     - RTL repairs (initial cluster credits ahead of head moves, snapshot captured once per request): bench, coverage and mutants pass at every level; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,537 ingress, 4,837 switch (synthesis)
   * - 019
     - ``xbar_ingress``
     - RTL frozen at 58d4192 (least-recently-served grant, mask drops behind the window); ingress built and signed off, SIGNOFF PASS
     - +4.0
     - 0
     - +1.0 (fast, ``func``); +0.3 (``shift``)
     - 0
     - pass
     - 6,604.2
   * - 019
     - ``xbar_switch``
     - built again from the frozen RTL; detailed route stopped at pass 24 with 98 markers after pass 23
     - -18.2 (global route estimate)
     - 
     - 
     - 0
     - 98 markers
     - 4,969 (synthesis)
   * - 020
     - ``xbar_ingress``
     - RTL f764860 (round-robin grants with held inputs); built twice, the second time from the tree stage of eff21d4; SIGNOFF FAIL on one hold endpoint and one slew pin
     - +15.3
     - 0
     - -6.55 (fast, ``func`` and ``shift``)
     - 0
     - pass
     - 6,599.7
   * - 020
     - ``xbar_switch``
     - placed from RTL f764860; tree stage done on its third start (4,275 s, the first two stopped after over 90 minutes in setup repair); global route stopped in its setup repair
     - -9.9 (tree stage estimate)
     - -15.0
     - +4.2 (fast, estimate)
     - 
     - not routed
     - 5,132 (synthesis)
   * - 021
     - ``xbar_ingress``
     - global and detailed route of run 020 again (byte-equal), then the new trim stage (20 leaf delays, 7 leaf size steps, 33 hold buffers, 140 nets routed again); SIGNOFF PASS
     - +4.2
     - 0
     - +2.5 (fast, ``func`` and ``shift``)
     - 0
     - pass
     - 6,604.3
   * - 021
     - ``xbar_switch``
     - global route with 5 ps of setup margin (8,059 s); detailed route stopped after pass 10 with 1,774 markers
     - -27.5 (global route estimate)
     - -91.1
     - -1.8 (fast, estimate)
     - 0
     - 1,774 markers (stopped)
     - 
   * - 022
     - ``xbar_ingress``
     - built again from its floorplan on the die plan of the larger switch (RTL 42fa7d2, bench efcef95): trim stage with 67 clock edits and 405 nets routed again, 131 Vt swaps; SIGNOFF PASS
     - +8.4
     - 0
     - +1.5 (slow), +5.7 (fast)
     - 0
     - pass
     - 6,614.9
   * - 022
     - ``xbar_switch``
     - synthesized (48,127 cells) and placed from RTL 42fa7d2; tree stage's setup repair still running at the end of the run
     - -2.7 (placement estimate)
     - -19.6
     - 
     - 
     - not routed
     - 6,070 (synthesis)
   * - 023
     - ``xbar_ingress``
     - built again from its floorplan on the die plan of RTL a3de7b8 with the leaf sizes of commit 0796583 and the trim stage of 860771b; SIGNOFF FAIL on one clock pin's slew (60.047 ps) and one M4 spacing marker; clk spread 29.9 ps
     - +5.9
     - 0
     - +12.5 (slow), +5.6 (fast)
     - 0
     - 1 marker (routing check)
     - 6,602.7
   * - 023
     - ``xbar_switch``
     - synthesized (53,510 cells) and placed from RTL a3de7b8; on 983e3e7 placed at -118.3 and its tree stage stopped in its setup repair at -152.7
     - -29.4 (placement estimate)
     - -899.2
     - 
     - 
     - not routed
     - 6,965.8 (synthesis)

The records are ``001_trial_synthesis.rst``, ``002_first_placement.rst``,
``003_placement_after_fixes.rst``, ``004_clock_trees_and_routing.rst``,
``005_switch_outline_and_top_clock.rst``,
``006_switch_route_and_signoff.rst``,
``007_switch_gds_and_top_rebuild.rst``,
``008_switch_grid_and_top_fixes.rst``,
``009_switch_45pct_and_full_rebuild.rst``,
``010_top_lead_removed.rst``,
``011_switch_drive_and_top_port_balance.rst``,
``012_rebuild_and_own_checks.rst``,
``013_view_derate_and_switch_slew.rst``,
``014_switch_slew_at_grt_and_pin_budget.rst``,
``015_switch_slew_scale_and_flat_hold.rst``,
``016_switch_second_repair_and_top_rebuild.rst``,
``017_rebuild_and_top_clock_layers.rst``, ``018_rtl_repairs.rst``,
``019_rtl_freeze_and_partitions.rst``,
``020_allocator_and_partitions.rst``,
``021_trim_stage_and_switch_route.rst``,
``022_waits_per_vc_and_rebuild.rst`` and ``023_last_credit_order.rst``,
with sign-off and build excerpts in
``excerpts/``. Pictures of the placed levels of
run 003, of the routed ingress of runs 004, 005 and 006 (the file holds the latest), of the switch of run 005
and of the top of run 005 are in ``images/``, with the routed switch and top
and the global-route congestion maps of the switch and the top of run 007;
``xbar_switch_45pct_grt_congestion.png`` shows the global-route congestion
of the switch sized at 45% (run 008 trial, adopted in run 009). Run 009
replaced ``cobia_xbar_final.png``, ``cobia_xbar_grt_congestion.png``,
``xbar_ingress_final.png`` and ``xbar_switch_final.png`` with its own, and
run 010 and run 013 replaced ``cobia_xbar_final.png`` and
``cobia_xbar_grt_congestion.png`` again. Run 014 replaced
``xbar_switch_final.png``, ``xbar_switch_grt_congestion.png``,
``cobia_xbar_final.png`` and ``cobia_xbar_grt_congestion.png``, and run
015 ``xbar_switch_final.png`` and ``xbar_switch_grt_congestion.png``.
Run 016 replaced all four again. Run 017 added
``xbar_switch_017_grt_congestion.png`` (the switch's global route of run
017, not routed in detail) and ``cobia_xbar_017_trial_grt_congestion.png``
(the global route of the top's tree-stage trial t80), and
``xbar_switch_017_final.png`` (the switch's final database of run 017). Run 020 added ``xbar_ingress_020_final.png``
(the ingress's final database of run 020's second build). Run 021 added ``xbar_ingress_021_final.png`` (the ingress's final
database after the trim stage), and run 022 ``xbar_ingress_022_final.png``
(the ingress built again on its new outline). Run 023 added
``xbar_ingress_023_final.png`` (the ingress's final database) and
``xbar_switch_023_place.png`` (the switch placed from RTL a3de7b8).
