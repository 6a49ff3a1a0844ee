=============================
Cobia-XBAR protocol models
=============================

1 Models
========

The credit, ready, commit and request protocols of Cobia-XBAR are checked
with two Murphi models. The
message model ``model/credit_protocol.m`` follows one cluster port, the
switch, one slice and one ring node through core resets and ring resets. The
pipeline model ``model/request_pipeline.m`` follows the request window, the
request queues, the allocator and the read path one edge of ``clk`` at a time.
Each model is kept at the smallest size at which requests collide.

``make model`` generates each verifier with rumur (two threads, state packing
off), compiles it with ``cc -O2 -mcx16``, and runs it for at most 300 s. The
target fails on a failed property, a cover that is never hit, a run without a
verdict or a time-out. It is not part of CI, and the rumur package must be
installed (``apt-get install rumur``). Logs are written to ``build/model``.

The last runs gave the figures below, with rumur 2025.02.02 on two threads.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Memory
     - Result
   * - ``credit_protocol``
     - 2,622,768
     - 19,225,568
     - 65 s
     - 159 MB
     - no error, liveness proved, 5 covers hit
   * - ``request_pipeline``
     - 1,025,588
     - 4,576,790
     - 116 s
     - 83 MB
     - no error, 2 covers hit

2 Message model
===============

2.1 Scope
---------

Every message between the cluster, the ingress, the switch and the slice
travels on a link one message deep, in order. The link from the core to the
cluster carries the rise of ``clu_ready`` and the cluster credits, and the
link to the slice carries the rise of ``slc_ready`` and the flits. A message
that its receiver does not expect in its present state is an error, for
example a credit while ``clu_ready`` is low or a flit beyond the slice buffer.
The request and grant of one flit are one step here, since the pipeline
model covers them. The ring node and the core run the commit handshake of the
Cobia-XBAR specification (section 7.2) through synchronizers that each take
one step.

The sizes are listed below.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ports, slices, instances
     - 1, 1, 1
     - 8, 8, 4
   * - VCs on the port
     - 2
     - 8 or 12
   * - pool of VC 0, VC 1
     - 1 or 2 (``POOL`` register), 1
     - 16 by default
   * - slice credit limit and slice buffer
     - 1
     - 16 by default
   * - ring registers
     - ``POOL`` of VC 0 (reset kind), one ``SLICE_MASK`` bit (live)
     - Cobia-XBAR interface, section 9

2.2 Timing rules
----------------

The handshake is correct only with the clock ratio of the design, so the
model encodes four timing rules. Each is a requirement on the RTL.

1. A core reset asserts the reset of the ingress, the switch and the top's
   pin registers in the same cycle, so the neighbours see ``clu_ready`` and
   ``slc_ready`` fall together with the core and every link is emptied.
2. The core synchronizes ``req`` in at most three ``clk`` cycles and answers
   it in the next, which is less than one ``ring_clk`` cycle. Every ring step
   therefore finds the core's view of ``req`` current and, outside a core
   reset, the answer given. Only a core reset released just after a change of
   ``req`` leaves the core's view stale.
3. ``ack`` and ``full_req`` change in the same core cycle and pass through
   equal synchronizers, so the node's view of ``full_req`` is never older
   than its view of ``ack``.
4. A ring reset lasts at least eight ring cycles. By its release the core has
   dropped ``ack``, and a fall of ``full_req`` has reached the node, because
   the synchronizers have no reset.

2.3 Properties
--------------

The properties below are checked in every reachable state.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Rule
   * - cluster credits conserved
     - while ``clu_ready`` is high on both sides, credits held by the cluster,
       credits and flits on the links, entries in use, credits due and the
       initial return still owed add up to the pool size
   * - slice credits conserved
     - while ``slc_ready`` is high on both sides, the counter, grants in
       flight, flits on the link, slice entries in use, credits owed and
       credits on the link add up to the credit limit
   * - no credit before ready
     - while a neighbour sees ready low, nothing is held or in flight on its
       side
   * - nothing accepted in reset
     - a flit or slice credit that reaches a core in reset or not ready is an
       error
   * - ready only after a full commit
     - ready is high only when ``full_req`` has been cleared by a full load,
       and a full load never happens while ready is high
   * - no partial or stale commit
     - the staging register is never rewritten while the core can sample it,
       and a commit that the node completes with ``SLICE_MASK`` written is in
       the core copy
   * - deadlock freedom (liveness)
     - from every state, a state can be reached in which the node is idle,
       both ready outputs are high, the cluster holds the whole pool and the
       counters are full

2.4 Left out
------------

The model leaves out more than one port, slice or instance, ``CREDIT_LIMIT``
as a register, error counters and the snapshot, the flit data, and cluster
protocol errors.

3 Pipeline model
================

3.1 Scope
---------

