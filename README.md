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

The design is at the RTL and layout of commit e7ab3b8, which mends the last
two faults seen at the ports: a START during a pass now restarts the block, and
during a pass the lanes take at least 90% of the offered arcs on the sustained
load (Since release 1.0.1, below). From that commit the layout was rebuilt
with `build/` empty of flow results, and the whole sign-off ran with
`--record`: it ended with **SIGNOFF PASS**: 29 checks passed, and frozen, antenna, rebuilt, levels and record do not apply (the record check writes with `--record` and compares nothing). The record is `runs/2026-12-26-restart-throughput.rst`,
and the figures below come from that run unless the row says otherwise.

The release form (`--release`) then ran on commit d445e44, which keeps the
RTL, constraints and flow of e7ab3b8, with the layout rebuilt in an empty
checkout: **SIGNOFF PASS**, 30 checks passed (the record check compared 26
figures with `runs/signoff.csv`), and every own check passed. The hand-off
views of 5c1226d, whose inputs now take the low end of the kit pins' own
capacitance ranges in the early analysis, passed all five parts of their
check on that layout (`runs/2026-12-26-release-form-views.rst`).

A whole run needs more memory than the machine's 47 GB. In this run the
command's own process held up to 26.0 GB, the memory was full and up to
about 24 GB of a 40 GB swap file were in use. The views were built (two jobs),
and the own checks, `check_views`, the backward pipe's proof and six DRC seeds
ran beside the sign-off command, whose time was 2 hours 54 minutes at six jobs.

RTL freeze was declared at commit 2d955da. Since then the RTL changed for the
setup misses of the first whole run (a0af448), for the three mends of
5a9e2de, 0515ac5 and 3039942, and for the two of ceef617 and f8f2bf0, each
with its reason and test in the commit message. The outline was fixed at
freeze at 56% starting utilisation and 1.2 wide to 1 tall: the core is
296.08 x 245.97 um and the die 300.40 x 250.29 um (75,187 um2), which the
floorplan stage sets and the floorplan check holds.

