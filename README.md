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

![Routed top, run 009](runs/images/cobia_xbar_final.png)

The design is **not signed off**. Run 009 rebuilt every level from the
committed scripts, to GDS, and ran `signoff run` on each
(`runs/009_switch_45pct_and_full_rebuild.rst`).

- The ingress partition is signed off: SIGNOFF PASS, 27 checks (setup
  +19.6 ps, hold +4.0 ps at FF, drop 0.22% and 0.23%).
- The switch is built with its core at 45% of its synthesized cells, not
  the specified 50%: at 50% its global route after the repair did not
  converge (run 008). The ingress outline and the die keep the 50% plan,
  and the switch takes 4.59 um of the north strip. Its sign-off passes
  lvs, slack (setup +11.2 ps after 296 Vt swaps, hold +5.1 ps), ir and
  clocks, and stays open on routing and drc (2 router markers, 2 M4
  spacing errors at its south-west corner) and electrical (1,397 pins over
  the 320 ps slew limit at SS, up to 418 ps, whose drivers are SLVT
  already and whose buffers would need a new route).
- The top was built again on these partitions. Its sign-off passes
  setup, lvs, routing and ir (2.17% and 2.43% against 2.6%, with M8 and M9
  straps every 10.8 um; the split with the partitions passes, 2.43% and
  2.74% against 3%), and fails hold by 16.7 ps at FF on 14 scan endpoints
  between top flops, slew on 4 pins (377 ps at worst), clk port skew by
  2.6 ps (52.6 ps against 50 ps), and drc on the switch's 2 M4 spacing
  errors. Its full run read SIGNOFF FAIL, because the rows for slew and
  port skew were written after it; run again with them, those checks are
  open, so every miss of the top stands in `signoff/pending`. Its own
  flops were set 40 ps ahead of the partitions against run 008's hold
  buffers in
  front of the slice stations: those went, but the port budgets moved with
  the top flops, so the cluster inputs took the hold buffers (15.0% of
  the top's own cell area against 10%), and flat timing misses the
  boundary skew (132.0 ps against 100 ps), insertion (24,939 sinks over
  600 ps with the derate) and hold at FF (-19.1 ps, 33 endpoints). The
  next top run drops that lead.

RTL freeze is declared at commit 5c912e1, the last change to `rtl/`: the
routed partitions meet setup and hold after their Vt swaps, and no miss
of run 009 calls for an RTL change. Coverage runs in CI at every level.
The figures below come from run 009, built with the flow scripts of
commit f68957f and recorded in commit ea185dd, unless a row names an
earlier run. The open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +19.6 ps; switch sign-off +11.2 ps (after 296 Vt swaps); top sign-off +102.8 ps; flat +11.2 ps, inside the switch | 009 |
| Hold at SS and FF | closed flat | ingress sign-off +4.0 ps (FF); switch +5.1 ps (FF); top sign-off -16.7 ps at FF on 14 scan endpoints between top flops and -1.0 ps at TT on 1; flat +13.1 ps at SS, -19.1 ps at FF (33 endpoints, top flops into the switch's credit inputs and the ingresses' cluster inputs) | 009 |
| DRC and LVS | no class beyond a stock block's | ingress: DRC and LVS pass; switch: LVS passes, 2 M4 spacing errors at its south-west corner (2 router markers); top: LVS passes (partitions traced to their pins), DRC holds only the switch's 2 errors (in the 250 sampled windows of 1,247) | 009 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 50.0% of the core by the synthesized cells with scan; switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%); 53.4% and 52.4% final | 008, 009 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress 19.4%, switch 19.3%, top's own 1.2%, whole design 18.2% (final) | 009 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 661.8 ps at a switch register, 24,939 of 27,698 sinks over 600 ps; midpoints: top flops 482.9 to 558.5 ps (mean 535.5), ingresses 558.9 to 592.5 ps, switch 570.7 to 614.9 ps | 009 |
| Skew across partition boundaries | at most 100 ps | flat: 132.0 ps, from a top flop (`clu_ready[0]`) to a switch register, since the top's flops are clocked 40 ps ahead of the partitions | 009 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 241.8 ps in its own report and 238.6 to 239.9 ps in all four copies flat, spread 21.1 ps; switch 265.9 ps in its own report and 263.7 ps flat, spread 44.2 ps | 009 |
| Top balance to each partition pin | within 10 ps | flat, against the top flops' mean of 535.5 ps plus the 40 ps lead: `u_ingress_0` -7.0 ps, `u_ingress_1` +5.4, `u_ingress_2` +3.5, `u_ingress_3` -6.7, switch +9.8 (each copy's register mean) | 009 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.224% VDD, 0.229% VSS; switch 0.265% and 0.315% (M5 every 4.05 um); top 2.17% and 2.43% with M8 and M9 every 10.8 um (3.12% and 3.81% in run 008); split 2.43% (VDD) and 2.74% (VSS) against 3% | 009 |
| Workload power | reported | ingress 56.4 mW, switch 25.6 mW at 1.0 GHz (bench `workload`, typical corner); whole design 237.9 mW with each ingress at its own 56.4 mW (top run, typical corner) | 009 |
| Hold buffers | at most 10% of cell area | ingress 3.0%, switch 4.9%, top's own 15.0% (over; 23.0% in run 008), whole design 4.2% | 009 |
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