Each rule firing is one edge of ``clk``, with the register stages of the
Cobia-XBAR specification (section 3, edges 1 to 7). The environment chooses
the cluster flits, the slice credits and a commit of one mask bit. The state holds
every table: the pool and window of each VC with slice, requested and sent
flags, the request register and the requests in flight for each slice, the
credit-available vector at the switch and its copy in the ingress, the request
queues, the grant and return registers at both ends, the allocator pointers,
the slice credit counters and the delay line. Only the stalls and bypasses of
the specification are modelled: one refill, one head move and one mask drop
per port and cycle, the limit of requests in flight, and a new flit that goes
straight into a window with room.

The model grants from a round-robin pointer alone and leaves out the switch's
rule for a VC's last two credits (Cobia-XBAR specification, section 5.2), so
its bounded wait below is that of the pointer. That rule and its bounds are
checked by the cycle-level reference model instead.

The sizes are listed below.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - inputs competing at the switch
     - 2 (input 1 holds one flit of VC 0 for slice 0)
     - 8
   * - VCs of input 0
     - 2 (VC 1 sends to slice 0 only)
     - 8 or 12
   * - slices
     - 2
     - 8
   * - pool and window of input 0
     - 2 and 2
     - 16 and 8
   * - requests in flight per port and slice, queue depth
     - 2
     - 4
   * - slice credit limit
     - 1
     - 16
   * - allocation register to crossbar output
     - 2 cycles
     - 5 cycles (edges 5 to 10)

3.2 Properties
--------------

The properties below are checked in every reachable state or at the step
named.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Rule
   * - ownership
     - a grant reads an entry of its own VC and slice, which is unsent and
       requested, and each entry is consumed (read or dropped) once
   * - order and data
     - the entry read is the oldest unsent one of its VC and slice, and the
       slot that reaches the crossbar carries that VC and slice
   * - one slot per grant
     - every delayed grant finds exactly one slot from its input, and every
       slot has a grant
   * - slice credits conserved
     - the counter, grants in flight and slice entries in use add up to the
       credit limit, including restored credits after a mask change
   * - request accounting
     - for each VC and slice, requested unsent window entries equal requests
       in the pipeline, and the in-flight count equals the requests of the
       port in the pipeline, so no queue overflows
   * - bounded wait
     - an input whose queue head requests a slice is passed over by at most
       one accepted grant of that slice to another input

3.3 Left out
------------

The read path is cut from edges 7 to 10 to one slot register, and the delay
line from four stages to two, to keep the run under 300 s. At full length and
with a credit from each slice in every cycle, the model had not finished
after 300 s. Both paths stay equal, which is what the slot check needs. The destination
table and the window refill are not reached, since the pool equals the window.
A slice credit or a commit takes a cycle without arrivals, and one slice
credit is returned per cycle. The cluster credit loop is closed at once, and
SRAM reuse is not modelled, because the entry is freed only after its read.
Rumur's liveness proof ran at about 3,000 states per second on this state
space, so progress is shown by the request accounting and the bounded wait
instead. A run with pools of three entries for VC 0 of input 0, which reaches
the refill path, is described in section 4.4.

4 Findings
==========

4.1 Ring reset during a commit
------------------------------

The Cobia-XBAR interface (section 9.6) says that a ring reset abandons a
commit in progress, and that a full commit the core is waiting for carries
the reset values. Because the core takes a request within four ``clk`` cycles, a commit
whose ``req`` was high for one ring cycle has always been loaded before the
ring reset takes effect, with the values from before the reset. The cover
"ring reset after the core took the commit" is hit. Only a full commit that
had not started, or one that the core could not take because it was in reset
itself, is served after the release with the reset values. The interface must give both
outcomes.

4.2 Full mark from a synchronized request
-----------------------------------------

The node marks a commit full from its synchronized copy of ``full_req``. With
timing rule 3 removed, the node can still see ``full_req`` high after the
whole handshake of the full commit, and marks the next commit full. The core
then loads ``POOL`` again while ``clu_ready`` is high, the hazard that pool
bounds load only at reset is meant to prevent. With rule 2 weakened so that
the core's view of ``req`` may lag through a core reset, a core reset released
just after the node dropped ``req`` makes the core take the stale request
again. That load clears ``full_req`` before the node sees it, with the same
result. The design is safe only through timing rules 2 and 3.

The mark can be made robust at no cost. The core loads a commit as full only
while its own ``full_req`` is high, and treats it as ordinary otherwise. A run
with that rule, without rule 3 and the second half of rule 4, and with rule 2
weakened as above, found no error in 6,468,140 states (194 s).

4.3 Clock ratio
---------------

With the synchronizer delays left free, the node rewrote the staging register
while the core could still sample it, after a core reset had dropped ``ack``
under a completed handshake. Timing rule 2 removes the trace, so the commit
handshake requires ``clk`` to run at least four times as fast as
``ring_clk``. The ratio is 5 in ``func`` and 1 in ``shift``, where no commit
runs.

4.4 Request pipeline
--------------------