| Target | Measured | Run, commit |
|---|---|---|
| 109,607 cells (LANES = 8), corrected from the estimate of 80,000 | 111,046 cells at synthesis in sign-off's count; 31,891 flops in the final layout | synthesis and sign-off, e7ab3b8; the specification, Size |
| 952 ps setup at SS | met in both modes at every corner; worst clk path +41.5 ps (a backward pipe's frame offset to its base register) at SS | sign-off, e7ab3b8 |
| hold at SS and FF | met in both modes at every corner; worst +7.0 ps (a scan shift path in the pass control); +20.5 ps at SS at FF | sign-off, e7ab3b8 |
| throughput 100% without bank conflicts | 100.00% (`FIGURE throughput_pct`) on the sustained load with random costs | bench run `workload` (case `sustained`), e7ab3b8 |
| at least 90% during a pass | 99.22% (`FIGURE backward_throughput_pct`) on the same load; 98.7 to 100% at eight lanes and 99.1 to 100% at four over four graphs of the sustained case | same, and `make -f tb/bench.mk bench BENCH_LANES=4` with `tests/cases/generate.py --sustained-seed` 19 to 22 |
| 5-cycle access, one-cycle hazard check | 128 lane-to-bank paths of exactly 5 register stages; bench assertions hold in every run | `make check_stages` and the bench, e7ab3b8 |
| SLVT at most 35% | 9.7% of the final layout's cells (13,346 of 138,162) | `make check_slvt`, e7ab3b8 |
| 1.2 x 1 outline from 56%, die area at most 75,200 um2 | 300.40 x 250.29 um, the outline of release 1.0 | floorplan stage and sign-off goal, e7ab3b8 |
| no control output unknown after reset | none in 2,087 clk and 400 cfg_clk cycles after reset | `make check_reset_x`, e7ab3b8 |
| clock arrival at most 380 ps and from 320 ps at SS, skew 60 ps within each clock | clk 323.1 to 375.8 ps at SS (skew 38.8) and 202.6 to 243.2 ps at FF (skew 32.4), 60 memory clock pins; cfg_clk 339.3 to 355.8 ps at SS (skew 1.8) and 175.8 to 184.5 ps at FF (skew 2.2) | `make check_clock_tree`, e7ab3b8 |
| IR drop 3% | 2.37% on VDD, 1.93% on VSS | sign-off, e7ab3b8 |
| power (estimate, memories assumed) | 308.2 mW at TT on the sustained load of the `workload` run | sign-off, e7ab3b8 |
| routing M1 to M7, DRC, LVS | global routing ends with no overflow (16 gcell edges within the 10% margin on M6 over the token banks), the router with no violation after one call, LVS passes, DRC passes on the 162 windows that the run drew; the further seeds 6, 7 and 10 to 13 pass on this layout too | sign-off, e7ab3b8 |
| gate-level bench | passes on the synthesized and the final netlist (24 of 24) | sign-off, e7ab3b8 |
| coverage 90% of lines and branches | 100% of 1,708 lines, 99.64% of 827 branches | sign-off, e7ab3b8 |
| mutants | 47 of 50 caught (29 of 30 and 18 of 20); survivors 1 and 92 of the backward pipe are those that `make prove-backward` proves equivalent, and survivor 98 (the link bank's `capture` held at 1 in the load of `oldest_valid`) is caught only by `make -f tb/bench.mk link-bank-checks` | sign-off, e7ab3b8 |
| netlist equal to the RTL | final netlist proved equal to the synthesized one; the RTL proof passes with 19 of 100,509 points on random cycles | sign-off, e7ab3b8 |
| hand-off views | ports alike in every view, arcs within 0.5 ps of the flat block, chip-side instance meets the budgets at SS and FF, SDC views within 1 ps of the block's SDC in both modes, views' SPEF equal to sign-off's, no port more than 1.2 ps more optimistic than sign-off (`axi_awready` hold +67.28 ps against sign-off's +67.33) | `make views` and `check_views` on 5c1226d, the layout rebuilt from d445e44, against the release form's timing |

The block is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply. The sign-off run times the whole block flat.

## Since release 1.0.1

The RTL mends five faults that were seen at the block's ports on legal input,
each with a test that fails before the mend and a patch in `tests/faults` that
puts the old code back (`runs/2026-12-26-rtl-mends.rst` and
`runs/2026-12-26-restart-throughput.rst`):

- The link allocation no longer leaves out the RAM of an operation that is no
  longer requested, which could give both inserts of a cycle one RAM, or
  RAM 3. The `workload` run drives the specification's sustained load, with
  the lanes in step and random costs, and an assertion of the link bank
  catches the fault whatever the lanes' order.
- Live compaction keeps its side and slot until its last free is taken, so a
  waiting free can no longer go to the other cluster's port. The cases
  `compact` and `compact_queue` fail without the mend.
- `SPILL_ERR_ADDR` holds the last burst answered with an error, with bit 0 set
  when the burst before it failed too, so the host finds every failed place
  from the registers. The `errors` run fails without the mend.
- A START during a pass restarts the block: the pipes and the spill stop,
  issued bursts are finished with empty beats and answered, and the
  initialisation begins within 8 `clk` cycles of the START or of the last
  response. The spill keeps its ring position across a START, so a failed
  place is skipped whether the host writes CLEAR_ERR, START or both. The
  `restart` run makes six STARTs during a pass and fails without the mend.
- During a pass the lanes took 70.43% of the offered arcs on the sustained
  load, because every cost-lowering insert held its token for about 15 cycles
  and 97% of those holds freed nothing. A pipe now scans the queued list in
  the link store first and holds the token only when a link lies beyond the
  lattice beam, which gives 98.7 to 100% at eight lanes and 99.1 to 100% at
  four. The record gives the two other attempts and their figures.

The `cfg_clk` tree is delayed into the window of `clk` (320 to 380 ps at SS)
by a chain of buffers at its root, and the own clock check holds both clocks
to that window. The `clk` root buffer takes the threshold that centres the
tree in the window, and the slew stage leaves every resized driver free for
the legaliser. Global routing keeps a tenth of M6 free over each token bank,
where the crossbar band crosses the banks and the detailed router had
stalled at 197 violations on the RTL with the START mend.

The Liberty views give each input's early capacitance as the low end of the
kit's own ranges for the cells' input pins, which the block's early analysis
takes; with their nominal capacitance the chip's driver was timed slower, and
`axi_awready` read 3.2 ps more hold than sign-off (integration notes, Views).

The layout was rebuilt from this RTL and signed off whole (Status above). The
ECO stage of the flow is generic, so no script or patch of an earlier layout
is left unused.

Open, with the reason:

- Sign-off lists no setup slack for `axi_bresp[0]` and `[1]`, so the views
  check does not compare their setup.
- Mutant 98 (`capture` held at 1 where the link bank loads `oldest_valid`)
  survives the sign-off mutant check. It moves only which RAMs the two inserts
  of a cycle take, and no case at the ports separates it from the RTL. The
  checks bound into every link bank (`make -f tb/bench.mk link-bank-checks`,
  a testbench build of its own, since the run list's testbench stays at the
  ports) stop every run under it, and the patch
  `tests/faults/checks/oldest_record_stale.patch` holds them to it.
- With both stations of a cluster inserting, the allocation can lose links
  while other RAMs of the cluster still hold free ones: in a case filled to 32
  links below the cluster's size, 4 of 12 variants lost 5 to 24 links, one of
  them with 66 links free. The allocation balances the RAMs' queues, not their
  free lists. No run of the list fills a cluster so.
- The compaction fault tests depend on timing: the lattice beams of
  `compact` (16) and `compact_queue` (1) were chosen so that the waiting-free
  patches are caught, and a change to the pipes or the write responses can
  hide them again, so the fault runs are repeated after such a change.
- The `holds` run fails in the four-lane build, whose directed cases are laid
  out for eight lanes; the other eleven runs pass there.
- A burst that fails between the host's read of `SPILL_ERR_ADDR` and its
  `CLEAR_ERR` shows only in that register, and a burst that a START finishes
  can fail too; the interface asks the host to read the register again. The
  bench does not test either case.
- DRC windows, the RTL reader's `%` operators, the hold read's tag, the long
  pin wires, the RTL proof's random points, the memories' typical views and
  the views check in the shift mode stay open as listed under Release 1.0.1.
  The long pin wires of that list were judged on the release 1.0.1 layout,
  not on this one.

## Release 1.0.1

Release 1.0.1 is commit 4d97088 (tag `release-1.0.1`). The RTL and the flow
are those of release 1.0, and the rebuilt final DEF, netlist and SPEF have its
checksums. What changed:

- Every tool's time-out of the sign-off command is four times its default
  (`patience = 4`), so that the timing audits (46.5 minutes on this machine
  under load) and the RTL reader (12.7) have twice the time that they need on
  a machine half as fast, where release 1.0 failed on both time-outs.
- The SDC views are plain SDC, written by the open timer with the tree built,
  with each corner's port delays counted from arrivals set at the top of the
  file. The views' SPEF is the open extractor's, equal to sign-off's own per
  net, and the Liberty's arcs are measured on it. The Liberty counts no output
  wire twice.
- `check_views` has a constraints part (port slacks of the SDC views within
  1 ps of the block's SDC, both modes, SS and FF) and a sign-off part (no
  port more than 2 ps more optimistic than the whole sign-off run).
- Directed cases for faults 1, 2, 4, 5 and 6 of the protocol models run in
  the `holds` run, and five patches in `tests/faults` show each caught, by
  `make -f tb/bench.mk fault-runs` and by the sign-off command's faults check.
- DRC seeds 6, 7, 10 to 13, 17, 19 to 24, 26, 30, 31, 34, 36, 39, 40 and 42
  passed, so 682 of the die's 806 windows have been judged.
- The release form of the sign-off command passed on this commit, on another
  machine about 1.4 times slower, where each slow step still had at least 2.5
  times its time before the time-out.

Closed: every target in the table above, the views of both modes readable
without the sign-off installation, the views' port timing no more than 2 ps
more optimistic than sign-off's at any port, and a directed run for every
fault of the protocol models.

Open, with the reason:

- DRC has judged 682 of the 806 windows (the whole run's sample and 25
  further seeds). The other 124 were drawn by no run, and markers in the 14 to
  16 rules that stock blocks also break are not judged by the command.
- The RTL reader maps 224 signed 32-bit `%` operators of `link_bank.sv` into
  dividers, which takes 213 s and 20.7 GB alone; with the same expressions on
  3- and 4-bit operands it took 17 s and 1.7 GB. The RTL is frozen, so this is
  for the next RTL release.
- The RTL does not test the tag that a hold read returns, as the protocol
  models' rule for fault 4 asks; it relies on the swap waiting for every slot
  taken from a queue, which the `late_queue` case tests. The specification's
  wording should be settled against the RTL.
- Eight lane 0 inputs (45 to 61 um of wire) and 41 outputs (56 to 136 um,
  mostly `tok_data` of token port 1) have their first or last cell far from
  the pin. Moving those cells to the pins is a layout change for a later
  release (`runs/port_wires.csv`, integration notes, Long pin wires).
- The RTL proof leaves 19 of 99,489 compare points to 20,000 random cycles,
  and two mutants of the backward pipe survive; `make prove-backward` proves
  both equivalent from a zero start (`runs/2026-12-24-closure.rst`).
- Sign-off lists no setup slack for `axi_bresp[0]` and `[1]`, since its
  listing keeps each endpoint's worst path, which starts elsewhere, so the
  views' check does not compare them (their own are +76.2 and +75.4 ps at SS).
- The views check reads the kit's sequential libraries with the clock gate's
  `when` condition, under which the open timer takes `clk` through no gate in
  the shift mode, so its shift comparison covers few ports (1,361 of 1,390 are
  untimed on both sides). Sign-off reads copies without the condition; the
  check should read such copies too.
- Ports that drive nothing or are held constant show a slack of about
  -2,370 ps in the shift mode in a timer's port property (0 minus the port's
  arrival), although no path starts at them (integration notes, Views).
