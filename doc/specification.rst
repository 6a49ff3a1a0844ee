===============================
Cobia-XBAR specification
===============================

1 Design
========

Cobia-XBAR is the request crossbar of one GPU quadrant. It takes 168-bit
flits from eight shader clusters on the south edge and delivers them to eight
L2 slices on the north edge, at 1.0 GHz in ASAP7. The GPU can be split into
up to four isolated instances, and the crossbar keeps their traffic apart: each
instance has its own buffer pools, credits and slice mask.

The block is built at three levels, and these names are used in the modules,
the sign-off configurations and the run records.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Contents
   * - top
     - ``cobia_xbar``
     - once
     - slice stations, cluster credit return, ring I/O and the top ring node,
       reset synchronizers, both clock trees
   * - partition
     - ``xbar_ingress``
     - 4 times, ``u_ingress_0`` to ``u_ingress_3``
     - two cluster ports, six SRAM macros, ring node
   * - partition
     - ``xbar_switch``
     - once, ``u_switch``
     - request queues, separable allocator, slice credit counters, 8x8
       crossbar, ring node

Cluster ports ``2k`` and ``2k+1`` belong to ``u_ingress_k``. Every ingress is
the same hardened block with one abstract, placed in R0 or MY, with no
parameter override. Its ring node address comes from tie-off inputs.

The ports, registers and the outcome of every conflict are given in the
interface document (Cobia-XBAR interface). This document gives the structure
that produces them.

2 Sizing
========

``VCS_PER_PORT`` is the sizing parameter, set in ``rtl/xbar_config.vh``. It
takes 8 (four instances of two classes) or 12 (four instances of three
classes). Four would leave one class per instance, which the function does not
allow. The value that brings ``xbar_ingress`` nearest 20,000 cells at trial
synthesis is used, and both counts are recorded in the run records.

The main sizes follow.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - pool entries per port
     - 128
     - three 128x64 macros side by side, 192 bits of which 168 are used
   * - default pool
     - floor(128 / ``VCS_PER_PORT``), 16 at 8 VCs
     - every VC gets an equal share
   * - request window ``W``
     - 10 entries per VC
     - the reference model gives 0.615 flits per cycle for one VC with random
       slices at this size, and 0.598 at 8 (section 13.2)
   * - requests in flight per port and slice
     - 4
     - the request loop is 3 cycles, so 4 keeps one slice at full rate
   * - request queue per switch input and slice
     - 4
     - holds every request in flight
   * - slice credit counter
     - 6 bits, cap 16 by default
     - a credit loop of about 13 cycles
   * - error counters
     - 16 bits, saturating
     - 

Trial synthesis (run record 001) gave 38,514 cells for ``xbar_ingress`` at
8 VCs and 50,836 at 12, so 8 is used. Neither comes near the first estimate
of 20,000, so the planned sizes are corrected to the synthesized figures
below. The windows (12,000 cells), the destination tables (7,000) and the
ring node with its counters (5,500) take most of the ingress. The crossbar
(14,300) and the credit counters (8,900) take most of the switch.

.. list-table:: Synthesized sizes at 8 VCs
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
   * - ``xbar_ingress``
     - 38,514
     - 5,590
     - 6,494, of which 1,650 in macros
   * - ``xbar_switch``
     - 37,134
     - 5,673
     - 4,809
   * - ``cobia_xbar``, own logic
     - 6,171
     - 2,963
     - 1,027

The unique logic is about 82,000 cells, and the placed design about 210,000
cells with four ingress copies and 24 macros.

3 Pipeline
==========

A flit that enters an empty VC with no contention reaches its slice port in 12
cycles, against a limit of 14. Each row below is one register stage.

.. list-table:: Pipeline of one flit
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - 1
     - ingress
     - cluster port register (flit, valid)
   * - 2
     - ingress
     - hash, VC decode, SRAM write, window entry and VC state
   * - 3
     - ingress
     - request to the switch
   * - 4
     - switch
     - request queued at the switch input
   * - 5
     - switch
     - allocation registered (credit mask, grant, accept)
   * - 6
     - ingress
     - grant registered
   * - 7
     - ingress
     - SRAM read address sampled by the macro
   * - 8
     - ingress
     - SRAM data registered as the outgoing flit
   * - 9
     - switch
     - flit registered at the switch input
   * - 10
     - switch
     - crossbar output register
   * - 11
     - top
     - slice station
   * - 12
     - top
     - slice port register

Every crossing between levels is a register at each end with no logic between
them, except the cluster inputs, which go straight to the ingress port
register, and the ring, whose node logic sits ahead of its register.

4 Ingress
=========

4.1 Port register and decode
----------------------------

The port register samples ``clu_in_valid`` and ``clu_in_flit`` in every cycle
in which the cluster sees ``clu_ready`` high. The ingress keeps its own copy
of the top's ``clu_ready`` pin register for this, so that a flit is accepted
exactly when the cluster was allowed to send it. The flit is then decoded in
one cycle: its VC, its parity, its hash and the slice fold by the instance's
mask (interface, section 2.1). A flit without a VC, or one sent into a full
pool, is dropped there and counted. A flit without a slice is counted and
takes its pool entry already marked sent, so that its credit returns in pool
order. Every other flit is written to the SRAM at the tail of its VC's
pool.

The parity check only counts. The flit is carried as received, and the slice
decides what to do with it.

4.2 Pools and the destination table
-----------------------------------

