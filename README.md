# Cobia-XBAR

Cobia-XBAR is the request crossbar of one GPU quadrant. It takes 168-bit
flits from eight shader clusters on its south edge and delivers them to eight
L2 slices on its north edge at 1.0 GHz in ASAP7, keeping the traffic of up to
four isolated instances apart. It is built as four hardened ingress
partitions (`xbar_ingress`, two cluster ports and six 128x64 register-file
macros each), one switch partition (`xbar_switch`, request queues, a
one-iteration iSLIP allocator, slice credit counters and the 8x8 crossbar)
and the top (`cobia_xbar`, slice stations, credit return, the configuration
ring and both clock trees).

![Routed top, run 013](runs/images/cobia_xbar_final.png)

The design is **not signed off**. Every level has a GDS and a full
`signoff run`. The partitions come from run 012
(`runs/012_rebuild_and_own_checks.rst`), in which every level was built
again with `make` from an empty build folder and repeated run 011. The top
comes from run 013 (`runs/013_view_derate_and_switch_slew.rst`), which
derates the partition views' early delays by 0.855 in the top's
constraints: the views give each output the delay of its latest path, and
flat timing read every partition output 18.4 to 23.6 ps earlier than the
top did at FF.

- The ingress partition is signed off: SIGNOFF PASS, 27 checks (setup
  +19.6 ps, hold +4.0 ps at FF).
- The switch is built with its core at 45% of its synthesized cells, not
  the specified 50%: at 50% its global route after the repair did not
  converge (run 008). It reads SIGNOFF OPEN, 24 passed (setup +8.9 ps
  after 302 Vt swaps, hold +4.8 ps, drc passes), open on routing (3 M3
  spacing markers at its south-west corner) and electrical (1,421 pins
  over the 320 ps slew limit at SS, up to 478.9 ps). A slew repair at
  placement sized from the extracted wires (run 013 trial) left 3 nets
  over the limit at global route, but its detailed route converged far
  more slowly than run 012's and was stopped.
- The top reads SIGNOFF OPEN, 28 passed: slack (setup +88.9 ps, hold
  +0.1 ps, with the derate), clocks, electrical, drc, routing, lvs and ir
  pass; only levels is open, on the switch's verdict.

The own scripts ran on the run 013 top and the run 012 partitions. Scan
shift passes through every chain of every level and the four-state
simulation passes (run 012). Design checks fail on the switch's
utilization (45.0%) and the top's own hold buffers (26.6%, from 16.1% in
run 012, the cost of the derate). Flat timing fails on hold (-1.9 ps at
FF on 14 endpoints, from -17.5 ps on 1,346, and -4.8 ps at SS on 2), on
insertion (692.1 ps) and on skew (147.9 ps): the ECO stage's pin
balancing moved the switch's clock pin 72.7 ps later. The IR split
passes (2.40% on VDD and 2.74% on VSS against 3%).

RTL freeze is declared at commit 5c912e1, the last change to `rtl/`: the
routed partitions meet setup and hold after their Vt swaps, and no miss
of runs 009 to 013 calls for an RTL change. Coverage runs in CI at every
level. The partitions' figures below come from run 012, built with the
flow scripts and constraints of commit f3c930b; the top's and the flat
figures from run 013, with the top's constraints of commit db55d71 and
the same flow scripts; a row that names an earlier run says so. The
open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +19.6 ps; switch sign-off +8.9 ps (after 302 Vt swaps); top sign-off +88.9 ps; flat +8.9 ps, a credit path inside the switch (`u_credit.credit_avail_q[47]` to `port_avail_q[13]`) | 012, top and flat 013 |
| Hold at SS and FF | closed flat | ingress sign-off +4.0 ps (FF); switch +4.8 ps (FF); top sign-off +0.1 ps with the views' early delays derated by 0.855; flat -1.9 ps at FF on 14 endpoints (TNS -14.4 ps), `u_ingress_1` and `u_ingress_2` port buffers into the switch's `u_crossbar.in_data_q`, and -4.8 ps at SS on 2 (`clu_in_flit[1170]` and `[1171]` into `u_ingress_3`), both after the ECO moved those partitions' clock pins later; run 012 without the derate: -17.5 ps at FF on 1,346 endpoints | 013 |
| DRC and LVS | no class beyond a stock block's | ingress and top: drc, routing and lvs pass (the top traces the partitions to their pins); switch: lvs and drc pass, routing open on 3 M3 spacing markers at its south-west corner | 012, top 013 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 50.0% of the core by the synthesized cells with scan; switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%); 53.4% and 52.4% final | 008, 009 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress 19.4%, switch 19.4%, top's own 0.9%, whole design 17.9% (final) | 012, top 013 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 692.1 ps at the switch's `u_crossbar.g_output[3].data_q[146]`, 19,794 of 27,698 sinks over 600 ps; arrivals at SS: top flops 495.6 to 615.5 ps, ingress copies 544.2 to 605.0 ps, switch 598.4 to 643.5 ps (run 012: 651.0 ps, 4,960 sinks) | 013 |
| Skew across partition boundaries | at most 100 ps | flat: 147.9 ps, from the top's `g_slice[3].station_valid_q` to the switch's `u_crossbar.g_output[3].data_q[146]` (run 012: 106.9 ps) | 013 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 241.8 ps in its own report and 238.6 to 240.0 ps in all four copies flat, spread 21.1 ps; switch 267.2 ps in its own report and 265.0 ps flat, spread 45.1 ps | 012, flat 013 |
| Top balance to each partition pin | within 10 ps | pin arrival plus the partition's routed latency against the top's sink mean of 591.7 ps (final report, SS): `u_ingress_0` -17.1 ps, `u_ingress_1` -36.1, `u_ingress_2` -34.9, `u_ingress_3` +3.8, switch +23.1; the ECO stage moves only a pin more than 40 ps off (run 010), and in run 013 it moved the switch 72.7 ps for a gap of 50.2 ps | 013 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.22% VDD, 0.23% VSS; switch 0.26% and 0.31% (M5 every 4.05 um); top 2.14% and 2.43% with M8 and M9 every 10.8 um; split 2.40% (VDD) and 2.74% (VSS) against 3% | 012 |
| Workload power | reported | ingress 56.4 mW, switch 25.6 mW at 1.0 GHz (bench `workload`, typical corner); whole design 264.7 mW with each ingress at its own 56.4 mW (top run, typical corner) | 012, top 013 |
| Hold buffers | at most 10% of cell area | ingress 3.0%, switch 4.9%, top's own 26.6% (over; 16.1% in run 012 before the views' derate), whole design 5.2% | 012, top 013 |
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
| `make checks` | scan shift through every chain of every level, four-state reset simulation, design targets, flat timing and the IR split with the feed model, each with its damaged case |

`build/` holds every result and is never committed.
