# Pomelo-WFST

Pomelo-WFST is a lattice-generating WFST decoder block for a speech
transcription chip. Eight lanes take arcs from the graph-fetch block, a token
table of 16 banks holds the current and next frame, a link store of 24 RAMs
keeps the lattice, and every 16 frames a backward pass of four pipes prunes
the lattice against a beam and writes it through an AXI4 port to a ring in host
memory. The block is taken flat to GDS on ASAP7 at 952 ps (1.05 GHz at SS) and
is instanced sixteen times on the chip.

![routed layout](doc/images/routed.png)

The routed design: four mirrored pairs of macro columns (three link RAMs and
two token banks each, 2.16 um apart, the banks set back from the pin edge)
around their channels, the beta RAMs in a column to the west of them, and the
lanes along the west edge. The placed design is in `doc/images/placed.png`.

## Status

The whole sign-off run on the layout of 65a22a6 (run at e6438db, whose layout
is the same) ended with **SIGNOFF FAIL**: 27 checks passed and the RTL proof
could not run. Its reader of the RTL had not finished after the command's
15 minutes, because the machine was swapping under our own runs beside it (DRC
samples, the hand-off views and a mutant run). ``signoff run --only rtl`` alone
on the same commit then passed (19 of 99,489 compare points on random cycles,
whose cause is in `runs/2026-12-24-closure.rst`). The block is therefore not
yet signed off by one whole run of its final layout. The run's
figures are in `runs/signoff.csv`; the earlier whole run of c13b3d9, which
passed, is in `runs/2026-12-24-grid-clock.rst`.

`signoff/pending` keeps one of the project's own items, the mutant
survivors, which the command does not judge. DRC ran on the command's sample of
162 of the die's 806 windows in the whole run, and on four further samples
that together covered 424 windows.

A whole run needs more memory than the machine's 47 GB: the RTL proof's reader
alone peaks at about 22 GB, and the sign-off process holds up to 28 GB beside
it. The machine had 56 GB of swap files beside its memory for the run recorded
here (four jobs), and used up to 28 GB of them. At two jobs and with nothing
else running, the earlier whole run used about 10 GB of a 40 GB swap file.

RTL freeze was declared at commit 2d955da. Since then one RTL change was made,
with its reason in the commit message: the crossbar keeps a copy of each lane's
request word beside each pair of clusters (a0af448), for the setup misses of the
first whole run. The outline was fixed from that RTL at 56% starting
utilisation and 1.2 wide to 1 tall: the core is 296.08 x 245.97 um and the die
300.40 x 250.29 um (75,187 um2), which the floorplan stage sets and the
floorplan check holds.

| Target | Measured | Run, commit |
|---|---|---|
| 109,607 cells (LANES = 8), corrected from the estimate of 80,000 | 109,607 cells, 31,551 registers at synthesis; the eight clusters hold 57,039 of them, since their token banks, link stores and threading do not scale with the lanes, so LANES = 4 would give 98,201 cells for half the arc rate | `make synth`, a0af448; the specification, Size |
| 952 ps setup at SS | met in both modes at every corner; worst clk path +25.9 ps at SS | whole sign-off run, `runs/2026-12-24-closure.rst`, 65a22a6 |
| hold at SS and FF | met in both modes at every corner; worst +7.2 ps at FF | same |
| throughput 100% without bank conflicts | 100.00% (`FIGURE throughput_pct`) | bench run `workload` in the whole run of 65a22a6 |
| at least 90% during a pass | 100.00% (`FIGURE backward_throughput_pct`) | same |
| 5-cycle access, one-cycle hazard check | 128 lane-to-bank paths of exactly 5 register stages; bench assertions hold in every run | `make check_stages`, bench |
| SLVT at most 35% | 9.3% of the final layout's cells | `make check_slvt` in `make signoff`, 65a22a6 |
| 1.2 x 1 outline from 56%, die area at most 75,200 um2 | 300.40 x 250.29 um (75,188 um2 in sign-off), 56.00% starting, 61.29% placed | `make check_floorplan` and the whole run's goal, 65a22a6 |
| no control output unknown after reset | none in 2,087 clk and 400 cfg_clk cycles after reset | `make check_reset_x` in `make signoff`, 65a22a6 |
| clock arrival at most 380 ps (clk from 320 ps at SS), skew 60 ps within each clock | clk 323.3 to 374.4 ps at SS (skew 38.8) and 205.4 to 250.4 ps at FF (skew 36.6), 60 memory clock pins; cfg_clk 87.0 to 95.7 ps at SS and 53.0 to 57.6 ps at FF | `make check_clock_tree`, 65a22a6 |
| IR drop 3% | 2.36% on VDD, 1.92% on VSS | whole sign-off run of 65a22a6 |
| routing M1 to M7, DRC, LVS | global routing ends with no overflow, the router with no violation, LVS passes, DRC passes on 162 sampled windows and on four further samples (424 of 806 windows together) | `make route`, whole sign-off run and `signoff run --only drc --seed 2` to `5`, 65a22a6 |
| gate-level bench | passes on the synthesized and the final netlist (24 of 24) | whole sign-off run of 65a22a6 |
| coverage 90% of lines and branches | 100% of 1,686 lines, 99.75% of 814 branches | whole sign-off run of 65a22a6 |
| mutants | 47 of 50 caught, three survivors listed; the `reuse` case catches a 48th on that run's mutated netlist, and the other two are proved equivalent | whole sign-off runs of c13b3d9 and 65a22a6; the bench on that run's mutated netlist, `make prove-backward` |
| netlist equal to the RTL | final netlist proved equal to the synthesized netlist by the whole run; the RTL proof errored there and passed alone, with 19 of 99,489 points on random cycles (multi-operand sums that need more SAT conflicts than the command allows) | whole sign-off run of 65a22a6; `signoff run --only rtl`, 65a22a6 |

