# Pomelo-WFST

Pomelo-WFST is a lattice-generating WFST decoder block for a speech
transcription chip. Eight lanes take arcs from the graph-fetch block, a token
table of 16 banks holds the current and next frame, a link store of 24 RAMs
keeps the lattice, and every 16 frames a backward pass of four pipes prunes
the lattice against a beam and writes it through an AXI4 port to a ring in host
memory. The block is taken flat to GDS on ASAP7 at 952 ps (1.05 GHz at SS) and
is instanced sixteen times on the chip.

![routed layout](doc/images/routed.png)

The routed trial: four mirrored pairs of macro columns (three link RAMs and two
token banks each) around their channels, the beta RAMs in a column to the west
of them, and the lanes along the west edge. The placed design is in
`doc/images/placed.png`.

## Status

The design is **not signed off**. Every open item, with its figure, is in
`signoff/pending`. The first whole sign-off run (record in
`runs/2026-12-23-first-route.rst`) ran on a trial route that starts from one
edge of global-route overflow and stops after six router passes, so routing,
DRC, LVS and extraction are open, and the figures of that layout are those of
a dirty route. CI runs the flow through placement only; routing joins it once
it routes clean.

RTL freeze is declared at commit 2d955da, the last commit that changed `rtl/`.
At 56% starting utilisation and 1.2 wide to 1 tall, the core is
294.19 x 244.35 um and the die 298.51 x 248.67 um (74,230 um2). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message.

| Target | Measured | Run, commit |
|---|---|---|
| about 80,000 cells (LANES = 8) | 107,636 cells, 30,015 registers at synthesis (open); 98,201 at LANES = 4 | `make synth`, `runs/2026-12-23-area-rework.rst`, 2d955da |
| 952 ps setup at SS | -85.2 ps on the trial route, 50 endpoints (open); +29.4 ps after placement with ideal clocks; memories from a typical view (estimate) | whole sign-off run, `runs/2026-12-23-first-route.rst`, ed5eca7 |
| hold at SS and FF | met in func at every corner; -190.2 ps in shift on 44 register-port crossing endpoints (open) | same |
| throughput 100% without bank conflicts | 100.00% (`FIGURE throughput_pct`) | bench run `workload`, a9b1bcc |
| at least 90% during a pass | 100.00% (`FIGURE backward_throughput_pct`) | same |
| 5-cycle access, one-cycle hazard check | 128 lane-to-bank paths of exactly 5 register stages; bench assertions hold in every run | `make check_stages`, bench |
| SLVT at most 35% | 9.4% after placement | `make place`, 2d955da |
| 1.2 x 1 outline from 56% | 298.51 x 248.67 um, 56.02% starting, 61.12% placed | `make check_floorplan`, 2d955da with the strips of ed5eca7 |
| no control output unknown after reset | none in 2,087 clk cycles from an all-unknown start | `make check_reset_x`, 2d955da |
| insertion 320 to 380 ps, skew 60 ps | first tree 312.7 to 405.8 ps, 74.8 ps of skew, placement parasitics (open) | `make check_clock_tree` on the first tree |
| IR drop 3% | passes | whole sign-off run, ed5eca7 |
| routing M1 to M7, DRC, LVS | trial route from 1 overflow edge, 14,122 router violations after the ECO stage, 614 shorts (open) | same |
| gate-level bench | passes on the synthesized and the final netlist | same |
| coverage 90% of lines and branches | 100% of 1,685 lines, 99.75% of 814 branches | `signoff run --only coverage`, a9b1bcc |
| mutants | 47 of 50 caught, three survivors listed | `signoff run --only mutants`, a9b1bcc |
| netlist equal to the RTL | the final netlist of the trial route and the synthesized netlist proved equal to the RTL (scan_en held at 0, scan_out off) | `make equiv EQUIV_NETLIST=build/flow/final.v`, ed5eca7; CI proves the synthesized one |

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
| `make ci` | the test command: model self-check, sign-off of lock, design, bench, coverage and mutants, synthesis and placement, the floorplan and scan check, the early sign-off run on the placed DEF, and the equivalence proof |
| `make -f tb/bench.mk bench` | builds the testbench and runs every bench run |
| `make place` | synthesis, floorplan and placement, saving a database after each stage |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make checks` | the own checks; `make checks-bad` shows each failing on a bad input |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make image`, `make image_routed` | draw `doc/images/placed.png` and `doc/images/routed.png` |
| `make gds` | the flow from synthesis through scan, clock tree, routing and ECO to the merged GDS |
| `make model` | runs the two protocol models (outside CI, about 3 minutes) |
| `make cases` | regenerates the test cases |
| `make signoff` | rebuilds the layout and runs the whole sign-off and the own checks |
