====================================================================
Run 022: waits per VC and the last-credit record, partitions rebuilt
====================================================================

1 Purpose
=========

The allocator of commit f764860 (run 020) starved a port on the VC that it
shared at a slice when the same port also sent a second VC there: a slice
kept its wait and held state for each input, so a grant on the second VC
ended the wait and moved the pointer one beyond the input, and at each
credit of the shared VC the pointer stood on the other port. This run mends
the allocator, adds the bench phases that show the fault and the mutants
that the first mend left alive, and starts the layout of both partitions
again from synthesis.

2 Allocator
===========

Two changes, in two commits:

* a59e4fc: each slice keeps, for each input, the VC that it waits on. A
  refused request starts a wait on its VC, or moves it there when the slice
  has no credit of the VC waited on. Only a grant on that VC, or a grant to
  an input that does not wait, ends the wait. A round-robin grant on another
  VC holds the waiting input, as a pass of the pointer does, and the input
  keeps its place in the least-recently-served order until its wait ends.
  Held priority applies only to a request on the VC waited on.
* 42fa7d2: each slice records, for each VC, the input that took its last
  credit (a grant that found the counter at one). That input's round-robin
  requests on the VC go after every other request until it is refused on
  it or another grant of the VC is made. A second round-robin arbiter on the
  other requests runs beside the first.

The first change ended the starvation but left the port with a third of the
shared VC, because its grants on the other VC still left the pointer on its
neighbour; the second gives each port half.

.. list-table:: Flits of the shared VC, bench ``starvation``, slice 4, pace 4, 800 cycles
   :header-rows: 1

   * - Allocator
     - Port 0 (VCs 2 and 3)
     - Port 1 (VC 2)
   * - f764860
     - 26 (32 at 12 VCs)
     - 76 (70)
   * - a59e4fc
     - 38 (38)
     - 64 (64)
   * - 42fa7d2
     - 51 (51)
     - 51 (51)

The bound per wait is three grants for each other input made while the
waiting input requests the VC it waits on (twenty-one in all; two and
fourteen before), and seven with no input held and no credit run out
(specification section 5.2). A waiting input is never the last taker of the
VC it waits on, since the refusal that started its wait clears the record,
so the pointer never passes it while it requests. The six cycles from a
slice credit to a new request are now derived from the six registers on
that path. A wait that moves to another VC restarts its count, and no bound
is derived across such moves.

Uniform traffic does not run a credit counter to zero on a grant, so the
bench figures are those of run 020: uniform 0.6227 on one VC and 0.8656 on
every VC (0.6019 and 0.8924 at 12 VCs), workload 0.8715 (0.9130),
permutation 1.0, latency 12, isolation 0.05%. The reference model follows
both changes: uniform 0.620 (0.602), every VC 0.868 (0.897), most grants
while waiting 8 (bound 21), starvation 15 cycles, window sizing unchanged.
``pytest tests``: 15 passed.

3 Bench and mutants
===================

The switch's mutation sample caught 22 of 30 on a59e4fc and again on
42fa7d2 with the first forms of the new phases, against a bar of 26. The
survivors were in the new wait and record logic, where the earlier phases
never made the new state decide a grant. The starvation run now has these
phases after the earlier ones:

.. list-table:: New phases of ``starvation``
   :header-rows: 1

   * - Phase
     - Check
     - Measured (seed 1)
   * - ``mixed_share``, ports 0 and 1, slices 4 and 7, pace 4, and pace 3
       with delays up to 40 cycles
     - 40% of the shared VC each at a steady pace, 30% with delays
     - 51 and 51 flits; 48 to 57 against 74 to 84 with delays
   * - ``mixed_every_slice``, four slices at once, every port placement and
       VC
     - 45% each
     - 50 to 52 of about 102
   * - ``three_every_slice``, three ports on one VC and a fourth on the next
     - a quarter each
     - 31% to 35%
   * - ``crowd_share``, five ports on one VC and a sixth on another, every
       slice
     - a twentieth each, and the run drains
     - 12% at least (18 of 147)
   * - ``stalled_beside``, a stalled VC beside another VC of the port, every
       slice
     - 90% of the port's rate on the other VC
     - 500 of 500

Mutants caught by the new phases, in the switch's sample: the last-credit
record stuck off at slice 3, VC 5 (38 against 64 flits); the wait VC of one
input at slice 2 held at zero (27 of 148 flits among three ports); the
order bit of inputs 1 and 3 at slice 7 that never moves input 1 back (the
slice stops granting and the run does not drain); ``port_avail_q`` stuck at
one for slice 3, VC 3 (250 of 500 flits). The starvation run now takes
about 96,000 cycles, 7 to 8 s, so the watchdog default is 150,000 cycles.
The run passes at 8 and 12 VCs and over seeds 2 to 9.

.. list-table:: RTL checks, ``signoff run --only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants, all
     - Mutants, control
   * - ``xbar_switch``
     - 16 of 16
     - pass
     - 26 of 30
     - 14 of 20
   * - ``cobia_xbar``
     - 16 of 16
     - pass
     - 27 of 30
     - 18 of 20

