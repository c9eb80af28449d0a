# Pomelo-WFST

Pomelo-WFST is a lattice-generating WFST decoder block for a speech
transcription chip. Eight lanes take arcs from the graph-fetch block, a token
table of 16 banks holds the current and next frame, a link store of 24 RAMs
keeps the lattice, and every 16 frames a backward pass of four pipes prunes
the lattice against a beam and writes it through an AXI4 port to a ring in host
memory. The block is taken flat to GDS on ASAP7 at 952 ps (1.05 GHz at SS) and
is instanced sixteen times on the chip.

![placed layout](doc/images/placed.png)

The placed design: four mirrored pairs of macro columns (three link RAMs and
two token banks each) around their channels, the beta RAMs in a column to the
west of them, and the lanes along the west edge.

## Status

The design is **not signed off**. The RTL, testbench, reference model,
protocol models, constraints and the flow through placement are in place;
clock tree, scan stitching, routing, GDS and a whole sign-off run are not.
The RTL is not frozen.

| Target | Measured | Run, commit |
|---|---|---|
| 952 ps setup at SS | +20.7 ps after placement, ideal clocks, memories from a typical view (estimate) | `make place`, placed run of 2026-12-23, see `runs/` |
| hold at SS and FF | -2.1 ps after placement at SS, ideal clocks; FF not run | same |
| throughput 100% without bank conflicts | 100.00% (`FIGURE throughput_pct`) | `signoff run --only lock,design,bench`, bench run `workload` |
| at least 90% during a pass | 100.00% (`FIGURE backward_throughput_pct`) | same |
| about 80,000 cells | 206,351 cells at synthesis (open) | `make synth`, `runs/2026-12-23-placed-first-rtl.rst` |
| SLVT at most 35% | 8.6% after placement (no own script yet) | placed run |
| 1.2 x 1 outline from 56% | 339.55 x 282.96 um, 55.99% starting, 62.04% placed | `make check_floorplan` |
| 5-cycle access, one-cycle hazard check | RTL assertions hold in every bench run | bench |
| insertion 320 to 380 ps, skew 60 ps | no clock tree yet | |
| IR drop 3%, routing M1 to M7 | not routed | |

Sign-off checks run so far: lock, design, bench and mutants pass (47 of 50
mutants caught). The open items, each with its figure, are in
`signoff/pending`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | the specification, the interface, unit interfaces, floorplan, design review and protocol models |
| `rtl/` | SystemVerilog, one module per file; top module `pomelo` |
| `models/` | simulation models of the three macros and the clock gate |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model in Python and the Murphi protocol models |
| `tests/` | generated cases (`tests/cases/`, with their generator) and the model's self-check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, scan swap, placement, checks |
| `tools/` | everything that names a synthesis, layout, simulation or equivalence tool (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |

## Use

The project needs the installed `signoff` command, Verilator, OpenROAD, the
ASAP7 platform of the installed flow, and the tools that `tools/README.rst`
lists. `build/` is made by the flow and never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, sign-off of lock, design, bench and mutants, synthesis and placement, the floorplan and scan check, and the early sign-off run on the placed DEF |
| `make -f tb/bench.mk bench` | builds the testbench and runs every bench run |
| `make place` | synthesis, floorplan and placement, saving a database after each stage |
| `make check_floorplan` | holds the placed design to the floorplan and scan targets |
| `make image` | draws `doc/images/placed.png` |
| `make model` | runs the two protocol models (outside CI, about 3 minutes) |
| `make cases` | regenerates the test cases |
| `make signoff` | a whole sign-off run on the current layout |

The design is one flat level. Flat timing across a hierarchy does not apply,
since there is no hardened partition.