The block is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply. The sign-off run times the whole block flat.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification, the interface, unit interfaces, floorplan, design review and protocol models |
| `rtl/` | SystemVerilog, one module per file; top module `pomelo` |
| `models/` | simulation models of the three macros and the clock gate |
| `tb/` | the self-checking top-level testbench (see `tb/README.rst`) |
| `model/` | the reference model in Python and the Murphi protocol models |
| `tests/` | generated cases (`tests/cases/`, with their generator) and the model's self-check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, GDS |
| `checks/` | the project's own checks of the targets that the sign-off command does not measure |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command, Verilator, OpenROAD,
KLayout, the ASAP7 platform of the installed flow, and the tools that
`tools/README.rst` lists. `build/` is made by the flow and never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, sign-off of lock, design, bench, coverage and mutants, the layout flow through routing, the ECO and slew stages, the floorplan and scan check, the early sign-off run on the placed DEF, the routed gate against the pending list, and the equivalence proof of the final netlist |
| `make -f tb/bench.mk bench` | builds the testbench and runs every bench run |
| `make place` | synthesis, floorplan and placement, saving a database after each stage |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks; `make checks-bad` shows each failing on a bad input |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make -j3 views` | the hand-off views of the final layout in `build/views/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist with its scan chains, SPEF and both modes' SDC (about 20 minutes at three jobs) |
| `make image`, `make image_routed` | draw `doc/images/placed.png` and `doc/images/routed.png` |
| `make gds` | the flow from synthesis through scan, clock tree, routing, the ECO and slew stages to the merged GDS |
| `make model` | runs the two protocol models (outside CI, about 3 minutes) |
| `make prove-backward` | proves the two surviving mutants of the backward pipe equivalent to it (outside CI, about 2 minutes at `-j 4`) |
| `make cases` | regenerates the test cases |
| `make signoff` | rebuilds the layout and runs the whole sign-off (two jobs; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`), the own checks, the routed gate among them, and then `make views` and `check_views`; it needs about 50 GB of memory and swap together (see Status) |
| `make congestion_maps` | repeats the first global route with the old M6 cut and with full capacity, and draws both maps of M6 demand |

## Own checks

The sign-off command does not measure these targets, so `checks/` holds our own
checks, and `make checks-bad` shows each of them failing on a doctored input.

| Check | What it holds |
|---|---|
| `check_reset_x` | a four-state simulation from an all-unknown start, in which no control output stays unknown after reset |
| `check_clock_tree` | clock arrival at every flop and memory clock pin at most 380 ps and skew within each of `clk` and `cfg_clk` at most 60 ps, at SS and FF, with `clk` arrivals at SS from 320 ps, on the extracted final layout; all 60 memory clock pins on `clk`, and every flop reached by exactly one of the two clocks |
| `check_slvt` | the SLVT share of the final layout's cells at most 35% |
| `check_stages` | exactly five register stages from each lane's request register to each bank's compare register |
| `check_scan_shift`, `check_scan_chains` | a pattern shifted through every chain of the final netlist, and the chains' order against the flow's listing |
| `check_views` | the hand-off views: ports alike in the LEF, netlist, SDC and Liberty, pins on their edges in bus order, the Liberty's arcs within 5 ps of the flat block at SS and FF, and a chip-side instance meeting the port budgets; `make check_views_bad` shows each part failing |
| `check_route_gate` | the final layout against the pending list: unconstrained endpoints, constraints that match nothing, macro faults, supply pins off VDD or VSS, unrouted nets, router violations and negative slack each fail unless the row of the sign-off check that judges them is pending |
