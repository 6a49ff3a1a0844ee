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

![Routed top, run 014](runs/images/cobia_xbar_final.png)

The design is **not signed off**. Every level has a GDS and a full
`signoff run`. The ingress comes from run 012
(`runs/012_rebuild_and_own_checks.rst`), in which every level was built
again with `make` from an empty build folder; in run 015 its ECO stage ran
again with the current scripts and gave a byte-equal database, so every
ingress stage is up to date. The switch comes from run 015
(`runs/015_switch_slew_scale_and_flat_hold.rst`): its slew is repaired at
global route on wires scaled by 1.5. `grt.tcl` now repairs it a second
time after the incremental route; a route built so left 3 pins over the
limit after extraction (up to 321.1 ps), but the switch's later stages and
sign-off have not run on it. The top comes from run 014
(`runs/014_switch_slew_at_grt_and_pin_budget.rst`) and was built on run
014's switch: it balances its partition pins to the fixed 550 ps budget
and every one of its own registers in its ECO stage. `make` builds the top
again on run 015's switch, which has not been run. The top's constraints derate the partition
views' early delays by 0.855 (run 013), since the views give each output
the delay of its latest path.

- The ingress partition is signed off: SIGNOFF PASS, 27 checks (setup
  +19.6 ps, hold +4.0 ps at FF).
- The switch is built with its core at 45% of its synthesized cells, not
  the specified 50%: at 50% its global route after the repair did not
  converge (run 008). It reads SIGNOFF OPEN, 25 passed (setup +10.1 ps
  after 248 Vt swaps, hold +6.0 ps, routing and drc pass), open only on
  electrical: 23 pins on 7 nets over the 320 ps slew limit at SS, up to
  398.3 ps (229 pins in run 014, 1,421 in run 012).