Each VC owns a circular pool of entries between its base and base + size. Its
state is a head, a tail and a refill pointer, each with a lap bit. The
instance and slice of each entry, a mark for an entry that is already settled
and a mark for one dropped for its mask are kept in a destination table of 128
six-bit entries per port, written with the flit.

4.3 Request window
------------------

Each VC keeps its ``W`` oldest entries in a window of flops. Each window slot
holds the entry's SRAM address, its slice, a requested flag and a sent flag.
A new flit goes straight into the window when the window has room and no
older entry of the VC is waiting outside it. Otherwise the window is refilled
from the destination table, one entry per port and cycle. The head of the pool
moves over sent entries at the front of the window, one per port and cycle,
and returns one cluster credit for each.

For each slice, the port requests one VC per cycle, round-robin among the VCs
that have an unrequested, unsent window entry for that slice and a credit
shown for that slice in the credit-available vector. A request marks the
oldest unrequested entry of that VC and slice as requested. A port has at
most four requests in flight for one slice, counted from the request to its
grant or return.

A grant names a slice and a VC. It reads the oldest unsent entry of that VC
for that slice, which is always a requested one, so no grant is tied to one
entry and order for each VC and slice holds. A returned request clears the
requested flag of the youngest requested, unsent entry of that VC and slice,
which is then requested again.

4.4 Slice masks under traffic
-----------------------------

A commit can take a slice out of an instance's mask while entries of that
instance are queued for it. Every such entry is dropped, counted in
``DROP_MASK`` and credited, even if the slice returns to the mask before the
entry reaches the window. In the cycle after the load, the ring node names
the slices that left each mask. The port sweeps its destination table one
slice per cycle and marks every entry of that slice whose instance lost it,
so every removal is marked within eight cycles. Refills wait for the sweep.
A marked entry enters the window already sent, and its drop is counted then.
The sweep relies on loads being at least twelve cycles of ``clk`` apart,
which the commit handshake ensures (section 7.2) as long as ``ring_clk`` is
not faster than ``clk``.

Each VC of that instance also holds the slice closed in its window until no
unsent entry for it remains there, and no entry joins that window meanwhile.
A held slice is not requested. Once no request of the VC for it is in flight,
its entries are dropped, the oldest first, one per port and cycle, marked
sent and counted. A request already in flight settles first: a grant that
reads such an entry sends an empty slot, with ``sw_flit_valid`` low, and the
switch restores the slice credit that the grant took (section 5.4). A grant
that finds no unsent entry for its VC and slice is answered the same way, so
every grant is answered by exactly one slot and no slice credit is lost.

A port counts at most one mask drop per cycle. A drop that meets another is
counted in a later cycle, and refills and window drops wait until it is.
Flits accepted after the load follow the new mask, so a flit sent after its
slice has returned is delivered.

4.5 Read path
-------------

The grant register (edge 6) selects the window slot, whose SRAM address goes
to the three macros and is sampled at edge 7. The data are registered at edge
8 as the outgoing flit, behind a clock gate enabled by the slot's valid.

4.6 Cluster credits
-------------------

After ``clu_ready`` rises, the port returns the whole pool of each VC as
credits in ascending VC order, one per cycle with one idle cycle after each
VC. It also returns one credit for each entry that the head moves over. The
initial return takes the credit output first, and head moves are held until it
has ended. The pools therefore come back in a fixed time whatever the first
VCs carry, and a head entry that was sent keeps its place until it can move.

5 Switch
========

5.1 Request queues
------------------

Each switch input keeps one request queue for each slice, four entries deep,
each holding a VC. A request is queued at edge 4 and stays until it is granted
and accepted, or returned. A request is returned only when its VC has no
credit at its slice while it is at the head of its queue. Requests are never
withdrawn for losing an arbitration.

5.2 Allocation
--------------

The allocator runs one grant and accept iteration per cycle. A queue head
requests its slice if the slice counter of its VC is not zero. Each slice
grants round-robin from its grant pointer among the requests that may be
granted, and each input accepts one granting slice, round-robin from its
accept pointer. Pointers change only on an accepted grant: the grant pointer
moves one beyond the input, and the accept pointer one beyond the slice. An
accepted grant pops the queue, takes one slice credit and is registered at
edge 5, together with every returned request.

Each slice keeps, for each VC, the order in which the inputs were last served
on it: an input served on a VC goes behind every other input in that VC's
order. While the slice's counter of a VC is at one or two, only the input
served least recently on that VC among those that request it may be granted
on it; the other requests on the VC stay queued. Scarce credits of one VC
therefore go round the inputs that share it, whatever other VCs they send.
The rule covers the last two credits rather than the last one, since with
the last one alone a round-robin grant at two credits can fall to the same
input at each credit of a steady pace: an input that shared the VC and sent
a second VC then took 38 of 102 flits of the shared VC in a trial of run
023. Requests are masked by
credit, so without the order a pointer alone could pass an input every time:
between two credits of one VC, a grant of another VC moves the pointer past
it, and the next credit goes to the input of that VC that follows the
pointer. With credits to spare, no counter is at one or two and the slices
grant as iSLIP does, and their pointers spread their choices apart under
load; a least-recently-served order across all VCs in each slice kept the
slices' choices alike and cost a quarter of the throughput with every VC in
use (section 13.1).

