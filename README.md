# Cobia-XBAR

Cobia-XBAR is the request crossbar of one GPU quadrant. It takes 168-bit
flits from eight shader clusters on its south edge and delivers them to eight
L2 slices on its north edge at 1.0 GHz in ASAP7, keeping the traffic of up to
four isolated instances apart. It is built as four hardened ingress
partitions (`xbar_ingress`, two cluster ports and six 128x64 register-file
macros each), one switch partition (`xbar_switch`, request queues, a
one-iteration allocator whose slices grant round-robin and give a VC's last
two credits to the input served least recently on that VC, slice credit
counters and the 8x8 crossbar) and the top (`cobia_xbar`, slice stations,
credit return, the configuration ring and both clock trees).

![Routed top, run 016, RTL before the freeze](runs/images/cobia_xbar_final.png)

## Status

The design is **not signed off**. The RTL is that of commit a3de7b8 and the
testbench that of commit 53aaf04 (record `runs/023_last_credit_order.rst`).
No level is signed off on this RTL: the ingress was built to GDS and fails
sign-off on two items, the switch was placed, and the top was not built.

- RTL and bench: every level passes `signoff run --only
  lock,design,bench,coverage,mutants` on this RTL (run 023): switch
  mutants 27 of 30 and 16 of 20, top 27 of 30 and 19 of 20, ingress 26 of
  30 and 18 of 20; every bench run passes at 8 and 12 VCs with the figures
  below. A port that sends three VCs to one slice
  beside ports that share two of them delivers each of its VCs (bench
  `starvation`, phase `three_vc_share`: at least 23 flits of each VC from
  each port in 1,500 cycles at every slice, at 8 and 12 VCs; port 5 sent 0
  of 72 flits of VC 1 at slice 4 with this bench on commit b785f8c).
- Switch: synthesized (53,510 cells, 6,965.8 um2), floorplanned and placed
  from this RTL: setup -29.4 ps after placement (TNS -899.2 ps,
  57,866 cells, slow corner, placement estimate), from
  `g_queue[20].u_queue.vc_q[2]` through the allocator to
  `u_credit.credit_avail_q[42]`, against -2.7 ps for run 022's allocator
  at the same point (`runs/excerpts/023_xbar_switch_place.txt`). Its tree
  stage reached its setup repair at -173.2 ps on 335 endpoints, the worst at
  the enable of the crossbar's clock gate for slice 2, and the repair
  printed no progress in about 25 minutes and was stopped. It has no route or
  sign-off on this RTL; its last finished layout is run 016's, on the RTL
  before run 019's freeze.
- Ingress: the ingress RTL is unchanged since run 019, but each switch
  area moves the die plan and with it the ingress outline (102.816 x
  156.600 um on commits 983e3e7 and a3de7b8). The ingress was built again
  on that outline to GDS (run 023, tree stage of commit 0796583, trim stage
  of commit 860771b) and reads **SIGNOFF FAIL**, 25 passed, failed on
  clocks and routing (`runs/excerpts/023_xbar_ingress_signoff.txt`): one
  register clock pin at 60.047 ps of slew at TT against 60 ps
  (`g_port[0].u_port.u_buffer.flit_q[111]`), and one M4 spacing marker
  between VDD and net `_02746_` at (20.523, 52.635) um. Setup +5.9 ps and
  hold +12.5 ps at SS, hold +5.6 ps at FF, IR 0.23% and 0.23%, 58.8 mW. Its
  clock spread is 29.9 ps (250.0 to 279.9 ps at SS, own report), worse
  than the 27.4 ps of run 022 and the 15 ps budget; it was 16.8 ps at the
  tree stage on the placement estimate and 24.9 ps at global route. Its own
  scripts pass (`runs/excerpts/023_own_checks.txt`). The last ingress that
  read SIGNOFF PASS is run 022's (RTL of commit efcef95, outline 101.088 x
  159.300 um).
- Top: not built on any RTL after run 016, whose figures below stand only
  as the last layout of the top. Flat timing, the `ring_clk` skew across
  the partition boundaries, the floorplan check on the flow's own top, the
  four-state simulation, the top's design checks and the IR split have not
  run on this RTL.