No property of the specified pipeline failed. The race in which a returned
request and a new request of the same VC and slice are applied in one cycle
was looked for, because the return clears the youngest requested entry while
the request marks the oldest unrequested one. It was not reached, and the
request accounting held. A run with a pool of three entries for VC 0 of input
0, which reaches the window refill, found no error in 3,049,793 states. It took
399 s, beyond the limit of ``make model``, so it is not part of the target.

Copies of the model with known faults were used to confirm that the
properties fail as intended. A mask drop that does not wait
for requests in flight broke the request accounting in 368 states, and a
grant of fixed priority broke the bounded wait in 1,099 states.

5 Decisions
===========

The specification leaves the points below open, and the models take the
choice shown.

.. list-table:: Decisions of the models
   :header-rows: 1

   * - Point
     - Choice
   * - "no request of its VC for that slice is in flight" before a mask drop
     - no requested, unsent window entry of that VC and slice
   * - order among VCs for refill, head move and mask drop
     - lowest VC first, one per port and cycle
   * - a return and a request of the same VC and slice in one cycle
     - both use the flags from before the edge, with no bypass
   * - credit-available vector
     - registered from the counter value that the allocation used, and
       registered again at the ingress
   * - empty slot
     - decided by the mask at the read (edge 7)
   * - full mark of a commit
     - ``full_seen`` when the commit starts, as specified
   * - written flags
     - kept for live registers only, since reset-kind registers load only
       in a full commit

6 Tests from the models
=======================

Each trace of section 4 is reached by a phase of a testbench run. The
testbench cannot see ``req`` or ``ack``, so each phase places its resets a
fixed number of cycles from an edge that it can see, using the latencies of
the RTL. A ``COMMIT`` beat reaches the node of ``u_ingress_k`` after 6 - k
ring edges, and a ring reset reaches every switch and ingress node four ring
edges after the pin. The phases are listed below.

.. list-table:: Testbench phases
   :header-rows: 1

   * - Trace
     - Run
     - Phase
   * - ring reset after ``req`` of an ordinary commit (4.1)
     - ``ring_reset``
     - ``SLICE_MASK[0]`` of ``u_ingress_1`` is written and committed, and
       ``ring_rst_n`` is asserted two and four ring edges after the edge
       that takes the ``COMMIT`` beat, so the node is reset one and three
       ring cycles after ``req`` rose. Traffic must follow the new mask,
       and a ring read must return the reset value.
   * - ring reset after ``req`` of the full commit (4.1)
     - ``reset_cross``
     - ``SLICE_MASK``, ``POOL`` and ``CREDIT_LIMIT`` are written, ``rst_n``
       is held low for 8 cycles, and ``ring_rst_n`` is placed so that the
       nodes are reset one and three ring cycles after the full commit
       raised ``req``. Traffic, the credit returns and ``CREDIT_DROP`` must
       show the values from before the ring reset, and ring reads must
       return the reset values.
   * - ring reset before the full commit starts (4.1)
     - ``reset_cross``
     - the first phase asserts ``ring_rst_n`` three ring cycles ahead of
       ``rst_n``, so the full commit starts after the ring reset. The third
       phase asserts ``ring_rst_n`` while the core is held in reset and its
       full commit is waiting, which the ring reset abandons. Both expect the
       reset values in traffic and credits and ``clu_ready`` high after the
       release. The third phase also reads the registers and
       ``CREDIT_DROP`` back.
   * - core reset at the end of a handshake (4.2, 4.3)
     - ``core_reset``
     - ``rst_n`` is held low for 8 cycles, starting 29 to 52 cycles after
       the edge that takes a ``COMMIT`` beat for ``u_ingress_0``, whose
       ``ack`` rises 32 cycles after that edge. The sweep runs from 3 cycles
       before ``ack`` rises to 20 cycles after, past the fall of ``ack``. A
       second sweep of 24 offsets does the same around the full commit that
       follows an earlier core reset. ``POOL[0][0]`` is rewritten and
       ``COMMIT`` is written again at each release. ``POOL`` seen through
       the credit return must not change while ``clu_ready`` is high, and
       no flit may be lost or doubled.
   * - mask change with requests in flight (4.4)
     - ``drops``
     - slice 6 returns one credit of VCs 4 and 5 every 8 cycles while both
       VCs of ports 4 and 5 hold entries for it, so requests wait at the
       switch behind a zero counter. The slice leaves the mask of instance
       2 at eight phases of that trickle. Every entry must be delivered or
       counted in ``DROP_MASK``, and each VC must then deliver exactly its
       credit limit to the stalled slice.

In the second ``core_reset`` sweep, a core reset released within two cycles
of the node dropping ``req`` makes the core take the stale request of the
full commit, as in section 4.2. The core then keeps the ``POOL`` staged
before the second reset, and the node's next commit is loaded as an ordinary
one. This happened at 5 of the 24 offsets, so the testbench accepts either
size in the first credit return and holds the port to it afterwards. A copy
of the RTL without the check of the core's own ``full_req`` failed this
sweep, because it loaded the newer ``POOL`` while ``clu_ready`` was high.
In the ``drops`` phase, requests were queued at the switch when the mask
changed in 4 of the 8 rounds.