The choice is worked out from the queue heads in the cycle before it is
used and registered, so that it stays off the allocation path, which runs
from the credit-available registers through the grant and accept arbiters
back to the counters. A head of a VC at one or two credits always requests,
that credit being available. The choice for a cycle is the input served
least recently among those with a head of the VC in the cycle before. It
holds if the inputs with a head of the VC are those of the cycle before and
no input was served on the VC then, and a choice that holds is the
least-recently-served requester of the VC. Where a VC at one or two credits
has a head and its choice does not hold, the slice grants nothing in that
cycle. While nothing is granted, counters only rise and the heads of a VC
that holds credit are only added, so such a wait ends; it lasts one cycle
where the requests for a credit arrive together.

The bound follows from two facts. First, the least-recently-served requester
of a VC may be granted in every cycle in which the slice grants, and its
request stays queued until it is served or the VC's counter reaches zero,
which only its own grant can bring about. The pointer therefore never passes
it, and it takes one of the slice's next eight grants. Second, an input
served on a VC goes behind every other input in that VC's order until they
are served on it. So, for every input and every VC on which it requests a
slice:

* in cycles in which the input requests the VC, each other input takes one
  of the slice's last two credits of it at most once before the input is
  served on it, seven in all with eight ports;
* while no input served less recently on that VC requests it, the input
  takes one of the slice's next eight grants, whatever the credits;
* with no counter of the slice at one or two, the slice never waits, and
  the input takes one of the slice's next eight grants, that is, it waits
  for at most seven, as in iSLIP.

An input served less recently on the VC that requests it is itself served
within eight grants, and then goes behind the input, so an input that keeps
requesting a VC while the slice returns credits of it is never passed over
without end. The reference model applies the rule without the wait of the
registered choice and checks the first two bounds in every cycle (section
13.1).

A credit on ``slc_credit_valid[s]`` in cycle 0 passes six registers before a
new request for it reaches the allocator: the top's slice credit register,
the switch's credit input register, the counter with the credit-available
register, the ingress copy of that vector, the ingress request register and
the queue's arrival register. Heads already queued at the switch request in
cycle 3. A port requests in cycle 6 if it holds an unrequested flit of the VC
for the slice, has fewer than four requests in flight to the slice and has no
other VC eligible there. An input with flits of several VCs for one slice
requests them round-robin, and the bounds above hold for each of its VCs.

5.3 Slice credit counters
-------------------------

The switch holds one counter for each slice and VC. Each cycle a counter adds
returned slice credits and restored credits and subtracts an accepted grant.
The result is capped at the VC's ``CREDIT_LIMIT``, and the excess is counted
in ``CREDIT_DROP``. The credit-available vector is the set of counters that
are not zero, registered and sent to every ingress.

5.4 Crossbar
------------

The switch delays the accepted input of each slice, with its VC, by four
cycles, so that at edge 10 the crossbar output register of slice ``s`` takes
the flit that the granted input sent at edge 9. If that slot is empty, the
output stays invalid and one credit of ``(s, v)`` is restored.

6 Top
=====

The top holds two register stages for each slice (station and port register),
a register for each cluster credit and ready output, the slice credit input
registers, the ring input and output registers, the top ring node, and the
reset synchronizers. Slice credit inputs are qualified with the ``slc_ready``
pin register, so a credit that arrives while ``slc_ready`` is low is ignored.

7 Ring and configuration
========================

7.1 Transport
-------------

The ring carries one 48-bit beat per ``ring_clk`` cycle through one register
in each node, in the order top, switch, ``u_ingress_3`` to ``u_ingress_0``,
and back to ``ring_out``. The top registers ``ring_in`` and ``ring_out``
beside their pins.

7.2 Commit handshake
--------------------

Each switch and ingress node passes its registers to the core through a
four-phase handshake, both sides idle at reset.

1. The node copies every register and a flag for each register written since
   the last commit into a staging register, with a bit that marks the commit
   full, and raises ``req``.
2. The core synchronizes ``req``. While the synchronized ``req`` is high and
   ``ack`` is low, the core loads the registers that the commit allows,
   captures its counters into a snapshot if it has not yet answered this
   ``req``, and raises ``ack``.
3. The node synchronizes ``ack``, copies the snapshot and drops ``req``.
4. The core sees ``req`` low and drops ``ack``. The node returns to idle once
   it sees ``ack`` low.

A commit is full when it starts while the core's synchronized ``full_req`` is
high. ``full_req`` is set by a core reset and cleared by loading a full
commit, and the core raises its ready output only then. A commit marked full
is loaded as full only while the core's own ``full_req`` is high, and is
otherwise taken as an ordinary commit, because the node's synchronized copy
of ``full_req`` lags the core's. A commit that is not full loads only live
registers that were written, and none at all while ``full_req`` is high.

A core reset clears ``ack`` but not the mark that ``req`` was answered, which
is cleared only by a low synchronized ``req``. A core that answered before
its reset answers the same ``req`` again without a new snapshot, so the
snapshot is held from the first ``ack`` until the node has copied it.

The handshake relies on ``clk`` running at least four times as fast as
``ring_clk``, so that the core answers a request within one ring cycle. The
ratio is 5 in ``func``, and no commit runs in ``shift``.

The staging register has no reset, so its value stays stable if a ring reset
drops ``req`` during a load. After a ring reset the node waits for the
synchronized ``ack`` to be seen low before it starts a commit, so a stale
``ack`` is never taken for a new one.

