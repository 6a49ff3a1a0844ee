=============================
Cobia-XBAR interface
=============================

This document gives what is seen at the ports and registers of ``cobia_xbar``
and of its two partitions, ``xbar_ingress`` and ``xbar_switch``. It is the
reference for the testbench and for chip integration. Sizes are given for the
configured value ``VCS_PER_PORT`` = 8, so the VC id width ``VCW`` is 3 and each
instance has two message classes. At ``VCS_PER_PORT`` = 12, ``VCW`` is 4 and
each instance has three classes.

1 Conventions
=============

Every port is synchronous to ``clk`` unless the tables say otherwise. A vector
that serves several ports or slices is packed, and port ``p`` occupies bits
``p*N +: N`` of a field of width ``N``. A transfer takes place in a cycle in
which its valid bit is high at the rising edge of ``clk``. Every output is
driven from a register.

2 Flit
======

A flit is 168 bits wide. The header fields below are used by the crossbar, and
all other bits are carried unchanged.

.. list-table:: Flit fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 127:0
     - data
     - carried unchanged
   * - 159:128
     - line address
     - hashed to a slice
   * - 161:160
     - message class
     - with the instance, selects the VC
   * - 163:162
     - instance
     - selects the slice mask and the VC
   * - 167:164
     - parity
     - bit ``164+k`` is the even parity of data bits ``32k+31:32k``

The VC of a flit is ``instance * CLASSES + class``, where ``CLASSES`` is
``VCS_PER_PORT / 4``. A class of ``CLASSES`` or more has no VC.

2.1 Slice selection
-------------------

The line address ``a`` (flit bits 159:128) is folded to a three-bit hash
``h``, where bit ``j`` of ``h`` is the XOR of every address bit ``a[i]`` with
``i mod 3 = j``. The destination slice is the first slice, counting upwards
from ``h`` and wrapping from 7 to 0, whose bit is set in the slice mask of the
flit's instance. A flit whose instance has an empty mask has no destination.

For example, with mask ``8'b0011_0000`` every hash from 6 to 4 selects slice 4,
and a hash of 5 selects slice 5.

3 Top-level ports
=================

The ports of ``cobia_xbar`` are listed below. Cluster ports lie on the south
edge, slice ports on the north edge, and clock, reset, ring and test ports on
the east edge.

.. list-table:: Ports of cobia_xbar
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, held low in function
   * - ``scan_in``
     - in
     - 5
     - 
     - scan chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - 
     - scan chain outputs
   * - ``clu_in_valid``
     - in
     - 8
     - clk
     - flit valid, one bit for each cluster port
   * - ``clu_in_flit``
     - in
     - 1344
     - clk
     - flit, 168 bits for each cluster port
   * - ``clu_credit_valid``
     - out
     - 8
     - clk
     - one credit returned to the cluster
   * - ``clu_credit_vc``
     - out
     - 24
     - clk
     - VC of the returned credit
   * - ``clu_ready``
     - out
     - 8
     - clk
     - the port accepts flits and returns credits
   * - ``slc_out_valid``
     - out
     - 8
     - clk
     - flit valid, one bit for each slice
   * - ``slc_out_flit``
     - out
     - 1344
     - clk
     - flit, 168 bits for each slice
   * - ``slc_credit_valid``
     - in
     - 8
     - clk
     - one credit returned by the slice
   * - ``slc_credit_vc``
     - in
     - 24
     - clk
     - VC of the returned credit
   * - ``slc_ready``
     - out
     - 8
     - clk
     - the crossbar accepts slice credits
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring beat valid
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring beat valid
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - ring beat
   * - ``ring_out_ready``
     - out
     - 1
     - ring_clk
     - every ring node is out of reset and accepts beats

4 Cluster port
==============

4.1 Credits
-----------

A cluster sends a flit on VC ``v`` only while it holds a credit for ``v``, and
sending spends the credit. The block returns one credit when the pool entry of
a flit is freed, which happens after the flit has been read for the switch or
dropped. At most one credit is returned per port and cycle, on
``clu_credit_valid[p]`` with the VC on ``clu_credit_vc[p]``.