- The memories have typical timing views only, so every timing figure through
  them and the power figure are estimates. Mirrored instances were not built
  or checked.

The views are written by `make views` into `build/views/` and are not
committed. The chip team's notes on them are in `doc/integration.rst`.

| View | Made from |
|---|---|
| `pomelo.gds` | the flow's merged GDS of the final database |
| `pomelo.lef` | the router's abstract of the final database, with obstructions over M1 to M7 and the supplies on the M8 and M9 straps |
| `pomelo_SS.lib`, `pomelo_TT.lib`, `pomelo_FF.lib` | the router's model for pins, limits and clock checks; every port arc measured by the open timer on the final netlist and the views' SPEF, one session per corner |
| `pomelo.v`, `scan_chains.txt` | the final scan-inserted netlist and the flow's chain listing |
| `pomelo_SS.spef`, `pomelo_FF.spef` | the open extractor's extraction of the final DEF, made as sign-off makes its own (the kit has one set of RC rules) |
| `pomelo_func.sdc`, `pomelo_shift.sdc` | the constraints of both modes as plain SDC, written by the open timer from the block's SDC on the final netlist and the views' SPEF with the tree built |
| `pomelo_func_SS.sdc`, `pomelo_func_FF.sdc`, `pomelo_shift_SS.sdc`, `pomelo_shift_FF.sdc` | each mode's port delays at one corner, counted from the clock arrivals that the file sets at its top |
| `pomelo_model.sdc` | the block's functional SDC without the clock ports' driving cell, from which the models were measured (not for the chip) |