8 Clocks, resets and modes
==========================

The clocks, resets and modes below are the names used by the constraints, the
limits and the run records.

.. list-table:: Clocks, resets and modes
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock, east edge
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - ring clock, east edge, asynchronous to ``clk``
     - 5.0 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - core reset
     - synchronized once at the top, then pipelined so that every partition
       leaves reset in the same cycle
   * - ``ring_rst_n``
     - ring reset
     - the same scheme on ``ring_clk``
   * - ``func``
     - mode
     - ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, both clocks at 100 MHz

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one. Scan chains never mix clocks. Clock gates (ASAP7 ICG, test
pin on ``scan_en``) are instantiated behind ``xbar_clock_gate`` on the wide
flit registers, synchronizers behind ``xbar_sync`` and SRAMs behind
``xbar_sram_128x64``.

9 Floorplan
===========

The floorplan follows the flow from south to north. The four ingresses stand
in a row along the south edge (R0, R0, MY, MY), so that their cluster pins face
the cluster ports and their switch pins face the middle. The switch stands
centred above the middle two ingresses and receives their flits straight
across a channel. The flits of ``u_ingress_0`` and ``u_ingress_3`` reach its
west and east edges through the top regions beside it. A north strip holds the slice stations
and port registers, spread under the eight slice ports. The keep-out for the
quadrant's process monitor (a tenth of the die width by a quarter of its
height, nothing below M8) lies at the north-west corner above
``u_ingress_0``, which therefore gets its own clock branch and routing path.
The east edge carries ``clk``, ``ring_clk``, the ring and the test pins.

Partitions route M1 to M6 and have their power pins on M6. The top routes M1
to M7 and crosses a partition only on M7, which is vertical, so every
horizontal bus is routed in a top region. The switch puts the outputs for
slices 0, 1, 6 and 7 on its west and east edges and only those for slices 2 to
5 on its north edge, because the strip above it is too shallow for all eight
buses. Its inputs 0, 1, 6 and 7 enter on the same side edges, below the slice
outputs.

The switch is kept near square, 1.3 times as wide as it is high. Every
registered input bit of the crossbar runs to all eight output multiplexers,
so some 1,350 wires cross the switch from east to west at any point. At the
first outline (185 x 59 um, run 004) these and the allocator's wires needed
2.4 times as much horizontal as vertical wire, and global routing did not
converge. At 1.3:1 the two directions carry about the same load. Ingress pins on the north and south edges are on M5 alone, because a
mirrored copy cannot keep both M3 and M5 pins on the top's tracks. Channels
between partitions are at most 12 um. The macros of an ingress stand in two
columns of three, one column for each port, with their pin edges facing that
port's logic.

The outlines are derived from the synthesized area at 50% utilization. A
partition's core is its cell area, plus 0.0729 um2 for each flop (the scan
flop's extra area) and 280.9 um2 for each macro, divided by 0.50. The
ingress width ``W`` is then chosen so that the die, 4W + 3 x 12 + 2 x 5.4 um
wide, is 1.5 times its height, which is the ingress and switch heights plus a
12 um channel, a 5.4 um south strip and a 20 um north strip. Widths are
rounded to 0.432 um, the site width and the M5 pitch, and heights to whole
rows. In this plan the switch is sized at the same utilization, 1.3 times
as wide as it is high.

The switch as built departs from the plan: its core is sized at 45% of the
synthesized cells with scan, 125.712 x 96.660 um. At 50% its global route
converged before the repair at global route but not after it (run 008, with
M5 straps every 2.7 or 4.05 um, routed again from scratch or on the changed
nets alone), at 47% the second route did not converge either, and at 45% it
converged in 6 rounds. The ingress outline and the die stay those of the 50%
plan, and the switch's extra 4.59 um of height comes out of the north strip.
The utilization check holds the switch to 50% all the same and fails on it
(``signoff/pending``).

The synthesized switch takes each input's flit bits to the eight slice
multiplexers through ``BUFx2`` buffers with seven to nine loads. Those nets
span the switch, and after detailed routing in run 009, 316 of them were
over the 320 ps slew limit at SS, where the repairs at placement and global
route, on estimated wires, had left them within it. Run 011 gave these
1,820 buffers the ``BUFx4f`` of the same threshold voltage before
placement: 789 pins stayed over the limit, up to 466 ps, and setup fell to
-18.6 ps after the Vt swaps. On such a net (40.6 fF of wire over about 90
by 16 um) the driver's own slew is 129 to 142 ps and the far loads read 320
to 390 ps, so the wire, not the driver, makes the slew: the net has to be
split into a buffer tree before routing. Against the extracted wires of
run 012, the global route's estimate gave these nets a median 0.76 of their
wire capacitance and slew, and 0.99 and 1.02 with every layer's resistance
and capacitance scaled by 1.3. Since run 014 the switch's repair at global
route first mends slew on the scaled wires, without margin, and the detailed
route stays clean. At 1.3 (run 014: 1,053 buffers on 557 nets, utilization
55.0% after the repair against 52.7%) 54 such nets were still over the
limit after extraction (229 pins, up to 491.5 ps); at 1.5 (run 015: 1,971
buffers on 1,000 nets, utilization 57.4%) 7 are (23 pins, up to 398.3 ps).
These seven read over the limit on the scaled estimate of a global route of
the final netlist, so their routes grew after the repair, in the
incremental route that follows it. A repair after routing, on the extracted
wires, needs the whole switch routed again, and that route did not
converge (run 015: 262 markers after 16 passes). The outlines of run 009
follow.

