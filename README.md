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

![Routed ingress partition, run 005](runs/images/xbar_ingress_final.png)

The design is **not signed off**. In run 005 the ingress partition was
routed, repaired on its extracted parasitics and taken through every check of
the command: 22 pass, and slack (-30.2 ps on a ring input, -19.7 ps at six
flit outputs) and the static IR drop (0.78% against its 0.4% share) stay
open. The switch, now near square, routes globally without overflow, but the
repair after global routing added 1,600 buffers and the route did not
converge again within the run, so it has no detailed route. The top is routed
(0 router violations) on the partition abstracts, the switch's taken from its
clock-tree stage; it cannot have a GDS, a full sign-off or flat timing before
the switch is routed. The open items stand in `signoff/pending`, and the
figures below come from commit 2b34411 and the stage history in
`runs/005_switch_outline_and_top_clock.rst`.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off: setup -30.2 ps on a ring input, -19.7 ps at 6 flit outputs; switch after its tree -15.2 ps; top routed and extracted +16.5 ps | 005 |
| Hold at SS and FF | closed flat | ingress sign-off +0.16 ps (FF); top routed and extracted -19.0 ps (FF), no ECO round; flat timing not run, the switch has no routed netlist | 005 |
| DRC and LVS | no class beyond a stock block's | ingress: routing, DRC and LVS pass; switch and top not run | 005 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2 | 005 |
| Utilization in the partitions | 50% | 50.0% and 49.9% of the core by the synthesized cells with scan; ingress 53.3% final, switch 57.2% after its tree | 005 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 005 |
| SLVT share | at most 32% of cells | ingress 18.2% (final), switch 18.9% (tree), top 1.1% | 005 |
| Insertion delay | at most 600 ps | top flops 475 ps mean, 494 ps latest (routed, extracted); flat figure not run | 005 |
| Skew across partition boundaries | at most 100 ps | not measured flat | |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 229.5 ps routed, spread 20.6 ps; switch 250.7 ps at its tree, spread 23.5 ps | 005 |
| Top balance to each partition pin | within 10 ps | ingress copies +17.2, -0.7, -5.9, -8.0 ps; switch within 2 ps (tree stage) | 005 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.78% VDD, 0.60% VSS; top not run | 005 |
| Workload power, one ingress | reported | 56.3 mW at 1.0 GHz (bench `workload`, typical corner) | 005 |
| Hold buffers | at most 10% of cell area | ingress 2.7% (final), switch 3.6% (tree) | 005 |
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
| `scripts/` | own checks: floorplan and scan, scan shift, four-state, design targets, flat timing |
| `doc/` | specification, interface, integration notes, review, protocol models |
| `runs/` | run table and records |
| `tests/` | model tests and the damaged inputs of the own checks |

## Use

The tools are those of the machine: OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, rumur for `make model`, and the
`signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench and mutants of every level, model tests, ingress flow through placement, early sign-off of every level, floorplan and scan check, ingress scan shift, four-state simulation |
| `make` | every level built to GDS, with partition abstracts (hours) |
| `make signoff` | every level built, then `signoff run` on each and the own scripts (hours, outside CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi protocol models (outside CI) |
| `make checks` | scan shift through every chain of every level, four-state reset simulation, design targets and flat timing, each with its damaged case |

`build/` holds every result and is never committed.