A full rebuild from an empty `build/` took 10.3 minutes to the merged GDS at
six threads, and the views 21 minutes at three jobs. The sign-off
command then took 1 hour 56 minutes at four jobs with `patience = 4`, and its process held up to 31.8 GB. The
whole call, `make -j3 signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`, took
2 hours 36 minutes.

## Release 1.0

Release 1.0 is commit 1e91395 (tag `release-1.0`): the RTL of a0af448 and the
layout of 65a22a6, rebuilt from a clean checkout with a DEF, netlist and SPEF
of the same checksums as those of the closure runs. `signoff run ...
--release` ended with SIGNOFF PASS, every own check passed and the views passed
their check (`runs/2026-12-24-release.rst`). The release form writes no figures
and compared its 26 with `runs/signoff.csv`, which the `--record` run of the
same layout wrote (`runs/2026-12-24-closure.rst`); the command does not take
both options in one run.

Closed: every target in the table above, with the outline fixed at freeze,
global routing without overflow, the clock check on both clocks, the pending
list empty and the hand-off views built and checked by make.

Open, with the reason:

- DRC has judged 462 of the die's 806 windows (the release run's sample and
  four further seeds). The other 344 were not drawn by any run, and markers in
  15 rules that stock blocks also break are not judged by the command.