.. list-table:: Outlines
   :header-rows: 1

   * - Item
     - Size (um)
     - Place (um)
   * - die
     - 423.504 x 282.420 (1.4996:1), 119,605 um2
     - 
   * - ``u_ingress_0`` to ``u_ingress_3``
     - 94.176 x 152.820 each
     - x = 5.376, 111.552, 217.704 (MY), 323.880 (MY), y = 5.4
   * - ``u_switch``
     - 125.712 x 96.660 (45%; 119.232 x 92.070 at 50% in run 007)
     - (148.896, 170.112)
   * - channels between ingresses
     - 12.000, 11.976, 12.000
     - 
   * - channel below the switch
     - 11.892
     - 
   * - top regions beside the switch
     - 148.9 wide each (west, with the keep-out in its north-west corner, and east)
     - 
   * - north strip
     - 15.6 high (20.2 with the switch at 50%)
     - 
   * - keep-out, north-west corner
     - 42.4 x 70.6
     - 

The ingress puts every pin on M5, in bit order, and the top script checks
that each pin of every copy lies on a top M5 track. The switch takes inputs
2 to 5 on the south edge in the order of the ingresses below it, with the bit
order of the mirrored copy reversed to match it. On its east edge the clock,
reset, ring and scan pins take the south-east corner, so that the flit pins
of inputs 4 and 7 do not meet there with their hold buffers. Cluster pins of the top
lie directly below the ingress pins that they feed.

10 Clock distribution
=====================

The top owns both trees. Each partition's insertion delay is set as a budget
before its tree is built, and is measured at the slow corner.

.. list-table:: Insertion budgets of clk at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
   * - ingress clock pin to flops and SRAM clock pins
     - 250 ps, spread within 15 ps, met within 25 ps in all four placements
   * - switch clock pin to flops
     - 250 ps, spread within 15 ps, met within 25 ps
   * - ``clk`` pin to each ingress clock pin
     - 250 ps (300 ps up to run 016), balanced to that copy's routed latency within 10 ps
   * - ``clk`` pin to the switch clock pin
     - 250 ps (300 ps up to run 016), balanced the same way
   * - ``clk`` pin to the top's own flops
     - 500 ps within 20 ps (550 ps in runs 010 to 016, with no lead; 510 ps with a lead of 40 ps in run 009)

Every sink then sees about 500 ps, and at most 525 ps, against the limit of
600 ps. The skew across a partition boundary is the sum of the two spreads and
the balancing error, at most 15 + 20 + 10 = 45 ps against the limit of 100 ps.
The branch to ``u_ingress_0`` detours round the keep-out and is balanced by
the top like the others.

The top's share was first 250 ps, for sinks at 500 ps. The branch to
``u_ingress_0`` runs about 400 um from the east clock pin, and with buffers
every 60 um it reaches the pin in some 320 ps at placement. The routed top of
run 006, with buffers every 90 um, had it 49 ps late and its other branches
up to 22 ps early, and the hold repair of the cluster inputs of
``u_ingress_0`` and ``u_ingress_1`` then took 28% of the top's cell area.
Buffers every 90 um also left 100 ps of clock slew after routing (limit 60
ps). Every sink is therefore balanced to that branch at 550 ps. After
routing, the ECO stage reads each partition pin's extracted arrival against
the mean of the top's flops less that partition's routed latency, and adds
delay buffers beside a pin that is more than 40 ps early (10 ps until run
009) or takes out pads of the tree stage ahead of one that is late. Flat timing of run 007 read
612.6 ps at the register-file clock pins of ``u_ingress_0``, whose clock
pin stayed 17.9 ps late and whose register files are clocked about 40 ps
after its flops, so the 550 ps aim does not yet hold the 600 ps limit. A
faster branch to ``u_ingress_0`` would let every sink return to 500 ps.

Those branches ran on M4 to M7 and were timed on wires estimated on M5.
Since run 017 the router keeps the top's clock nets above the leaves on M6
and M7, whose wires have about 0.6 times the resistance of M5, the tree
stage estimates clock wires on M6, and each branch has one buffer beside
the root and the rest evenly along its path, at most 80 um apart. In a
trial of the tree stage (run 017, on the ingress's final views and a
provisional switch view), the branch to ``u_ingress_0`` then reached its
pin at 254.9 ps on the placement estimate, against 322.3 ps for the stage
as it was, so the flow balances every sink at 500 ps again. No top has
been routed at that budget yet.

In run 009 the top's own flops aimed 40 ps ahead of the partitions'
registers (``top_flop_lead`` in the tree and ECO stages), because at the
fast corner the slice station registers were clocked 37 ps after the
switch's output registers and took 3,175 hold buffers in run 008. The
stations then needed few, but the port budgets are taken at the mean
arrival of the top's sinks and moved with the lead: the cluster inputs
took the hold buffers instead, and flat timing read 132.0 ps of skew
across the boundaries and most sinks over 600 ps with the derate (the
tree ended about 25 ps later than its targets). Run 010 took the lead out.
Its routed partition pins then came 20 to 37 ps early against the top's
flops, whose register tree gains more delay in routing than the branches
of strong buffers; delay buffers that brought them within 10 ps left
1,113 cluster inputs missing hold at FF, so the ECO stage now moves only a
pin more than 40 ps off. The top's own flops spread from 505.1 to 612.4 ps
after routing, which fails the port skew of 50 ps at the top's port
registers (82.0 ps, run 010).