- The top (run 014, on run 014's switch) reads SIGNOFF OPEN, 28 passed:
  slack (setup +70.4 ps, hold +0.4 ps, with the derate), clocks,
  electrical, drc, routing, lvs and ir pass; only levels is open, on the
  switch's verdict.

The own scripts ran on the run 014 switch and top and the run 012
ingress; on the run 015 switch, its design checks and scan shift ran. Scan shift passes through every chain of every level, and the
four-state simulation passes (run 012). Design checks fail on the
switch's utilization (45.0%) and the top's own hold buffers (26.1%, the
cost of the views' derate). Flat timing passes setup, hold at SS, the
skew across the boundaries (92.5 ps, 147.9 ps in run 013) and every
partition's budget, and fails on insertion (661.8 ps with the late
derate; the top's own registers end at 565.2 to 615.8 ps at SS, and the
branch to `u_ingress_0` alone takes 326.6 ps) and on one hold path at FF
(-0.5 ps, the output `scan_out[4]`, whose port budget flat timing takes
at a register clocked 66.4 ps later than the one the top's sign-off
takes). The IR split passes (2.49% on VDD and 2.71% on VSS against
3%).

RTL freeze is declared at commit 5c912e1, the last change to `rtl/`: the
routed partitions meet setup and hold after their Vt swaps, and no miss
of runs 009 to 015 calls for an RTL change. Coverage runs in CI at every
level. The ingress figures below come from run 012, and its stages are up
to date with the current scripts (run 015); the switch's from run 015,
with the scripts of commit b380f28; the top's and the flat figures from
run 014, with the scripts of commit 588dc87 and run 014's switch; a row
that names an earlier run says so. The open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run that produced it (records in `runs/`). The
register file has a typical-only Liberty, derated by 10% for the slow and
fast corners, so every timing figure of the ingress, the top and flat
timing that passes through a register file is an estimate.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | ingress sign-off +19.6 ps; switch sign-off +10.1 ps (after 248 Vt swaps); top sign-off +70.4 ps; flat +8.3 ps, a credit path inside the switch (`u_credit.credit_avail_q[7]` to `port_avail_q[23]`) | 012, switch 015, top and flat 014 (run 014's switch) |
| Hold at SS and FF | closed flat | ingress sign-off +4.0 ps (FF); switch +6.0 ps (FF); top sign-off +0.4 ps with the views' early delays derated by 0.855; flat +11.8 ps at SS and -0.5 ps at FF on 1 endpoint, the output `scan_out[4]` from `ring_in_data_q[26]` (`ring_clk`), whose port budget flat timing takes at `ring_out_data[42]` (286.1 ps at FF) and the top's sign-off at `ring_out_data[7]` (219.7 ps); run 013: -1.9 ps at FF on 14 endpoints and -4.8 ps at SS on 2 | 012, switch 015, top and flat 014 |
| DRC and LVS | no class beyond a stock block's | every level: drc, routing and lvs pass (the top traces the partitions to their pins); the switch's route ends clean after 17 passes (22 in run 014, 3 markers left in run 012) | 012, switch 015, top 014 |
| Permutation throughput | 1.0 flit per cycle and port | 1.000 | bench `permutation` |
| Uniform random throughput | at least 0.55 | 0.623 | bench `uniform` |
| Isolation, change under a flooding instance | under 5% | 0.05% | bench `isolation` |
| Empty-VC latency | at most 14 cycles | 12 | bench `latency` |
| Outline | about 1.5:1, long edges north and south | 423.504 x 282.420 um (1.4996:1), 119,605 um2, from the 50% plan; north strip 15.6 um with the switch at 45% | 009 |
| Utilization in the partitions | 50% | ingress 50.0% of the core by the synthesized cells with scan; switch 45.0% (as built, against 50%: its repaired global route did not converge at 50% or 47%); 53.4% and 57.4% final | 008, 009, switch final 015 |
| Channels between partitions | at most 12 um | 12.000, 11.976, 12.000 um between ingresses, 11.892 um below the switch | 009 |
| SLVT share | at most 32% of cells | ingress 19.4%, switch 18.5%, top's own 0.9% (final); whole design 17.8% with run 014's switch (18.8%) | 012, switch 015, top 014 |
| Insertion delay | at most 600 ps | flat, late arrival with the 5% derate: 661.8 ps at the top's `g_slice[3].station_flit_q[41]`, 9,686 of 27,698 sinks over 600 ps; arrivals at SS: top flops 565.2 to 615.8 ps, ingress copies 533.2 to 576.7 ps, switch 523.3 to 568.1 ps (run 013: 692.1 ps, 19,794 sinks); the branch to `u_ingress_0` reaches its pin at 326.6 ps, against 250 ps in the plan, and sets the 550 ps budget that every other branch is padded to (traced in run 015) | 014, trace 015 |
| Skew across partition boundaries | at most 100 ps | flat: 92.5 ps, from the switch's `u_credit.less_q[6]` to the top's `g_slice[3].station_flit_q[41]` (run 013: 147.9 ps) | 014 |
| Partition insertion budgets | 250 ps each, met within 25 ps, spread 15 ps | ingress 241.8 ps in its own report and 238.6 to 240.1 ps in all four copies flat, spread 21.1 ps; switch 262.8 ps in its own report, spread 42.8 ps (run 014: 266.3 ps, 264.3 ps flat, spread 44.8 ps) | 012, switch 015, flat 014 |
| Top balance to each partition pin | within 10 ps | pin arrival plus the partition's routed latency against the 550 ps sink budget in the ECO stage's last round (extracted, SS): `u_ingress_0` +18.4 ps, `u_ingress_1` +9.0, `u_ingress_2` +2.9, `u_ingress_3` -4.1, switch -11.0; the ECO stage moves only a pin more than 40 ps off, and moved none; the top's own registers end at a mean of 592.7 ps | 014 |
| Static IR drop | 3% per rail (0.4% partition, 2.6% top) | ingress 0.22% VDD, 0.23% VSS; switch 0.29% and 0.27% (M5 every 4.05 um; 0.27% and 0.28% in run 014); top 2.22% and 2.43% with M8 and M9 every 10.8 um; split 2.49% (VDD) and 2.71% (VSS) against 3% with run 014's switch | 012, switch 015, top and split 014 |
| Workload power | reported | ingress 56.4 mW, switch 27.4 mW at 1.0 GHz (bench `workload`, typical corner); whole design 265.6 mW with each partition at its own figure (top run on run 014's switch at 26.4 mW, typical corner) | 012, switch 015, top 014 |
| Hold buffers | at most 10% of cell area | ingress 3.0%, switch 4.5%, top's own 26.1% (over; 16.1% in run 012 before the views' derate), whole design 5.2% with run 014's switch | 012, switch 015, top 014 |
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
