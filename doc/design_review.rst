===============================
Cobia-XBAR design review
===============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases by hand. A second
review of the same kind followed, and the design team's own reading of the
plan while writing the specification added further cases. Every fault found
is listed below with its failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A row whose
cover has not run yet says so.

2 First review
==============

The first review found the faults below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A VC could request another slice only after its earlier request came
       back, so with random slices one VC moved at most 8/29 = 0.28 flits
       per cycle, and one instance could not reach 0.55.
     - serious
     - Order is kept per port, VC and slice. Each VC exposes its eight
       oldest entries, requests every slice found there, and a grant reads
       the oldest unsent entry of its VC and slice.
     - bench run ``uniform`` (one instance and class); reference model
       scenario ``sizing``
   * - DR-2
     - Shrinking a pool under traffic left the cluster with credits for
       entries that no longer existed. Reloading a counter to its limit with
       credits outstanding oversubscribed the slice. A mask cleared under
       queued flits left them stuck.
     - serious
     - Pool bounds and credit limits load only as the core leaves reset.
       Commits carry only written live registers. An entry whose slice left
       its mask is dropped, counted and credited.
     - bench runs ``commit_traffic`` and ``pool_reset``
   * - DR-3
     - After a core reset alone the block returned a full pool to a cluster
       that still held credits, so credits exceeded entries on both sides.
     - serious
     - ``clu_ready`` and ``slc_ready`` are low during the reset and until the
       configuration is loaded. Neighbours discard credit state while they
       are low. The block returns cluster credits and the slices advertise
       theirs afterwards.
     - bench run ``core_reset``, whose cluster and slice models check every
       credit total; Murphi model ``credit_protocol``
   * - DR-4
     - With a toggle handshake, a ring reset after one commit loaded default
       values in mid-traffic, and a core reset after two commits never got
       its reload.
     - serious
     - Four-phase request and acknowledge, idle at reset, with a level
       load. A ring reset abandons a commit without a load. The core
       requests a full commit after its reset.
     - bench runs ``ring_reset`` and ``core_reset`` (after an even number of
       commits); Murphi model ``credit_protocol``
   * - DR-5
     - The clock budgets put partition sinks near 480 ps and top flops at
       550 ps within 50 ps, so a switch register at 455 ps feeding a top
       station at 600 ps had 145 ps of skew.
     - serious
     - Every sink aims at 550 ps (first 500 ps; the branch to
       ``u_ingress_0`` needs about 320 ps). Partitions spread within 15 ps,
       the top balances each partition pin to its routed latency within
       10 ps, at the tree stage and again on extracted parasitics in the
       ECO stage, and its own flops within 20 ps (specification section
       10).
     - flat timing script (``make flat-timing``), seen to fail on its
       damaged case. Run 007: skew 89.5 ps across the boundaries (limit
       100 ps), partition pins within +17.9 and -7.2 ps of their targets,
       but insertion reaches 612.6 ps at the register-file clock pins of
       ``u_ingress_0`` (limit 600 ps), so the 550 ps aim leaves too little
       room and is open. Run 009: the top's own flops were set 40 ps
       ahead of the partitions; the copies' register means then lie
       within -7.0 and +9.8 ps of the top flops' mean plus that lead, but
       the skew across the boundaries grows to 132.0 ps and 24,939 of
       27,698 sinks are over 600 ps late (the tree ends about 25 ps later
       than its targets). Run 010 took the lead out: the skew across the
       boundaries is 112.2 ps (a top port register at 505.1 ps to a
       switch register at 617.3 ps), insertion reaches 664.3 ps with the
       derate (14,957 sinks over 600 ps), and each copy's budget holds
       within 25 ps. Run 012 (every level rebuilt, the top with the port
       register and detour steps of run 011): the skew is 106.9 ps, from
       the top's ``g_slice[4].station_valid_q`` to its
       ``g_slice[3].port_flit_q[7]``, insertion reaches 651.0 ps there
       with the derate (4,960 of 27,698 sinks over 600 ps), each copy's
       budget holds within 25 ps (ingress copies 238.6 to 240.0 ps,
       switch 265.2 ps), and each partition pin plus its partition's
       routed latency ends 21.5 to 39.5 ps before the top's sink mean of
       581.6 ps at SS, against the 10 ps aim (the ECO stage moves a pin
       only when it is more than 40 ps off). Run 013 (the top rebuilt with
       an early derate on the partition views): the ECO's second round
       found the switch's pin 50.2 ps and ``u_ingress_3``'s 44.7 ps early
       against a port-register mean of 592.3 ps and moved them 72.7 and
       47.9 ps later; the skew is 147.9 ps, insertion reaches 692.1 ps at
       the switch (19,794 sinks over 600 ps), each copy's budget still
       holds within 25 ps. Run 014 (the ECO stage balancing each pin to
       the fixed 550 ps budget and every top register, the top rebuilt on
       a new switch): no pin moved, each within +18.4 and -11.0 ps of its
       target; the skew across the boundaries is 92.5 ps and passes, each
       copy's budget holds within 25 ps, but insertion reaches 661.8 ps
       with the derate (9,686 sinks over 600 ps), the top's own registers
       ending at 565.2 to 615.8 ps at SS, so the fault stays open. Run 015
       (a trace of run 014's top at SS): the branch to ``u_ingress_0``
       reaches its pin at 326.6 ps (root buffer 41.4 ps, two buffers beside
       the root to 97.0 ps, six 60 um stages of 35.5 ps), every other
       branch and the top's registers carry delay pads to meet it, and a
       tree-stage trial with no buffer beside the root reached 301.9 ps on
       the placement estimate; the top was not built again. Run 016
       (the top rebuilt on the new switch, four ECO rounds): each pin
       within +24.9 and -13.6 ps of its target, the skew across the
       boundaries 94.9 ps and passes, each copy's budget holds within 25
       ps, insertion 663.8 ps with the derate (8,836 sinks over 600 ps),
       so the fault stays open. Run 017 (a trial of the tree stage, not
       routed in detail): with the clock nets above the leaves on M6 and
       M7 and stages of up to 80 um, the branch to ``u_ingress_0`` reached
       254.9 ps on the placement estimate (322.3 ps for the committed
       stage on the same placement), and the flow now balances every sink
       at 500 ps; the fault stays open until a top is built on it
   * - DR-6
     - At 1.6 W/mm2 a single source point per bump at a 50 um pitch gave
       2.7% of drop, above the top's 2.2% share.
     - serious
     - The 3% limit is shared as 0.4% in a partition and 2.6% at the top,
       and each bump is modelled as the strap points under a 16 um pad.
     - ``ir`` check at each level with the feed points of
       ``power_sources.tcl`` at the top, ``make ir-split`` for the sum and
       ``make feed-model`` for the committed feed points (both seen to fail
       on damaged input). The ingress drops 0.22% and 0.23% with its 2.7 um
       grid (run 006). Run 007: the switch drops 0.51% on both rails with
       its 5.4 um grid, and the top 8.84% on VDD and 3.81% on VSS, worst in
       the north strip above the switch, so the split fails (9.35% and
       4.32% against 3%). Run 008: the row above the switch had no strap
       over the switch's width; such rows are left empty, and the top then
       reads 3.12% and 3.81%, at the ingress supply pins that its M7
       partition straps feed; the switch's M5 straps now repeat every
       4.05 um (0.33% in the flow's own analysis of one placement), but no
       switch with them has been routed. Run 009: the switch drops 0.27%
       and 0.31% with M5 every 4.05 um, and the top, with M8 and M9 every
       10.8 um, 2.17% and 2.43%, each within its share; ``make ir-split`` adds them to 2.43% on VDD
       (2.17% at the top, 0.26% in the switch) and 2.74% on VSS (2.43% and
       0.31%), within 3%, and ``make feed-model`` passes. The fault is
       closed
   * - DR-7
     - At 8 VCs and 24,000 cells, four VCs came nearer 20,000 and would
       have been chosen, dropping every class 1 flit. At 12 VCs the 16-entry
       default pools needed 192 entries of 128.
     - serious
     - ``VCS_PER_PORT`` takes only 8 or 12, the default pool is
       floor(128 / VCs), and the size estimate is corrected if neither comes
       near.
     - trial synthesis record; bench run ``workload`` at the chosen value
       with default pools
   * - DR-8
     - A hundred back-to-back dropped flits counted about ten on the
       200 MHz ring clock.
     - minor
     - Counters run on ``clk``, saturate, and are read through a snapshot.
     - bench run ``drops``
   * - DR-9
     - With every switch output on its north edge, the buses of slices 5 to
       7 needed 519 horizontal wires in a 20 um strip.
     - minor
     - Outputs for slices 0, 1, 6 and 7 leave on the switch's west and east
       edges.
     - global route of the top with no overflow at 9% of the tracks
       (run 005, per-layer table in its record; run 007, 9.12%, with its
       congestion map in the record; run 008, 9.25%). Run 008 also tried
       the switch's side slice outputs at the south ends of its side edges:
       the switch's own global route then did not converge (612 overflows
       after 100 rounds, against none after 32 with the outputs high), so
       they stay high. Run 009: 9.11% after repair, no overflow, with the
       switch at 45% (congestion map in the record). Run 010: 9.07%
       before and 9.11% after repair, no overflow (map replaced). Run
       012: 9.07% before and 9.10% after repair, no overflow. Run 013
       (the top with 4,197 hold buffers at global route): 9.08% before
       and 9.18% after repair, no overflow, worst gcell share 1.03 in the
       channel under the switch (map replaced). Run 014 (the top on the
       new switch, 3,792 hold buffers at global route): 9.08% and 9.17%,
       no overflow, worst share 1.03 (map replaced); the switch's own
       global route 58.41% after its repair, no overflow. Run 015: the
       switch's own global route 58.43% after its repair on wires scaled by
       1.5, no overflow (its map replaced); the top was not built again.
       Run 016 (the top on the new switch, 2,876 hold buffers at the tree
       and 3,790 at global route): 9.09% before and 9.19% after repair, no
       overflow, worst share 1.03 (map replaced); the switch's global
       route with its second slew repair 58.44%, no overflow (its map
       replaced)
   * - DR-10
     - A mirrored ingress cannot keep both M3 and M5 pins on the top's
       tracks.
     - minor
     - Ingress pins on the north and south edges are on M5 alone.
     - floorplan check of pin layers and sides, and the top floorplan
       script's track check of every pin of all four copies (run 005)

3 Second review
===============

The second review found the cases below. Each is settled in the
specification, and its test is named.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Requests that lost arbitration were withdrawn and retried four cycles
       later. With inputs 1 to 4 flooding one slice, input 0's retry met the
       grant pointer at the same input every time and its flit never left.
     - serious
     - The switch holds every request in a four-deep queue for each input
       and slice until it is granted, and returns it only when its VC has no
       credit at the slice.
     - bench run ``starvation``; reference model scenario ``starvation``
       with both rules; Murphi model ``request_pipeline``
   * - SR-2
     - A flit dropped after a mask change left a grant with no flit, so the
       slice credit that the grant took was never returned, and 16 such
       losses blocked the VC at that slice.
     - serious
     - A grant is always answered by one slot. A grant that finds a
       masked-out entry, or none, sends an empty slot, and the switch
       restores the credit. Unrequested entries are dropped only once no
       request of their VC and slice is in flight.
     - bench run ``commit_traffic``; Murphi model ``request_pipeline``
   * - SR-3
     - Lowering a credit limit under traffic dropped the returned credits
       above it, and raising it again did not bring them back.
     - serious
     - Credit limits load only as the core leaves reset, as pool bounds do,
       so the slices advertise their space again under the new cap.
     - bench runs ``commit_traffic`` and ``pool_reset``
   * - SR-4
     - A ring reset during the full commit after a core reset lost it, and
       a core reset during a partial commit could take the partial commit for
       the full one.
     - serious
     - Full commits are marked. The core keeps its full-commit request until
       a marked commit is loaded, acknowledges other commits without a load
       meanwhile, and only then raises ready. The node serves a pending
       request after its own reset.
     - bench run ``reset_cross``; Murphi model ``credit_protocol``
   * - SR-5
     - The ring had no ready output, so a write sent just after
       ``ring_rst_n`` rose was lost while the nodes were still in reset.
     - serious
     - ``ring_out_ready`` is registered on the east edge, low until every
       node has left reset, and the master sends only while it is high.
     - bench run ``ring_reset``, with a ring access in the first cycle of
       ``ring_out_ready``
   * - SR-6
     - The port delays named no clock reference. Against the ``clk`` pin,
       slice outputs had 420 ps for a 500 ps clock arrival, and cluster
       inputs needed hold padding on 1,350 bits.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       so the neighbours' registers are taken to be clocked at that arrival
       at each corner. The specification and the integration notes state the
       arrival, and the constraints use it.
     - ``sdc`` and ``clocks`` checks at the top; flat timing (not run yet)

4 Design team's own cases
=========================

Writing the specification from the plan raised the cases below.

.. list-table:: Own cases
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - OC-1
     - The plan had the initial cluster credits and the credits of freed
       entries on one output without saying which goes first. A flit sent on
       the first credit is freed within twelve cycles, long before 128
       initial credits have left.
     - minor
     - The initial return takes the credit output first, and the credits of
       entries freed meanwhile are held until it ends, so it completes in
       the same number of cycles under any traffic (interface, section 4.1).
     - bench runs ``workload`` and ``core_reset`` (credit totals), and
       ``pool_reset`` (every pool returned within its bound while VCs 0 to
       2 are flooded)
   * - OC-2
     - The top registers ``clu_ready`` beside its pin, one cycle after the
       ingress. An ingress that accepted flits on its own ready would take a
       flit that the cluster sent before seeing ready, or drop one sent in
       the last ready cycle.
     - minor
     - The ingress accepts a flit only while its copy of the top's pin
       register is high. The top qualifies slice credits with its
       ``slc_ready`` pin register in the same way.
     - bench runs ``core_reset`` (access in the first cycle) and
       ``pool_reset``
   * - OC-3
     - A ring reset that lands while the core loads a commit changes the
       data that the core samples.
     - serious
     - The staging register has no reset, so its value holds until the next
       commit starts.
     - bench run ``ring_reset`` (ring reset in mid-commit)
   * - OC-4
     - After a ring reset, the node's acknowledge synchronizer reads low
       before it has refilled, so a commit started at once could take the
       core's previous acknowledge as its own.
     - serious
     - After a ring reset the node starts no commit until the synchronized
       acknowledge has been seen low after the synchronizer refilled.
     - bench run ``reset_cross``; Murphi model ``credit_protocol``
   * - OC-5
     - The plan did not say what happens to a flit sent without a credit
       into a full pool, which would overwrite another entry.
     - minor
     - It is dropped and counted in ``DROP_PROTOCOL``, as a class without a
       VC is.
     - bench run ``drops``
   * - OC-6
     - The switch outline of the plan (the width of the middle two
       ingresses, 185 x 59 um) gave the crossbar's 1,350 east-west wires and
       the allocator 2.4 times as much horizontal as vertical wire. Global
       routing did not converge (54,326 tracks of overflow, run 004).
     - serious
     - The switch is 1.3 times as wide as high and centred above the middle
       ingresses. Inputs 0, 1, 6 and 7 enter on its west and east edges
       (specification section 9). The die keeps 1.5:1, so the ingresses
       become wider and lower.
     - global route of the switch with no overflow (run 005)
   * - OC-7
     - The switch's 180 ps insertion budget could not be met by the tree
       builder with eight gated crossbar branches (267.8 ps, run 004), which
       would have put its sinks 88 ps late against the top's 320 ps branch.
     - serious
     - The switch budget is 250 ps and the top's branch to it 250 ps, like
       the ingress (specification section 10).
     - partition clock reports and the flat insertion and budget script
       (run 005)