Since run 011 the ECO stage also balances the top's port registers, the
1,432 registers that a data port reaches, or that reach one, through logic
alone. After routing they came early in whole groups under one ungated leaf
net of the register tree. In each ECO round, after the slow clock drivers
are upsized, every group more than 30 ps before the registers' mean gets one
BUFx4 delay buffer per 20 ps ahead of its registers, on a leaf net of its
own (``eco_top.tcl``).

A two-pin net of the top whose straight line crosses a partition is routed
round it, and the repair, whose buffers follow the straight line, cannot
buffer it. In run 010 three ``ring_out_data`` nets, from the ring's last
node beside ``u_ingress_0`` to the east edge, ran 129 um from the switch's
west side to its east side and read up to 437.8 ps of slew at SS. The ECO
stage now puts a buffer beside the partition edge that such a net's
shortest L-shaped detour passes, halfway across it, when the net's load
reads more than 90% of the 320 ps limit.

After routing, the ingress's leaves drift from the tree stage's estimate:
on run 020's routed ingress the ring node's and destination table's leaves
came 11 to 13 ps ahead of the mean and some leaves and the register files'
buffers 8 to 16 ps behind it (spread 29.3 ps). The trim stage
(``trim_apply.tcl``, after the ECO stage) puts a BUFx2 ahead of each leaf
more than 8 ps ahead of the mean and sizes up each leaf more than 8 ps
behind it, where the registers' paths keep 30 ps of setup slack, and
routes only the nets that it touched. The leaves of port 0's gated flit
clock, whose registers stand in a column up to 55 um from the leaf, stay
as built: a copy of a leaf beside its far registers and a leaf moved to
the middle of its registers both ended later after routing (run 021
trials).

The switch budget was first 180 ps, with 320 ps in the top ahead of it. The
switch tree of run 004 came out at 267.8 ps, because the tree builder
balances the eight gated crossbar branches with a split and a delay buffer
above five levels of buffers, and a build without that split left the gated
flops 100 ps late. The switch therefore has the same 250 ps as the ingress. ``ring_clk`` follows the same scheme with its own
budgets, which are set from the trial placement.

The top's own ``ring_clk`` flops stand in three far groups: beside the ring
pins of ``u_ingress_0``, in the channel below the switch and along the east
side. The tree builder drove some of them from buffers up to 209 um away,
and run 007 read 113.1 ps of clock slew at TT at 95 of them (limit 60 ps).
After the tree is built, every sink of the ``ring_clk`` tree that lies more
than 45 um from its driver is grouped with its neighbours in squares of 30
um, and each group gets a chain of BUFx8 buffers from the driver, one every
45 um, the last at the group's centre (a partition pin gets a chain of its
own, ending 3 um off the partition's edge). ``ring_clk`` allows 250 ps of
skew at its port registers in sign-off (5% of its period), and is held to
the same 100 ps as ``clk`` across the partition boundaries in flat timing.
Hold inside the ring is repaired after the tree. The
tree builder's repair of the clock root also put a chain of long-wire
buffers between the ``clk`` port and the tree's root, up to 115 um apart;
the ``clk`` trunk is built as a branch with a buffer every 60 um, so that
chain is taken out and the branch ends at the tree's root buffer. On the
placement of run 007, no ``ring_clk`` net then reached further than 55 um
from its driver, and the longest ``clk`` tree net 76 um; the top routed
with this tree in run 008 passes sign-off's clock checks, slew at TT
included.

Port delays count from the mean clock arrival at the block's port registers,
which is 550 ps at the slow corner by these budgets. The clusters and slices
must therefore clock their own port registers at that arrival, measured from
the ``clk`` pin, at every corner. The integration notes give the figure of the
routed block at each corner.

11 Timing budgets
=================

Every crossing between levels is register to register in one cycle. A
partition pin has 150 ps of its own between pin and register, and the top
route between two partitions has the rest after clock-to-output, setup, 30 ps
of uncertainty and the boundary skew. Cluster inputs have 400 ps outside the
block, 200 ps in the top and the rest in the ingress. The cluster credit
outputs, the slice ports and the ring are registered in the top beside their
pins. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

The partition constraints take 100 ps of clock-to-output and 50 ps of setup
(an RVT scan flop at the slow corner gives 97 ps and 44 ps), 30 ps of
uncertainty and 100 ps of boundary skew. The port delays that follow are
given below.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Crossing
     - Period (ps)
     - Inside the partition (ps)
     - Top route (ps)
     - Input delay (ps)
     - Output delay (ps)
   * - partition to partition
     - 1000
     - 150 at each end
     - 420
     - 770
     - 720
   * - partition to a top register
     - 1000
     - 150
     - 570
     - 770
     - 720
   * - cluster input to ingress
     - 1000
     - 320
     - 200, with 400 outside
     - 600
     - 
   * - ring between nodes
     - 5000
     - 150 out, 1000 in (node logic)
     - 3570
     - 3920
     - 4720

12 Power
========

The power grid uses M1 and M2 rails with M5 and M6 straps at every level, and
M7 to M9 over the die at the top. The straps of each rail pair repeat as
below.

