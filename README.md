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

![Placed top level, run 003](runs/images/cobia_xbar_place.png)

The design is **not signed off**. Every level is synthesized and placed at
1.0 GHz. The ingress partition is routed, with GDS and abstracts, and its
sign-off run passes every check it ran but setup and hold slack (-32.0 ps,
-1.2 ps) and slew (run 004). The switch does not route yet, so the top has
not been built past placement. The open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | placed WNS: ingress -10.3 ps, switch -2.9 ps, top +68.6 ps | 002, 003 |
| Core clock after routing, ingress, extracted | 1.0 GHz | setup WNS -32.0 ps (SS), 18 outputs and 9 registers fail | 004 |
| Hold at SS and FF | closed flat | ingress alone: +9.2 ps (SS), -1.2 ps (FF); flat not run | 004 |
| DRC and LVS, ingress | clean | 0 DRC markers beyond a stock block's, LVS clean | 004 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 394.1 x 263.0 um (1.499:1) | 003 |
| Utilization in the partitions | 50% | ingress 51.4%, switch 54.7% | 002 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 11.952 um | 003 |
| SLVT share | at most 32% of cells | ingress 18.2%, switch 21.8%, top 1.8% | 002, 003 |
| Insertion delay | at most 600 ps | top not built | |
| Skew across partition boundaries | at most 100 ps | top not built | |
| Partition insertion budgets | met within 25 ps, spread 15 ps | ingress 233.4 ps for 250, spread 29.8 ps; switch 267.8 ps for 180 | 004 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | not run | |
| Hold buffers | at most 10% of cell area | ingress 2.4%, switch 5.7% before routing | 004 |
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
| `scripts/` | floorplan and scan check |
| `doc/` | specification, interface, integration notes, review, protocol models |
| `runs/` | run table and records |
| `tests/` | model tests and the damaged floorplan case |

## Use

The tools are those of the machine: OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, rumur for `make model`, and the
`signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | the test command: bench and mutants of every level, model tests, ingress flow through placement, early sign-off of every level, floorplan and scan check, ingress scan shift, four-state simulation |
| `make` | every level synthesized, floorplanned and placed, with partition abstracts |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi protocol models (outside CI) |
| `make checks` | scan shift through every chain of every level, and the four-state reset simulation |

`build/` holds every result and is never committed.