A cluster holds no credit after reset. Once ``clu_ready[p]`` rises, the block
returns the whole pool of every VC as credits in ascending VC order. The
credits of one VC come one per cycle, and one idle cycle follows the last
credit of each VC. The number of credits for a VC equals its pool size (16 by
default at 8 VCs, 10 at 12 VCs). The first initial credit arrives two cycles
after the first cycle in which ``clu_ready[p]`` is high. Every VC, an empty
one included, takes one cycle more than its pool, so the return ends N cycles
after that cycle, where N is the sum of the pool sizes plus the number of VCs
(136 with the default pools at 8 VCs, 132 at 12 VCs), with its last credit
then if the last VC's pool is not empty. This holds whatever the cluster sends on the VCs that already hold credits, because
credits of entries freed during the initial return are held until it has
ended.

4.2 Ready
---------

``clu_ready[p]`` falls within four cycles of the assertion of ``rst_n``, and
stays low until the configuration has been loaded after the reset.
``clu_credit_valid[p]`` is low while ``clu_ready[p]`` is low. A flit presented in a cycle in which ``clu_ready[p]`` is
low is ignored, and no credit is returned for it. While ``clu_ready[p]`` is
low, the cluster discards every credit it holds and sends nothing. A flit may
be sent in the first cycle in which ``clu_ready[p]`` is high, once a credit
for its VC has arrived.

4.3 Accepted flits
------------------

Every flit accepted on a port has one of the outcomes below.

.. list-table:: Outcomes of an accepted flit
   :header-rows: 1

   * - Condition
     - Outcome
     - Credit
     - Counter
   * - class of ``CLASSES`` or more
     - dropped
     - none
     - ``DROP_PROTOCOL``
   * - VC whose pool is full (sent without a credit)
     - dropped
     - none
     - ``DROP_PROTOCOL``
   * - instance with an empty slice mask
     - dropped
     - returned
     - ``DROP_NO_SLICE``
   * - destination slice leaves the instance's mask before the flit is sent,
       even if it returns before then
     - dropped
     - returned
     - ``DROP_MASK``
   * - otherwise
     - delivered once to its slice
     - returned
     - 
   * - parity error in any data word
     - delivered as received
     - returned
     - ``PARITY``

Flits of one port and one VC for one slice leave in the order in which they
arrived. Flits of one VC for different slices, and flits of different ports or
VCs, may leave in any order.

5 Slice port
============

5.1 Flits
---------

A slice accepts a flit in every cycle in which ``slc_out_valid[s]`` is high.
The block sends a flit to slice ``s`` on VC ``v`` only while it holds a credit
for ``(s, v)``, so the slice applies no back-pressure. ``slc_out_flit[s]``
holds its last flit while ``slc_out_valid[s]`` is low, and
``slc_out_valid[s]`` is low while ``slc_ready[s]`` is low.

5.2 Credits
-----------

A slice returns a credit when it frees a buffer entry of VC ``v``, on
``slc_credit_valid[s]`` with the VC on ``slc_credit_vc[s]``. After
``slc_ready[s]`` rises, the slice advertises the free entries of each VC by
returning one credit for each. The block holds one counter for each slice and
VC. It starts at zero after a core reset, and is capped at the VC's
``CREDIT_LIMIT`` (16 by default). A credit that would take the counter above
the cap is dropped and counted in ``CREDIT_DROP`` of that slice.

5.3 Ready
---------

``slc_ready[s]`` falls within four cycles of the assertion of ``rst_n``, and
stays low until the configuration has been loaded after the reset. A credit presented while ``slc_ready[s]`` is low is
ignored. While ``slc_ready[s]`` is low, the slice discards its credit state
and returns no credit.

6 Latency and throughput
========================

A flit that enters an empty VC with no other traffic leaves on its slice port
12 cycles after the cycle in which it was presented, against a limit of 14. A
port sustains one flit per cycle when every port sends to its own slice, and
each VC keeps its ten oldest entries visible for requests, so with random
slices a port with one VC sustains at least 0.60 flits per cycle (0.59 at 12
VCs with the default pools of 10 entries), and a port with all of its VCs at
least 0.84, when every slice returns each credit within two cycles of its flit.

7 Conflicts and order
=====================

