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

![Routed ingress partition, run 006](runs/images/xbar_ingress_final.png)

The design is **not signed off**. The ingress partition is: in run 006 it
was rebuilt with a 2.7 um grid and a new ECO stage, and `signoff run` ended
in SIGNOFF PASS (27 checks; setup +3.7 ps, hold +2.9 ps, drop 0.22% and
0.23%). The switch routes globally without overflow at 68% of its tracks,
but its detailed route was still at 112 markers after 21 iterations and 2.5
hours when the session ended, so it has no routed database, GDS or sign-off.
The top is routed and extracted (flow: setup +5.6 ps, hold +3.1 ps at FF) on
the switch's tree-stage abstract and an earlier ingress abstract; its full
sign-off run passes 20 checks and fails drc, lvs, ir, power and levels (no switch GDS),
macros (the earlier ingress LEF), equiv and rtl (its scan flops ahead of the
switch's scan input) and clocks (slew on
`ring_clk` leaves); record has no row yet. Flat timing has not run. The open items stand in
`signoff/pending`. The figures below come from commits 2cf3edf (ingress) and
cfbe43c (switch and top, `runs/006_switch_route_and_signoff.rst`), and from
the stage history in that record.

RTL freeze is not declared yet. No run so far has called for an RTL
change, and `rtl/` last changed in commit 5c912e1, but the switch's routed
timing and flat timing across the levels, which could still call for one,
have not run. Coverage now runs in CI at every level.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +3.7 ps; switch -105.1 ps at global route (flow estimate), not routed; top sign-off slack passes (on the switch's tree-stage views), flow +5.6 ps | 006 |
| Hold at SS and FF | closed flat | ingress sign-off +2.9 ps; top flow +3.1 ps (FF); flat timing not run, the switch has no routed netlist | 006 |
| DRC and LVS | no class beyond a stock block's | ingress: routing, DRC and LVS pass; switch not routed; top has no GDS | 006 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2 | 005 |
| Utilization in the partitions | 50% | 50.0% of the core by the synthesized cells with scan in both; ingress 53.7% final | 006 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 006 |
| SLVT share | at most 32% of cells | ingress 19.0% (final), switch 18.9% (global route), top's own 1.0%, whole design 17.5% | 006 |
| Insertion delay | at most 600 ps | top flops about 475 ps mean, 501 ps latest (routed, extracted); ingress registers behind `u_ingress_0` about 549 ps; flat figure not run | 006 |
| Skew across partition boundaries | at most 100 ps | not measured flat; from the top's and the ingress's own reports, about 75 ps between the top's flops and the registers of `u_ingress_0` | 006 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 230.7 ps routed, spread 21.8 ps; switch 250.7 ps at its tree, spread 23.5 ps | 006, 005 |
| Top balance to each partition pin | within 10 ps | after routing: `u_ingress_0` +49 ps, `u_ingress_1` +8, `u_ingress_2` -6, `u_ingress_3` -22, switch -14 ps | 006 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.22% VDD, 0.23% VSS; top not run (no switch GDS) | 006 |
| Workload power, one ingress | reported | 56.4 mW at 1.0 GHz (bench `workload`, typical corner) | 006 |
| Hold buffers | at most 10% of cell area | ingress 2.8% (final), switch 3.6% (global route), top's own 28.2%, whole design 5.0% | 006 |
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
| `make checks` | scan shift through every chain of every level, four-state reset simulation, design targets, flat timing and the IR split with the feed model, each with its damaged case |

`build/` holds every result and is never committed.
