# Cobia-XBAR

Cobia-XBAR is the request crossbar of one GPU quadrant. It takes 168-bit
flits from eight shader clusters on its south edge and delivers them to eight
L2 slices on its north edge at 1.0 GHz in ASAP7, keeping the traffic of up to
four isolated instances apart. It is built as four hardened ingress
partitions (`xbar_ingress`, two cluster ports and six 128x64 register-file
macros each), one switch partition (`xbar_switch`, request queues, a
one-iteration allocator whose slices grant round-robin and first an input
that the round-robin passed while it waited on a VC, slice credit counters
and the 8x8 crossbar) and the top (`cobia_xbar`, slice stations, credit return, the configuration
ring and both clock trees).

![Routed top, run 016, RTL before the freeze](runs/images/cobia_xbar_final.png)

The design is **not signed off**. The RTL changed again after run 021:
a port that sent two VCs to one slice was starved on the VC that it
shared with another port, since each slice kept its wait and held state
for each input and not for each VC. Each slice now keeps the VC that each
input waits on, holds an input that takes a grant on another VC while it
waits, and lets the input that took its last credit of a VC request it
after the other inputs (commits a59e4fc and 42fa7d2, run 022,
`runs/022_waits_per_vc_and_rebuild.rst`). A port waiting for a slice on a
VC waits at most three grants of each other port made while it requests
that VC, twenty-one in all, and seven while no port is held and no credit
runs out (interface section 7). Two ports that share a VC now take half
of it each where one of them also sends a second VC (a third before the
last-credit record, none before the waits per VC). Every level passes
bench, coverage and mutants on this RTL and the bench of commit efcef95.

Layout from this RTL (run 022):

- The switch now synthesizes to 48,127 cells and 6,070 um2 (43,129 cells
  and 5,524 um2 with the waits per VC alone), and the die plan, which
  sizes the ingress outline from both partitions' areas, moved the ingress
  outline from 99.360 x 162.000 um to 101.088 x
  159.300 um. The ingress was therefore built again from its floorplan,
  and reads **SIGNOFF PASS**, 27 checks passed
  (`runs/excerpts/022_xbar_ingress_signoff.txt`): setup +8.4 ps at SS (an
  output path, `flit_q[44]` to `sw_flit_data[212]`), hold +1.5 ps at SS
  and +5.7 ps at FF (a scan input), no pin over the slew limit, IR 0.23%
  and 0.23%, 59.1 mW. Its clock spread is 27.4 ps (26.9 ps in run 021),
  above the 15 ps budget and the 21.1 ps of run 009 (`signoff/pending`,
  `ingress_clock_spread`). Its own scripts pass on its placed and final
  databases (`runs/excerpts/022_own_checks.txt`).
- The switch was synthesized, floorplanned and placed from this RTL; its
  tree stage's setup repair printed no progress line in over three hours
  and was stopped when this run ended, so it has no tree database, no
  route and no sign-off on this RTL. Its figures below
  are of run 016, on the RTL before run 019's freeze, where it read
  SIGNOFF OPEN, open only on the slew limit; run 017 built it again and it
  missed setup by 12.2 ps with 2 routing markers.
- The top has not been built from this RTL. The top's figures below, and
  those of flat timing and of the top's own scripts, are of run 016, on
  the RTL before run 019's freeze, and stand only as the last layout of
  the top. That top read SIGNOFF OPEN, 28 passed, open only on levels;
  flat timing passed setup (+15.0 ps) and `clk` skew (94.9 ps) and failed
  on insertion (663.8 ps) and on hold at three port paths. A trial top
  placed on run 021's ingress views and provisional switch views passed
  the floorplan check (14 of 14) and its damaged copy failed on exactly the
  five damaged items; the flow's own top has not been checked.

