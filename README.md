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

![Routed top, run 008](runs/images/cobia_xbar_final.png)

The design is **not signed off**. Every level has a GDS and a full
`signoff run` from run 007. The ingress partition is signed off (run 006:
SIGNOFF PASS, 27 checks; setup +3.7 ps, hold +2.9 ps, drop 0.22% and
0.23%). The switch's last routed build is that of run 007, with its
detailed route capped at 14 iterations and no repair after placement's:
its sign-off is open on routing, drc and lvs (157 router markers, 22
shorts), slack (setup -212.2 ps, hold -6.1 ps), electrical (slew) and ir
(0.51% against 0.4%). Run 008 gave the switch M5 straps every 4.05 um
(the flow's own analysis: 0.33% against 0.43% on one placement) and
repair at global route, but at 50% utilization its global route after the
repair did not converge, neither from scratch nor on the changed nets
alone, with M5 every 2.7 or 4.05 um. With its core sized at 45% of the
synthesized cells instead, the repaired switch routed globally without
overflow (setup -1.3 ps, hold +5.3 ps on global-route parasitics) and in
detail with 2 markers left after 28 passes (not extracted or signed off);
that size would change the ingress outline too, and the choice is open
(`runs/008_switch_grid_and_top_fixes.rst`).
The top was built again in run 008 on the switch's views of run 007, with
the rows beside the partitions that no strap reached left empty, long
`ring_clk` sinks on buffer chains and the clk root without the tree
builder's long-wire buffers. A partial sign-off run (ir, clocks, slack,
electrical) passes clocks and electrical, fails slack by 3.9 ps of hold on
2 scan endpoints, and reads 3.12% (VDD) and 3.81% (VSS) of drop against
2.6%, now at the ingress supply pins (the north strip, 8.8% in run 007,
reads 0.9%); with M8 and M9 straps every 10.8 um added to that top,
sign-off's own drop script read 1.99% and 2.39%, so the grid now has them,
but no top has been routed with it. Flat
timing of run 007: setup -212.2 ps inside the switch, hold -3.2 ps (SS)
and -11.2 ps (FF) at the cluster inputs, insertion up to 612.6 ps against
600 ps, skew 89.5 ps. The open items stand in `signoff/pending`. The
figures below come from commit 2cf3edf (ingress), from the commit that
adds `runs/007_switch_gds_and_top_rebuild.rst` (switch, flat timing) and
from the commit that adds `runs/008_switch_grid_and_top_fixes.rst` (top,
run 008).

RTL freeze is not declared. The switch's credit unit misses setup by up to
212 ps without repair; the repair at global route closes it on
global-route parasitics (+20.1 ps in run 008), but no repaired switch has
been routed yet. `rtl/` last changed in commit 5c912e1, and coverage runs
in CI at every level.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +3.7 ps; switch sign-off -212.2 ps (no repair after global route); top sign-off +88.1 ps (run 007), +95.6 ps (run 008, slack only); flat -212.2 ps, inside the switch | 006, 007, 008 |
| Hold at SS and FF | closed flat | ingress sign-off +2.9 ps; switch -6.1 ps (FF); top sign-off +2.4 ps (FF, run 007), -3.9 ps (TT) and -3.1 ps (FF) on 2 scan endpoints (run 008, slack only); flat -3.2 ps at SS (3 endpoints) and -11.2 ps at FF (664 endpoints, cluster inputs into the ingresses) | 006, 007, 008 |
| DRC and LVS | no class beyond a stock block's | ingress: DRC and LVS pass; switch: 10 M4 spacing errors, 22 shorts; top: LVS passes (partitions traced to their pins), DRC has only the switch's errors (8 of them in the sampled windows) | 006, 007 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2 | 005 |
| Utilization in the partitions | 50% | 50.0% (ingress) and 49.9% (switch) of the core by the synthesized cells with scan; 53.7% and 57.2% final | 006, 007 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 007 |
| SLVT share | at most 32% of cells | ingress 19.0%, switch 18.9%, top's own 1.0%, whole design 17.7% (final) | 007 |
| Insertion delay | at most 600 ps | flat: 612.6 ps at the register-file clock pins of `u_ingress_0`, 2,440 of 27,698 sinks over 600 ps; top flops 517 to 555 ps | 007 |
| Skew across partition boundaries | at most 100 ps | flat: 89.5 ps, switch register to a register file of `u_ingress_0` | 007 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 230.7 ps in its own report and 227.4 to 229.0 ps in all four copies flat, spread 21.8 ps; switch 244.3 ps in its own report but 185.4 ps flat (not explained), spread 26.7 ps | 007 |
| Top balance to each partition pin | within 10 ps | after the ECO rebalance: `u_ingress_0` +17.9 ps, `u_ingress_1` -7.2, `u_ingress_2` -0.4, `u_ingress_3` +5.8, switch -6.3, against the top flops' mean of 543.4 ps (run 007); run 008: pins 331.0 to 341.0 ps against targets of 324.5 ps (ingress) and 310.9 ps (switch) | 007, 008 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.22% VDD, 0.23% VSS; switch 0.51% and 0.51% (over its share, 5.4 um straps); top 3.12% VDD, 3.81% VSS (over its share, at the ingress supply pins; 8.84% in run 007, in the row above the switch); split of run 007 9.35% and 4.32% against 3% | 006, 007, 008 |
| Workload power | reported | ingress 56.4 mW, switch 26.0 mW at 1.0 GHz (bench `workload`, typical corner); whole design 264.4 mW with each ingress at its own 56.4 mW (top run, typical corner) | 006, 007 |
| Hold buffers | at most 10% of cell area | ingress 2.8%, switch 3.6%, top's own 23.0% (over), whole design 4.5% | 007, 008 |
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