.. list-table:: Strap pitch of each rail pair
   :header-rows: 1

   * - Level
     - M5
     - M6
   * - ``xbar_ingress``
     - 2.7 um
     - 2.7 um
   * - ``xbar_switch``
     - 4.05 um
     - 5.4 um
   * - ``cobia_xbar``
     - 5.4 um
     - 5.4 um

The ingress dropped 0.78% with both at 5.4 um (run 005), worst in its top
row, and the switch 0.51% (run 007), worst over its flit input registers.
On one placement of the switch the flow's own drop analysis read 2.99 mV
with M5 every 5.4 um, 2.30 mV (0.33%) every 4.05 um, and 2.71 mV with M6
every 2.7 um instead (run 008). M5 every 2.7 um read 1.54 mV on another
placement, but took 5% of the switch's M3 and M5 tracks, and its global
route then needed 32 congestion rounds where 4.05 um needed 17.

At the top, pdngen stops the M5 straps beside a partition's north and south
edges at the first rail past its 1 um halo that a via fits, so the rails of
the one row next to those edges meet no strap over the partition's width
and are fed only from its ends: the row above the switch dropped 8.8% in
run 007. The power grid stage therefore blocks placement on every row span
beside a partition whose rails meet no strap of their own net at least every
12 um (nine row spans: above and below each ingress, and above the switch).

The static IR-drop limit of 3% per rail is
shared as 0.4% inside a partition and 2.6% at the top, because the drops add.
The top is fed at bump sites 50 um apart on each rail, each modelled as the
points of the M9 straps under a 16 um pad. Each SRAM macro is taken at
1.2 mW.

13 Verification
===============

13.1 Reference model
--------------------

``model/xbar_model.py`` is a cycle-level model of sections 3 to 5 with the
12-edge pipeline, cluster models that send whenever they hold a credit, and
slice models that return each credit one cycle after delivery. It checks
order, loss, duplicates, credit conservation on both sides, the counter cap,
the requests in flight and the switch queues in every cycle, and the two
bounds of section 5.2: no switch input takes one of a slice's last two
credits of a VC twice while another input requests that VC and has not been
served on it, and
an input that requests a VC with no input served less recently on it
requesting it takes one of the slice's next eight grants. Its figures, over
2,000 cycles after 500 of warm-up with seed 1 and a window of 10 entries, are
given below.

.. list-table:: Reference model figures
   :header-rows: 1

   * - Scenario
     - Figure
     - Value
     - Bound
   * - ``permutation``
     - ``permutation_flits_per_port``
     - 1.000
     - at least 1.0
   * - ``uniform``, one instance and class
     - ``uniform_flits_per_port``
     - 0.620 (0.602 at 12 VCs)
     - at least 0.60 (0.59 at 12 VCs)
   * - ``uniform_all``, every VC
     - ``uniform_all_flits_per_port``
     - 0.868 (0.895 at 12 VCs)
     - at least 0.84
   * - ``uniform_all``, every VC
     - ``grant_front_max``, grants taken by others while the input is the
       least-recently-served requester of its VC
     - 7 (7 at 12 VCs)
     - at most 7
   * - ``uniform_all``, every VC
     - ``grant_wait_max``, grants taken by others while an input keeps
       requesting
     - 20 (20 at 12 VCs)
     - 
   * - ``isolation``
     - ``isolation_change_pct``
     - 0.000
     - under 5
   * - ``latency``
     - ``empty_vc_latency_cycles``
     - 12
     - at most 14
   * - ``starvation``, requests held
     - ``starvation_wait_cycles``
     - 15
     - 
   * - ``starvation --withdraw``, requests retried
     - ``starvation_wait_cycles``
     - never delivered in 3 of 4 phases
     - 

13.2 Window size
----------------

The window size was chosen with the ``sizing`` scenario, which repeats the
uniform run for several window sizes. The rates below are for 20,000 cycles
with seed 2.

.. list-table:: Uniform rate against window size
   :header-rows: 1

   * - ``W``
     - Flits per cycle and port
   * - 2
     - 0.278
   * - 4
     - 0.485
   * - 6
     - 0.565
   * - 8
     - 0.598
   * - 10
     - 0.615
   * - 12
     - 0.630

Ten entries are the smallest window that reaches 0.60 over long runs, above
the 0.55 required, and twelve would add only 0.015.

13.3 Testbench
--------------