Survivors in the switch's sample that remain: the wait VC comparison of
input 6 at slice 7 with a constant bit inverted, which only changes when a
wait moves between VCs 0 and 1; the record's refusal index with bit 1
inverted at slice 3, VC 6, which clears the record on another input's
refusal; ``core_loaded_q`` stuck at one in the switch's event counters,
which differs only for a commit that meets a core still waiting for its
full commit; and ``pointer_q[3]`` in the passed set of input 2 at slice 3,
which is always 0 (run 020).

A sweep with a third port on the second VC and several ports that also
send a second VC showed that such a port still takes less of the shared VC
than the others when more than two ports share it (16 of VC 1 against 69
for each of three other ports at slice 7, pace 2, in one trial). It is not
starved, and no phase holds it to an even share.

4 Partitions
============

The two changes add logic to every slice (a second round-robin arbiter,
the wait VC of each input, and a record for each VC). The switch now
synthesizes to 48,127 cells and 6,070 um2, against 43,129 cells and 5,524
um2 with the waits per VC alone. ``flow/scripts/sizes.tcl`` sizes the die
and the ingress outline from both partitions' synthesized areas, so the
ingress outline moved from 99.360 x 162.000 um to 101.088 x 159.300 um
(core 15,545.5 um2 against 15,536.4 um2), and the ingress was built again
from its floorplan, at seven threads, beside the switch. No flow script
changed.

The ingress ran through every stage (placement 302 s, tree 404 s, global
route 881 s, detailed route 2,053 s, ECO 2,434 s, trim 1,208 s, swap 98 s,
final 100 s). The trim stage kept 67 of 71
clock edits (48 delays, 19 size steps), took setup from -41.6 to +4.9 ps
and hold from -1.0 to +2.6 ps on its estimate, and routed again the 405
nets of the 222 cells that it touched; the swap stage then made 131 Vt
swaps, setup +8.4 ps and hold +5.3 ps on the extracted route. ``clk`` at
SS 251.4 ps, spread 27.4 ps (240.4 to 267.8 ps); before the trim the
routed clock spanned 238.5 to 267.7 ps, so the trim moved only the early
end.

``signoff run -j 5 --record signoff/xbar_ingress.toml`` reads **SIGNOFF
PASS**, 27 checks passed (``excerpts/022_xbar_ingress_signoff.txt``), on
the RTL and bench of commit efcef95:

.. list-table:: Ingress figures
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - setup, SS
     - +4.2 ps, output ``sw_flit_data[181]``
     - +8.4 ps, ``flit_q[44]`` to the output ``sw_flit_data[212]``; +15.1
       ps between registers
   * - hold
     - +2.5 ps at FF
     - +1.5 ps at SS and +5.7 ps at FF, the input ``scan_in[2]``
   * - slew, SS
     - 0 pins over, worst 0.2864 ns
     - 0 pins over, worst 0.2819 ns
   * - ``clk`` at SS, mean and spread
     - 251.0 ps, 26.9 ps
     - 251.4 ps, 27.4 ps
   * - port skew, ``clk``, SS
     - 17.2 ps
     - 16.4 ps
   * - IR drop, VDD and VSS
     - 0.30%, 0.23%
     - 0.23%, 0.23%
   * - power, ``workload``, TT
     - 59.0 mW
     - 59.1 mW
   * - cell area (sign-off)
     - 6,604.3 um2
     - 6,614.9 um2

The own scripts pass on this database (``excerpts/022_own_checks.txt``):
the floorplan check 11 of 11 on the placed and 12 of 12 on the final
database, scan shift on every chain, and the design checks (SLVT 20.1%,
hold buffers 2.6% of cell area, floorplan utilization 49.9%). The final
database is drawn in ``images/xbar_ingress_022_final.png``.

The switch was synthesized, floorplanned and placed (setup -2.7 ps on the
placement estimate, 52,602 cells). Its tree stage's setup repair started
from -42.5 ps on 323 endpoints (TNS -10.2 ns), the worst at the arrival
registers of the request queues, and printed no progress line for more
than two and a half hours; a gdb sample found it in the repair's arrival
update, waiting on its worker threads while the ingress's stages ran beside
it. A copy of the stage at two threads on the same placement, in a folder
of its own, reached the repair at the same figures (-42.538 ps, 323
endpoints) and printed no progress line in its first 15 minutes either.
Both were stopped when this run ended, so the switch has no tree database
on this RTL.

5 Not run and next steps
========================

* The switch from its tree stage: global route, detailed route, ECO, trim
  (not yet enabled for the switch), swap, final stages, views and its
  sign-off. The tree stage's setup repair needs to be traced first: the
  two-thread copy rules out the thread waits alone as its cause.
* The top built on both partitions, its sign-off, flat timing with the
  ``ring_clk`` skew across the boundaries, and the top's own scripts.
* The ingress's clock spread, 27.4 ps against the 15 ps budget, the 21.1
  ps of run 009 and the 26.9 ps of run 021 (``signoff/pending``).
* A port that sends two VCs to a slice shared by more than two ports
  still takes less of the shared VC than the others (section 3).
* Still not tested, from runs 019 and 020: the ingress's round-robin among
  VCs with a shared credit shown, and held inputs in the Murphi pipeline
  model.