Every ECO, trim and swap stage is part of the build (`flow/flow.mk`); no
ECO script or patch stands outside it. The open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate. Figures of runs
before 019 are of the RTL before the freeze.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | on commit a3de7b8: switch placement -29.4 ps (estimate), ingress sign-off +5.9 ps (sign-off FAIL on other items); earlier: ingress +8.4 ps (022; +4.2 ps in run 021); switch sign-off +12.1 ps (after 239 Vt swaps); top sign-off +62.1 ps; flat +15.0 ps, a credit path inside the switch (`u_credit.credit_avail_q[9]` to `g_slice[2].drop_less_q`) | 023; ingress 022, switch, top and flat 016 |
| Hold at SS and FF | closed flat | ingress on a3de7b8 +12.5 ps at SS and +5.6 ps at FF (023); ingress sign-off +1.5 ps at SS and +5.7 ps at FF (022; +2.5 ps at FF in run 021); switch +5.5 ps (FF); top sign-off +4.3 ps with the views' early delays derated by 0.855; flat -6.9 ps at SS on 1 endpoint, the input `slc_credit_valid[7]`, whose port budget flat timing takes at `u_ingress_2`'s `port_flit_q[118]` (512.5 ps at SS) while its register is clocked at 623.7 ps, and at FF -2.1 ps on the output `scan_out[4]` (`ring_clk`, budget at `ring_out_data[42]`; the top's sign-off takes `ring_out_data[7]`) and -1.1 ps on the same input; run 014: -0.5 ps at FF on 1 endpoint | 023; ingress 022, switch, top and flat 016 |
| DRC and LVS | no class beyond a stock block's | ingress on a3de7b8: drc and lvs pass, routing fails on one M4 spacing marker between VDD and `_02746_` after the trim stage's reroute (023); every level: drc, routing and lvs pass (the top traces the partitions to their pins); the switch's route ends clean after 22 passes (17 in run 015, 3 markers left in run 012) | 023; ingress 022, switch and top 016 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation`, 023 |
| Uniform random throughput | at least 0.55 | one VC 0.623 (0.602 at 12 VCs), every VC 0.866 (0.892) | bench `uniform`, 023 |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation`, 023 |
| Empty-VC latency | at most 14 cycles | 12, every VC of every port | bench `latency`, 023 |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 49.9% of the core by the synthesized cells with scan, 53.4% final (022); switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%), 57.3% final | 008, 009, ingress 022, switch final 016 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress on a3de7b8 19.6% (023); ingress 20.1% (022), switch 18.5%, top's own 0.9% (final); whole design 17.7% (016) | 023; ingress 022, switch and top 016 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 663.8 ps at the top's `g_slice[3].port_flit_q[7]`, 8,836 of 27,698 sinks over 600 ps (run 014: 661.8 ps, 9,686 sinks; run 013: 692.1 ps, 19,794 sinks); `ring_clk` 576.8 ps; the branch to `u_ingress_0` reaches its pin at 331.4 ps at SS, against 250 ps in the plan, and sets the 550 ps budget that every other branch is padded to (traced in run 015 on run 014's top); with the clock nets above the leaves on M6 and M7 a tree-stage trial reached 254.9 ps there on the placement estimate, and the flow now aims at 500 ps (not yet built) | 016, trace 015, trial 017 |
| Skew across partition boundaries | at most 100 ps | `clk` only: `ring_clk` is measured by flat timing since run 018 and has not been (no top built since); flat `clk`: 94.9 ps, from the switch's `u_credit.base_q[305]` to the top's `g_slice[3].station_flit_q[124]` (run 014: 92.5 ps; run 013: 147.9 ps) | 016 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress on a3de7b8 (023, sign-off FAIL): tree stage 256.4 ps, spread 16.8 ps (placement estimate), 32.5 ps on the extracted routes after the ECO stage (245.9 to 278.4 ps), 258.9 ps and spread 29.9 ps final (250.0 to 279.9 ps); ingress signed off: 251.4 ps in its own report, spread 27.4 ps (022; 26.9 ps in run 021, 29.3 ps in run 020, 251.1 ps and 43.8 ps in run 019, 241.8 ps and spread 21.1 ps in run 012, 238.6 to 240.1 ps flat in run 016); switch 261.7 ps in its own report and 259.6 ps flat, spread 42.8 ps (run 014: 266.3 ps, 264.3 ps flat, spread 44.8 ps) | 023; ingress 022, switch and flat 016 |
| Top balance to each partition pin | within 10 ps | pin arrival plus the partition's routed latency against the 550 ps sink budget in the ECO stage's last round (extracted, SS): `u_ingress_0` +24.1 ps, `u_ingress_1` +4.3, `u_ingress_2` +3.7, `u_ingress_3` -2.2, switch -12.5; the ECO stage moves only a pin more than 40 ps off, and moved none; `u_ingress_0` is over the 10 ps target (run 014: +18.4 ps) | 016 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress on a3de7b8 0.23% VDD, 0.23% VSS (023); ingress 0.23% VDD, 0.23% VSS (022); switch 0.29% and 0.26% (M5 every 4.05 um); top 2.30% and 2.43% with M8 and M9 every 10.8 um; split 2.59% (VDD) and 2.69% (VSS) against 3% | 023; ingress 022, switch, top and split 016 |
| Workload power | reported | ingress on a3de7b8 58.8 mW (023); ingress 59.1 mW (022, bench `workload` at 0.87 flits per cycle and port), switch 27.5 mW (016, at 0.87) at 1.0 GHz, typical corner; whole design 266.8 mW with each partition at its own figure (016) | 023; ingress 022, switch and top 016 |
| Hold buffers | at most 10% of cell area | ingress on a3de7b8 2.7% (023); ingress 2.6% (022), switch 4.5%, top's own 27.2% (over; 26.1% in run 014, 16.1% in run 012 before the views' derate), whole design 5.2% (016) | 023; ingress 022, switch and top 016 |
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
