# Cobia-XBAR

Cobia-XBAR is the request crossbar of one GPU quadrant. It takes 168-bit
flits from eight shader clusters on its south edge and delivers them to eight
L2 slices on its north edge at 1.0 GHz in ASAP7, keeping the traffic of up to
four isolated instances apart. It is built as four hardened ingress
partitions (`xbar_ingress`, two cluster ports and six 128x64 register-file
macros each), one switch partition (`xbar_switch`, request queues, a
one-iteration allocator that grants the input served least recently, slice credit counters and the 8x8 crossbar)
and the top (`cobia_xbar`, slice stations, credit return, the configuration
ring and both clock trees).

![Routed top, run 016](runs/images/cobia_xbar_final.png)

The design is **not signed off**. Every level has a GDS and a full
`signoff run` in the records, all of them from the RTL of commit 5c912e1.
Run 018 (`runs/018_rtl_repairs.rst`) changed the RTL after them: the
initial cluster credits now go ahead of head moves, and the commit link
captures the counter snapshot once per request. Both repairs pass the
bench, coverage and mutants at every level, but no level has yet been
laid out from that RTL, so every layout figure below is of the RTL before
it. Two further faults are open and not mended in the RTL: a port that
shares a VC at a slice can be passed over without end while that VC's
credits are scarce, and a flit outside the request window is not dropped
if its slice leaves the mask and returns before the flit reaches the
window (rows `switch_grant_fairness` and `mask_beyond_window` in
`signoff/pending`). The ingress comes from run 012
(`runs/012_rebuild_and_own_checks.rst`); in run 017
(`runs/017_rebuild_and_top_clock_layers.rst`) it was built again with
`make` from an empty build folder, its ECO and swap databases came out
byte-equal to run 012's, and it signed off again (SIGNOFF PASS). The
switch's figures come from run 016
(`runs/016_switch_second_repair_and_top_rebuild.rst`), on a global and
detailed route that an earlier version of `grt.tcl` made. Since run 016,
`grt.tcl` repeats the slew repair on wires scaled by 1.5 while a pin is
over (commit e8e61d8). In run 017 the switch was built on it from its
floorplan: the repair left no pin over on the scaled wires, and the
detailed route ended at its cap of 30 iterations with 2 markers (M3
spacing to VSS), so the current scripts have not yet given a clean
switch. Signed off in part (`signoff run --only
electrical,slack,routing`), that switch meets the slew limit, but misses
setup by 12.2 ps at SS on one credit path and has the 2 routing markers;
its full sign-off was not run. The top's
figures are run 016's, built on run 016's switch with every sink balanced
at 550 ps. Since run 017 the top's clock nets above the leaves route on M6
and M7, with stages of up to 80 um, and every sink is balanced at the
planned 500 ps: in a trial of the tree stage the branch to `u_ingress_0`
reached 254.9 ps on the placement estimate, against 322.3 ps before
(section 4 of the run 017 record). No top has been built on that yet.
The top's constraints derate the partition views' early delays by 0.855
(run 013), since the views give each output the delay of its latest path.

- The ingress partition is signed off: SIGNOFF PASS, 27 checks (setup
  +19.6 ps, hold +4.0 ps at FF), in run 012 and again in run 017.
- The switch is built with its core at 45% of its synthesized cells, not
  the specified 50%: at 50% its global route after the repair did not
  converge (run 008). It reads SIGNOFF OPEN, 25 passed (setup +12.1 ps
  after 239 Vt swaps, hold +5.5 ps, routing and drc pass), open only on
  electrical: 3 pins on one net over the 320 ps slew limit at SS, up to
  321.1 ps (23 pins in run 015, 229 in run 014, 1,421 in run 012); built
  again in run 017 with the current `grt.tcl`, it meets the slew limit
  but misses setup by 12.2 ps and has 2 routing markers. A
  buffer on that net with a route of only the touched nets did not
  converge (run 016).
- The top (run 016) reads SIGNOFF OPEN, 28 passed: slack (setup +62.1 ps,
  hold +4.3 ps, with the derate), clocks, electrical, drc, routing, lvs
  and ir pass; only levels is open, on the switch's verdict.

The own scripts ran in run 016 on every level. Since run 018, `make
signoff` also runs `scripts/check_floorplan.tcl` on the placed and final
database of every level, the top's keep-out and pin sides included, and
flat timing measures `ring_clk` skew across the boundaries; neither has
run yet, since no database has been built from the current files. Scan shift passes
through every chain of every level, and the four-state simulation
passes. Design checks fail on the switch's utilization (45.0%) and the
top's own hold buffers (27.2%, the cost of the views' derate). Flat
timing passes setup (+15.0 ps), the skew across the boundaries (94.9 ps)
and every partition's budget, and fails on insertion (663.8 ps with the
late derate; the branch to `u_ingress_0` alone takes about 330 ps) and on
hold at three port paths (-6.9 ps at SS on the input
`slc_credit_valid[7]`, -2.1 ps at FF on the output `scan_out[4]`), whose
port budgets flat timing takes at a register of the whole hierarchy and
the top's sign-off at one of its own. The IR split passes (2.59% on VDD
and 2.69% on VSS against 3%).