The cases below are those in which two requests meet on one resource.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - two ports send to one slice in one cycle
     - both are delivered, one per cycle, in an order that is free. Each
       slice grants round-robin, except that while it holds one or two
       credits of a VC, they go to the port served least recently on that
       VC among those that request it. Scarce credits of one VC therefore go round
       the ports that share it, whatever other VCs they send. For every port
       and every VC for which it has flits for a slice, with P ports
       requesting the slice: in cycles in which the port requests that VC,
       each other port takes one of the slice's last two credits of it at
       most once before the port is served on it (P - 1 in all, at most
       seven); while no port served less recently on
       that VC requests it, the port takes one of the slice's next P grants;
       and while no counter of the slice is at one or two (for example
       eight ports on different VCs with credits to spare), it waits for at
       most seven grants. A port requests from the sixth cycle after a
       credit of its VC was on ``slc_credit_valid[s]``, so it is never passed
       over without end on any such VC while the slice returns credits of
       that VC.
   * - two VCs of one port have flits for one slice
     - the port requests them round-robin, so the order between the VCs is
       free. Order within each VC is kept.
   * - a grant and a slice credit for one counter in one cycle
     - both apply, and the counter is unchanged. The cap applies to the sum.
   * - a commit against traffic
     - slice masks take effect in one cycle of ``clk``. A flit accepted
       before the commit keeps its slice, and is dropped if that slice left
       its instance's mask before the flit was sent, whatever later commits
       do. Pool bounds and credit limits take effect only when the core
       leaves reset.
   * - a ring read of a register being committed
     - the read returns the value in the ring register, which is the value
       last written. The core copy is not visible to the ring.
   * - a ring write to a register during its commit
     - the commit carries the value that was in the register when the commit
       started. The write is carried by the next commit.
   * - a core reset against traffic
     - every buffer, pipeline and counter of the core is emptied. Flits that
       were accepted and not delivered are lost. ``clu_ready`` and
       ``slc_ready`` fall, and both neighbours discard their credit state.
   * - a ring reset against traffic
     - traffic and the core copies of the registers are untouched.

8 Ring
======

8.1 Beats
---------

The ring carries one 48-bit beat per ``ring_clk`` cycle. A beat passes through
one register in each node, in the order top, switch, ``u_ingress_3``,
``u_ingress_2``, ``u_ingress_1``, ``u_ingress_0``, and then leaves on
``ring_out``. A node answers a request addressed to it by replacing it with
its response in the same slot, so the ring never stalls. A response keeps the
node and register address of its request. A request for a node that does not
exist leaves the ring unchanged.

.. list-table:: Beat fields
   :header-rows: 1

   * - Bits
     - Field
   * - 47:44
     - operation
   * - 43:40
     - node address
   * - 39:32
     - register address
   * - 31:0
     - data

The operations are given below.

.. list-table:: Ring operations
   :header-rows: 1

   * - Code
     - Operation
     - Data
   * - 1
     - read request
     - ignored
   * - 2
     - write request
     - value to write
   * - 9
     - read response
     - register value, zero above the register's width
   * - 10
     - write response
     - the value written, as read back
   * - 14
     - busy response: a commit was requested while one is in progress
     - zero
   * - 15
     - error response: no such register, or a write to a read-only register
     - zero

Other codes travel round the ring unchanged.

8.2 Ring ready
--------------

``ring_out_ready`` falls within four ``ring_clk`` cycles of the assertion of
``ring_rst_n``, and stays low until every ring node has left reset. A beat presented while ``ring_out_ready`` is low is
discarded, and the master must send only while it is high. A beat may be sent
in the first ``ring_clk`` cycle in which ``ring_out_ready`` is high.

8.3 Node addresses
------------------

The node addresses are listed below.

.. list-table:: Node addresses
   :header-rows: 1

   * - Address
     - Node
   * - 0
     - top
   * - 1
     - switch
   * - 2 to 5
     - ``u_ingress_0`` to ``u_ingress_3``

9 Registers
===========

9.1 Kinds of register
---------------------