- The RTL proof leaves 19 of 99,489 compare points to 20,000 random cycles.
  They are multi-operand sums that need more SAT conflicts than the command
  allows; our own run with larger limits proved them equal
  (`runs/2026-12-24-closure.rst`).
- Two mutants of the backward pipe survive. They are proved equivalent from a
  zero start by `make prove-backward`, and the command's own equivalence step
  did not finish within its time limit.
- The views' input arcs are optimistic against sign-off's port timing, by
  about 27 ps at SS and up to about 80 ps at eight long port wires, and their
  output arcs pessimistic by up to 34 ps. The views were not changed; the
  integration notes tell the chip team to hold the inputs to the budgets.
- The protocol models document lists directed bench tests for its faults.
  Faults 3 and 7 have one, faults 1, 2 and 5 are covered in part, and faults 4
  and 6 have none yet.
- The memories have typical timing views only, so every timing figure through
  them and the power figure are estimates. Mirrored instances were not built or
  checked.

The views of release 1.0 and their figures are described in its record.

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
| `make -f tb/bench.mk fault-runs` | runs the bench run that each patch in `tests/faults` names on a copy of the RTL with the patch, and passes only when every patch is caught |
| `make -f tb/bench.mk link-bank-checks` | the run list on a testbench build with checks bound into every link bank (the record of the oldest waiting operation), which the port testbench cannot hold |
| `make -f tb/bench.mk bench BENCH_LANES=4 BENCH_DIR=build/bench4` | the testbench and a copy of the top at another lane count, for the throughput figures (the `holds` run's directed cases are laid out for eight lanes) |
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
| `make signoff` | rebuilds the layout and runs the whole sign-off (two jobs unless `SIGNOFF_JOBS` is given; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv`, and `SIGNOFF_RECORD=--release` runs the release form, which compares the figures with that file; the command takes the two only in separate runs), the own checks, the routed gate among them, and then `make views` and `check_views`; at four jobs the sign-off command took 1 hour 56 minutes in release 1.0.1 (2 hours 54 in release 1.0), and 3 hours 27 minutes in the release form on a machine about 1.4 times slower, where the whole call took 4 hours 29 minutes; at six jobs the release form of d445e44 took 3 hours 41 minutes with the views built beside it; it filled the machine's 47 GB with up to about 20 GB of swap, so a machine for it needs about 70 GB of memory and swap; `patience = 4` in `signoff/pomelo.toml` gives every step four times the command's own time-out, which left the slowest step, the mutants' proof reader at 23.8 minutes, 2.5 times its time |
| `make congestion_maps` | repeats the first global route with the old M6 cut and with full capacity, and draws both maps of M6 demand |

## Own checks

The sign-off command does not measure these targets, so `checks/` holds our own
checks, and `make checks-bad` shows each of them failing on a doctored input.

| Check | What it holds |
|---|---|
| `check_reset_x` | a four-state simulation from an all-unknown start, in which no control output stays unknown after reset |
| `check_clock_tree` | clock arrival at every flop and memory clock pin at most 380 ps and skew within each of `clk` and `cfg_clk` at most 60 ps, at SS and FF, with arrivals of both clocks at SS from 320 ps, on the extracted final layout; all 60 memory clock pins on `clk`, and every flop reached by exactly one of the two clocks |
| `check_slvt` | the SLVT share of the final layout's cells at most 35% |
| `check_stages` | exactly five register stages from each lane's request register to each bank's compare register |
| `check_scan_shift`, `check_scan_chains` | a pattern shifted through every chain of the final netlist, and the chains' order against the flow's listing |
| `check_views` | the hand-off views: ports alike in the LEF, netlist, SDC and Liberty, pins on their edges in bus order, the Liberty's arcs within 5 ps of the flat block at SS and FF, a chip-side instance meeting the port budgets, the SDC plain and giving every port's slack within 1 ps of the block's own SDC in both modes at SS and FF, and the views' SPEF and every port's slack within 2 ps of sign-off's own; `make check_views_bad` shows each part failing |
| `check_route_gate` | the final layout against the pending list: unconstrained endpoints, constraints that match nothing, macro faults, supply pins off VDD or VSS, unrouted nets, router violations and negative slack each fail unless the row of the sign-off check that judges them is pending |