``tb/cobia_xbar_tb.sv`` checks every flit against a scoreboard built from the
interface document (data, parity, slice, order per port, VC and slice, no loss
or duplicate) and every credit total, and prints the figures that the
sign-off limits read. Its runs are listed below.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - sustained traffic on every instance and class with default pools,
       also the activity for power
   * - ``permutation``
     - every port to its own slice in every cycle
   * - ``uniform``
     - every port on one VC, then on all of its VCs, random slices; at
       least 0.60 flits per cycle and port on one VC (0.59 at 12 VCs) and
       0.84 on all VCs
   * - ``isolation``
     - instance 1 at 0.25 flits per cycle and port, then instance 0 floods
       one of its slices
   * - ``latency``
     - one flit into an empty VC
   * - ``core_reset``
     - core reset alone in mid-traffic, an access in the first cycle allowed
       after it, and a core reset after an even number of commits
   * - ``ring_reset``
     - ring reset alone in mid-traffic and in mid-commit, and a ring access
       in the first cycle of ``ring_out_ready``
   * - ``commit_traffic``
     - masks committed under traffic with requests in flight, and a live
       credit limit that must wait for a core reset
   * - ``pool_reset``
     - every pool returned within its bound while VCs 0 to 2 of every port
       are flooded from the rise of ``clu_ready``, then pool bounds and
       credit limits changed through a core reset
   * - ``drops``
     - back-to-back drops of every kind and parity errors, read through the
       ring
   * - ``starvation``
     - inputs 1 to 4 flood one slice while input 0 sends one flit to it, then
       ports sharing one VC at a slice that returns a credit every 2 to 6
       cycles, each port must take an even part of that VC's flits. A port
       that sends a second VC beside the shared one must take 40% of the
       shared VC at a steady pace and 30% with random delays, and 45% at
       every slice and port placement. Three ports on one VC with a fourth on
       the next VC at every slice must take a quarter each, five ports with a
       sixth on another VC a twentieth each and drain, and a VC that the
       slice stalls must leave another VC of the port 90% of its rate.
       Three ports sending VCs a and c, b and a, and c, a and b to one slice,
       which frees an entry every 7 cycles and returns the VCs of its
       received flits in turn, must each send 70% of an even share of every
       VC they send, at every slice. Eight ports on one VC at one slice must
       each send 80% of an even eighth with credits to spare, and, for every
       slice and VC, with one credit at a time, each eight deliveries in a
       row must come from eight ports, each within the pace and two cycles
       of the one before
   * - ``reset_cross``
     - a ring reset while the full commit after a core reset is pending, a
       core reset during a partial commit, and core resets from a commit's
       acknowledge to the following full commit at the switch and ingress 0

13.4 Protocol models
--------------------

The credit, ready and commit protocol and the request pipeline are
model-checked with two Murphi models, described in the document Cobia-XBAR
protocol models. They found no fault in the request pipeline. In the commit
protocol they showed that the full mark is safe only while the core checks
its own ``full_req`` (section 7.2), that a ring reset normally finds a
started commit already loaded (interface, section 9.6), and that the
handshake needs ``clk`` at least four times as fast as ``ring_clk``. Each of
these is now stated in the specification. The testbench phases that reach
the traces are listed in section 6 of that document.

13.5 Mutants
------------

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic at each level, and the testbench must catch 85% and 70% of them. The
runs on the RTL of run 023 caught the numbers below.

.. list-table:: Mutants caught, run 023
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``cobia_xbar``
     - 27 of 30
     - 19 of 20
   * - ``xbar_ingress``
     - 26 of 30
     - 18 of 20
   * - ``xbar_switch``
     - 27 of 30
     - 16 of 20

Each survivor is listed with what it changes in the run record. Two change
behaviour that the specification fixes and that no run reaches: an order
bit of one VC at one slice held at zero in the switch, which can give that
VC's last credits to an input other than the least recently served one,
and a near-limit compare of one counter held at zero, which matters only
when a slice credit and a restored credit reach that counter one below its
cap in one cycle. A pointer bit inverted in one term of one slice's
round-robin mask reorders the grant within the bounds of section 5.2. The
top's survivor that writes one ingress port's destination table on every
cycle has not been analysed.

13.6 Own checks
---------------

Two simulations of the project's own cover what the sign-off tool does not.
``make scan-shift`` writes each level's netlist, traces every chain from its
``scan_in`` pin through the scan flops itself, and shifts a pattern through
each chain in Icarus at 100 MHz with the platform's cell models. These
models have no delays, so the bench gives every scan flop 1 ps from clock to
output, which keeps a flop behind a deeper clock tree from taking its
neighbour's new value on the same edge.
``make four-state`` runs the RTL top in Icarus, four-state, through both
resets and a few hundred cycles of traffic, and fails on any unknown valid,
ready, credit valid or scan output. Each has a damaged input that must fail
(``scan-shift-bad``, ``four-state-bad``). The placed chains are listed below.

.. list-table:: Scan chains of the placed levels
   :header-rows: 1

   * - Level
     - Chains 0 to 3 (``clk``)
     - Chain 4 (``ring_clk``)
   * - ``xbar_ingress``
     - 1,213 each
     - 738
   * - ``xbar_switch``
     - 1,363 to 1,364
     - 282
   * - ``cobia_xbar``, through every partition
     - 6,910 to 6,911
     - 3,417

Two scripts cover the remaining targets of the layout. ``make
design-checks`` reads each level's final database and holds it to the SLVT
share (at most 32% of the standard cells), the hold buffer area (at most 10%
of the cell area, counting the ``hold`` cells of the repair) and the channel
width between facing partitions (at most 12 um). Utilization is checked on
the floorplan database, where the synthesized cells with their scan flops
fill 50% of the core within one point, and reported on the final one.
``make flat-timing`` reads every level's final netlist, links the top with
the four ingress copies and the switch, reads each copy's SPEF at its
instance path and the top's own, and times setup and hold at each corner in
a session of its own. It also takes the ``clk`` arrival at every flop and
register file clock pin at the slow corner, and fails on an insertion over
600 ps, a spread over all sinks beyond 100 ps (which bounds the skew across
every partition boundary) or a copy whose mean insertion from its clock pin
is more than 25 ps off its 250 ps budget. The damaged inputs are a routed
ingress with SLVT cells and hold buffers added, a top with a channel widened
by 5 um, and a top whose branch to ``u_ingress_2`` carries 300 ps more
(``design-checks-bad``, ``flat-timing-bad``).