Each node keeps its registers on ``ring_clk``. Writes change only the ring
copy. A commit passes the registers to the core copy through a four-phase
request and acknowledge. Registers of the kind ``live`` are loaded at every
commit in which they were written since the previous commit. Registers of the
kind ``reset`` are loaded only by the full commit that follows a core reset,
since a live change of a pool or a credit cap would break the credit count of
a neighbour. Counters run on ``clk``, saturate at 65,535, and are cleared by a
core reset. Counters are read-only. The ring reads a snapshot of them, taken
by the core at each commit.

9.2 Registers of every node
---------------------------

The switch and ingress nodes have the registers below. The top node has only
``NODE_ID`` and ``SCRATCH``.

.. list-table:: Common registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``NODE_ID``
     - RO
     - see text
     - bits 3:0 node address, bits 7:4 node type (0 top, 1 switch, 2
       ingress), bits 15:8 ``VCS_PER_PORT``
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - bit 0 commit in progress, bit 1 the core has loaded its full
       configuration, as of the last snapshot, that commit's own load
       included
   * - 0x02
     - ``COMMIT``
     - WO
     - 
     - a write starts a commit and a snapshot, or gets a busy response.
       Reads as zero, and a write answers with zero data
   * - 0x03
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect, top node only

9.3 Ingress registers
---------------------

Each ingress node has the registers below, where ``p`` is its cluster port (0
or 1), ``v`` a VC and ``i`` an instance.

.. list-table:: Ingress registers
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Description
   * - 0x08 + i
     - ``SLICE_MASK[i]``
     - live
     - 0xFF
     - bits 7:0, one bit for each slice that instance ``i`` may use
   * - 0x10 + 16p + v
     - ``POOL[p][v]``
     - reset
     - base ``16v``, size 16
     - bits 6:0 base entry, bits 15:8 size in entries (0 to 128)
   * - 0x40 + 4p
     - ``DROP_NO_SLICE[p]``
     - counter
     - 0
     - flits dropped for an empty slice mask
   * - 0x41 + 4p
     - ``DROP_PROTOCOL[p]``
     - counter
     - 0
     - flits dropped for a class without a VC, or for a full pool
   * - 0x42 + 4p
     - ``DROP_MASK[p]``
     - counter
     - 0
     - flits dropped because their slice left the mask
   * - 0x43 + 4p
     - ``PARITY[p]``
     - counter
     - 0
     - flits with a parity error stored for a slice, including those later
       dropped for a mask. Flits dropped at decode are not counted.

The default pool of VC ``v`` starts at entry ``P*v`` and holds ``P`` entries,
where ``P`` = floor(128 / ``VCS_PER_PORT``). Pools of one port must not
overlap and must end at or below entry 128. A pool of size 0 returns no
credits.

9.4 Switch registers
--------------------

The switch node has the registers below.

.. list-table:: Switch registers
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Reset
     - Description
   * - 0x10 + v
     - ``CREDIT_LIMIT[v]``
     - reset
     - 16
     - bits 5:0, the cap of every slice counter of VC ``v``
   * - 0x40 + s
     - ``CREDIT_DROP[s]``
     - counter
     - 0
     - credits of slice ``s`` dropped above the cap

9.5 Commit
----------

A write to ``COMMIT`` of a node answers with a write response and starts a
commit if none is in progress, and answers busy otherwise. ``STATUS`` bit 0
stays high until the core has acknowledged and the handshake has returned to
idle, which takes about six ``ring_clk`` cycles. The counters then read the
snapshot taken in the commit. If the core has acknowledged the commit before
a core reset, the snapshot holds the counters and ``STATUS`` bit 1 from
before the reset.

After a core reset, the core requests a full commit from its node. The node
starts it at the next free moment, without a write to ``COMMIT``, and marks it
full. A full commit loads every register, whatever its kind. The core keeps
``clu_ready`` or ``slc_ready`` low until a full commit has been loaded, and
acknowledges a commit that is not full without loading it while it waits.
A full commit carries the values that were in the registers when it was
staged. The node stages the full commit within four ``ring_clk`` cycles of
the assertion of ``rst_n``, or when a commit in progress ends, so a register
of the kind ``reset`` must be written before ``rst_n`` is asserted. A register of the kind ``reset`` written after that, for example
during a second core reset that the staged commit outlives, takes effect only
at the next core reset.