Flat timing with the `ring_clk` skew across the boundaries, four-state
simulation, the top's design checks and the IR split need a top and have
not run on this RTL. Since run 017 the top's clock nets above the leaves
route on M6 and M7 and every sink is balanced at 500 ps, which no built
top has yet. The top's constraints derate the partition views' early
delays by 0.855 (run 013), since the views give each output the delay of
its latest path. The open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate. Figures of runs
before 019 are of the RTL before the freeze.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +8.4 ps (022; +4.2 ps in run 021); switch sign-off +12.1 ps (after 239 Vt swaps); top sign-off +62.1 ps; flat +15.0 ps, a credit path inside the switch (`u_credit.credit_avail_q[9]` to `g_slice[2].drop_less_q`) | ingress 022, switch, top and flat 016 |
| Hold at SS and FF | closed flat | ingress sign-off +1.5 ps at SS and +5.7 ps at FF (022; +2.5 ps at FF in run 021); switch +5.5 ps (FF); top sign-off +4.3 ps with the views' early delays derated by 0.855; flat -6.9 ps at SS on 1 endpoint, the input `slc_credit_valid[7]`, whose port budget flat timing takes at `u_ingress_2`'s `port_flit_q[118]` (512.5 ps at SS) while its register is clocked at 623.7 ps, and at FF -2.1 ps on the output `scan_out[4]` (`ring_clk`, budget at `ring_out_data[42]`; the top's sign-off takes `ring_out_data[7]`) and -1.1 ps on the same input; run 014: -0.5 ps at FF on 1 endpoint | ingress 022, switch, top and flat 016 |
| DRC and LVS | no class beyond a stock block's | every level: drc, routing and lvs pass (the top traces the partitions to their pins); the switch's route ends clean after 22 passes (17 in run 015, 3 markers left in run 012) | ingress 022, switch and top 016 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation`, 020 |
| Uniform random throughput | at least 0.55 | one VC 0.623 (0.602 at 12 VCs), every VC 0.866 (0.892) | bench `uniform`, 020 |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation`, 020 |
| Empty-VC latency | at most 14 cycles | 12, every VC of every port | bench `latency`, 020 |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 49.9% of the core by the synthesized cells with scan, 53.4% final (022); switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%), 57.3% final | 008, 009, ingress 022, switch final 016 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress 20.1% (022), switch 18.5%, top's own 0.9% (final); whole design 17.7% (016) | ingress 022, switch and top 016 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 663.8 ps at the top's `g_slice[3].port_flit_q[7]`, 8,836 of 27,698 sinks over 600 ps (run 014: 661.8 ps, 9,686 sinks; run 013: 692.1 ps, 19,794 sinks); `ring_clk` 576.8 ps; the branch to `u_ingress_0` reaches its pin at 331.4 ps at SS, against 250 ps in the plan, and sets the 550 ps budget that every other branch is padded to (traced in run 015 on run 014's top); with the clock nets above the leaves on M6 and M7 a tree-stage trial reached 254.9 ps there on the placement estimate, and the flow now aims at 500 ps (not yet built) | 016, trace 015, trial 017 |
| Skew across partition boundaries | at most 100 ps | `clk` only: `ring_clk` is measured by flat timing since run 018 and has not been (no top built since); flat `clk`: 94.9 ps, from the switch's `u_credit.base_q[305]` to the top's `g_slice[3].station_flit_q[124]` (run 014: 92.5 ps; run 013: 147.9 ps) | 016 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 251.4 ps in its own report, spread 27.4 ps (022; 26.9 ps in run 021, 29.3 ps in run 020, 251.1 ps and 43.8 ps in run 019, 241.8 ps and spread 21.1 ps in run 012, 238.6 to 240.1 ps flat in run 016); switch 261.7 ps in its own report and 259.6 ps flat, spread 42.8 ps (run 014: 266.3 ps, 264.3 ps flat, spread 44.8 ps) | ingress 022, switch and flat 016 |
| Top balance to each partition pin | within 10 ps | pin arrival plus the partition's routed latency against the 550 ps sink budget in the ECO stage's last round (extracted, SS): `u_ingress_0` +24.1 ps, `u_ingress_1` +4.3, `u_ingress_2` +3.7, `u_ingress_3` -2.2, switch -12.5; the ECO stage moves only a pin more than 40 ps off, and moved none; `u_ingress_0` is over the 10 ps target (run 014: +18.4 ps) | 016 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.23% VDD, 0.23% VSS (022); switch 0.29% and 0.26% (M5 every 4.05 um); top 2.30% and 2.43% with M8 and M9 every 10.8 um; split 2.59% (VDD) and 2.69% (VSS) against 3% | ingress 022, switch, top and split 016 |
| Workload power | reported | ingress 59.1 mW (022, bench `workload` at 0.87 flits per cycle and port), switch 27.5 mW (016, at 0.87) at 1.0 GHz, typical corner; whole design 266.8 mW with each partition at its own figure (016) | ingress 022, switch and top 016 |
| Hold buffers | at most 10% of cell area | ingress 2.6% (022), switch 4.5%, top's own 27.2% (over; 26.1% in run 014, 16.1% in run 012 before the views' derate), whole design 5.2% (016) | ingress 022, switch and top 016 |
| Synthesized cells, ingress at 8 VCs | planned 20,000, corrected | 43,795 (38,234 in run 001) | 019 |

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