RTL freeze was declared at commit 5c912e1. The repairs of run 018
(commits 4721f20 and bad968e) change `rtl/` after it, and the two open
faults will change it again, so the freeze moves to the commit that
mends them, before the next layout. Coverage runs in CI at every
level. The ingress figures below come from run 012, and run 017 built
it again from an empty folder with the current scripts to the same
databases; the switch's, the top's and the flat figures from run 016,
with the scripts of commit 24c19a0 (since then `grt.tcl` has changed for
the switch, and the top's tree stage, clock layers and ECO budget in run
017); a row
that names an earlier run says so. The open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +19.6 ps; switch sign-off +12.1 ps (after 239 Vt swaps); top sign-off +62.1 ps; flat +15.0 ps, a credit path inside the switch (`u_credit.credit_avail_q[9]` to `g_slice[2].drop_less_q`) | 012, switch, top and flat 016 |
| Hold at SS and FF | closed flat | ingress sign-off +4.0 ps (FF); switch +5.5 ps (FF); top sign-off +4.3 ps with the views' early delays derated by 0.855; flat -6.9 ps at SS on 1 endpoint, the input `slc_credit_valid[7]`, whose port budget flat timing takes at `u_ingress_2`'s `port_flit_q[118]` (512.5 ps at SS) while its register is clocked at 623.7 ps, and at FF -2.1 ps on the output `scan_out[4]` (`ring_clk`, budget at `ring_out_data[42]`; the top's sign-off takes `ring_out_data[7]`) and -1.1 ps on the same input; run 014: -0.5 ps at FF on 1 endpoint | 012, switch, top and flat 016 |
| DRC and LVS | no class beyond a stock block's | every level: drc, routing and lvs pass (the top traces the partitions to their pins); the switch's route ends clean after 22 passes (17 in run 015, 3 markers left in run 012) | 012, switch and top 016 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation`, 019 |
| Uniform random throughput | at least 0.55 | 0.596 (0.583 at 12 VCs) | bench `uniform`, 019 |
| Isolation, change under a flooding instance | under 5% | 0.1% | bench `isolation`, 019 |
| Empty-VC latency | at most 14 cycles | 12, every VC of every port | bench `latency`, 019 |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 50.0% of the core by the synthesized cells with scan; switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%); 53.4% and 57.3% final | 008, 009, switch final 016 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress 19.4%, switch 18.5%, top's own 0.9% (final); whole design 17.7% | 012, switch and top 016 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 663.8 ps at the top's `g_slice[3].port_flit_q[7]`, 8,836 of 27,698 sinks over 600 ps (run 014: 661.8 ps, 9,686 sinks; run 013: 692.1 ps, 19,794 sinks); `ring_clk` 576.8 ps; the branch to `u_ingress_0` reaches its pin at 331.4 ps at SS, against 250 ps in the plan, and sets the 550 ps budget that every other branch is padded to (traced in run 015 on run 014's top); with the clock nets above the leaves on M6 and M7 a tree-stage trial reached 254.9 ps there on the placement estimate, and the flow now aims at 500 ps (not yet built) | 016, trace 015, trial 017 |
| Skew across partition boundaries | at most 100 ps | `clk` only: `ring_clk` is measured by flat timing since run 018 and has not been (no top built since); flat `clk`: 94.9 ps, from the switch's `u_credit.base_q[305]` to the top's `g_slice[3].station_flit_q[124]` (run 014: 92.5 ps; run 013: 147.9 ps) | 016 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 241.8 ps in its own report and 238.6 to 240.1 ps in all four copies flat, spread 21.1 ps; switch 261.7 ps in its own report and 259.6 ps flat, spread 42.8 ps (run 014: 266.3 ps, 264.3 ps flat, spread 44.8 ps) | 012, switch and flat 016 |
| Top balance to each partition pin | within 10 ps | pin arrival plus the partition's routed latency against the 550 ps sink budget in the ECO stage's last round (extracted, SS): `u_ingress_0` +24.1 ps, `u_ingress_1` +4.3, `u_ingress_2` +3.7, `u_ingress_3` -2.2, switch -12.5; the ECO stage moves only a pin more than 40 ps off, and moved none; `u_ingress_0` is over the 10 ps target (run 014: +18.4 ps) | 016 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.22% VDD, 0.23% VSS; switch 0.29% and 0.26% (M5 every 4.05 um); top 2.30% and 2.43% with M8 and M9 every 10.8 um; split 2.59% (VDD) and 2.69% (VSS) against 3% | 012, switch, top and split 016 |
| Workload power | reported | ingress 56.4 mW, switch 27.5 mW at 1.0 GHz (bench `workload`, typical corner); whole design 266.8 mW with each partition at its own figure (typical corner) | 012, switch and top 016 |
| Hold buffers | at most 10% of cell area | ingress 3.0%, switch 4.5%, top's own 27.2% (over; 26.1% in run 014, 16.1% in run 012 before the views' derate), whole design 5.2% | 012, switch and top 016 |
| Synthesized cells, ingress at 8 VCs | planned 20,000, corrected | 38,234 | 001 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, sizing in `xbar_config.vh` |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | cycle-level reference model, Murphi protocol models |
| `constraints/` | SDC for every level, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `signoff/` | sign-off configurations, locked limits, open items |
| `scripts/` | own checks: floorplan and scan, scan shift, four-state, design targets, flat timing, IR split |
| `doc/` | specification, interface, integration notes, review, protocol models |
| `runs/` | run table and records |
| `tests/` | model tests and the damaged inputs of the own checks |

## Use

The tools are those of the machine: OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, rumur for `make model`, and the
`signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants of every level, model tests, ingress flow through placement, early sign-off of every level, floorplan and scan check, ingress scan shift, four-state simulation, the IR split's damaged case |
| `make` | every level built to GDS, with partition abstracts (hours) |
| `make signoff` | every level built, then `signoff run` on each and the own scripts (hours, outside CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi protocol models (outside CI) |
| `make congestion-map-cobia_xbar` | the congestion map of a level's global route, drawn from the router's guides (also for each partition) |
| `make checks` | scan shift through every chain of every level, the floorplan check on every level's placed and final database, four-state reset simulation, design targets, flat timing and the IR split with the feed model, each with its damaged case |

`build/` holds every result and is never committed.