9.6 Resets
----------

A core reset alone (``rst_n``) empties every buffer and pipeline, zeroes every
slice credit counter and error counter, and drops ``clu_ready`` and
``slc_ready``. The ring registers keep their values. After the reset, each
node passes a full commit to its core, which then raises ``clu_ready`` and
``slc_ready``, and returns every pool's credits.

A ring reset alone (``ring_rst_n``) clears the ring transport, returns every
ring register to its reset value, drops ``ring_out_ready`` and abandons a
commit in progress. The core copies and all traffic are untouched. Because
the core answers a commit within four cycles of ``clk``, a commit that was
started a ring cycle or more before the reset has normally been loaded
already, with the values from before the reset. A full commit that the core
is still waiting for is served once the node leaves reset, and then carries
the reset values. The next ordinary commit carries only registers written
after the ring reset.

``rst_n`` and ``ring_rst_n`` must each be held low for at least 8 cycles of
their own clock. Both are synchronised inside the block. At power-up both
resets are asserted, and ``rst_n`` is released no earlier than 8 ``ring_clk``
cycles after ``ring_rst_n`` was asserted.

10 Partition ports
==================

10.1 xbar_ingress
-----------------

``u_ingress_k`` serves cluster ports ``2k`` (local port 0) and ``2k+1`` (local
port 1). Every output is registered, and every input is registered at its
first use, except the cluster inputs, which go to the port register.

.. list-table:: Ports of xbar_ingress
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and core reset synchronous to it
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - ring clock, and ring reset synchronous to it
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan
   * - ``ring_node_id``
     - in
     - 4
     - node address, tied off at the top
   * - ``clu_in_valid``, ``clu_in_flit``
     - in
     - 2, 336
     - cluster flits
   * - ``clu_credit_valid``, ``clu_credit_vc``
     - out
     - 2, 6
     - cluster credits, registered again at the top
   * - ``clu_ready``
     - out
     - 2
     - port ready, registered again at the top
   * - ``sw_req_valid``, ``sw_req_vc``
     - out
     - 16, 48
     - request for slice ``s`` of local port ``p`` at index ``8p+s``
   * - ``sw_flit_valid``, ``sw_flit_data``
     - out
     - 2, 336
     - flit to the switch, one slot for each grant, valid low for a
       dropped flit
   * - ``sw_grant_valid``, ``sw_grant_slice``, ``sw_grant_vc``
     - in
     - 2, 6, 6
     - grant for each local port
   * - ``sw_nack_valid``, ``sw_nack_vc``
     - in
     - 16, 48
     - request returned without a grant, index ``8p+s``
   * - ``sw_credit_avail``
     - in
     - 64
     - bit ``s*VCS+v``: the switch holds a credit of slice ``s`` for VC ``v``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring beat from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring beat to the next node

10.2 xbar_switch
----------------

Switch input ``i`` is cluster port ``i``. Every output is registered, and
every input is registered at its first use.

.. list-table:: Ports of xbar_switch
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - clocks and synchronous resets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan
   * - ``in_req_valid``, ``in_req_vc``
     - in
     - 64, 192
     - request of input ``i`` for slice ``s`` at index ``8i+s``
   * - ``in_flit_valid``, ``in_flit_data``
     - in
     - 8, 1344
     - flits from the ingresses
   * - ``out_grant_valid``, ``out_grant_slice``, ``out_grant_vc``
     - out
     - 8, 24, 24
     - grant to each input
   * - ``out_nack_valid``, ``out_nack_vc``
     - out
     - 64, 192
     - returned request, index ``8i+s``
   * - ``out_credit_avail``
     - out
     - 64
     - bit ``s*VCS+v``: a credit of slice ``s`` for VC ``v`` is held
   * - ``slc_flit_valid``, ``slc_flit_data``
     - out
     - 8, 1344
     - flits to the slice stations
   * - ``slc_credit_valid``, ``slc_credit_vc``
     - in
     - 8, 24
     - slice credits from the top's port registers
   * - ``slc_ready``
     - out
     - 1
     - the slice counters are loaded and count, registered at the top
       for every slice
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - in, in, out, out
     - 1, 48, 1, 48
     - ring beats
