Pomelo-WFST integration notes
=============================

Pomelo is one flat hard block on ASAP7, signed off at 952 ps (1.05 GHz) at the
SS corner. The chip places sixteen copies of it. These notes give what the chip
needs to place, supply, clock and time the block from its views alone. The
ports and registers are defined in Pomelo-WFST interface, and the design
behind them in Pomelo-WFST specification.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 300.40 x 250.29 um (75,187 um2), origin at the lower left corner
   * - core
     - 296.08 x 245.97 um, inset 2.16 um on every side
   * - orientation
     - R0 only
   * - site and rows
     - ``asap7sc7p5t``, 0.054 um sites, 911 rows of 0.27 um

The outline was fixed at RTL freeze and does not move with later netlists.
Only R0 was built and checked. A mirrored copy would move the clock pin or the
arc lanes to the other edge and reverse the order of a bus along it, and its
views were not checked, so mirrored instances are not supported. To abut
graph fetch, the west edge of the block faces it directly.

Pins
----

Every signal pin lies on the die edge, on the M4 tracks (west and east) or the
M5 tracks (south and north), whose pitch is 0.048 um from an offset of
0.012 um. Bits of a bus go in ascending index along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Step
   * - west
     - M4
     - from the north: lanes 0 to 3 (``arc_valid``, ``arc_ready``,
       ``arc_data`` of each), token ports 0 and 1 (``tok_valid``,
       ``tok_ready``, ``tok_data``), lanes 4 to 7
     - about 0.265 um over the die height less 8 um
   * - east
     - M4
     - from the north: the AXI write address, data and response channels in
       the order of the interface's port table
     - about 0.565 um over the 201.84 um of the bank field
   * - south
     - M5
     - at the centre: ``cfg_rst_n``, ``cfg_clk``, the register port,
       ``rst_n``, ``scan_en``; chain k's ``scan_in`` and ``scan_out`` at the
       centre of the k-th sixteenth of the width
     - 0.096 um
   * - north
     - M5
     - ``clk`` at the centre
     -

The lanes and token ports on the west edge are in the same order as graph
fetch's east edge, so the arc and token words cross the abutment without
turning. The LEF of the views gives every pin's exact shape.

Supply and grid
---------------

The block's own grid ends in M8 and M9 straps at a pitch of 10.8 um, 1.6 um
wide, with VSS and VDD 3.2 um apart. The M9 straps are the block's supply
pins.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 (vertical) centre lines
     - M8 (horizontal) centre lines
   * - VSS
     - x = 4.16 + 10.8 k um (28 straps)
     - y = 4.16 + 10.8 k um (23 straps)
   * - VDD
     - x = 7.36 + 10.8 k um (27 straps)
     - y = 7.36 + 10.8 k um (23 straps)

The chip's straps must land on the block's M9 straps of the same net. M8 and
M9 carry no signals in the block. Signals use M2 to M7, and the abstract
blocks M1 to M7 over the whole die, so the chip cannot route over the block
below M8. Over the block it can use only the M8 and M9 tracks between the
straps, and it should not, because the block's IR figures assume them free.

The block needs no halo outside its die. The 2.16 um between the die and the
core holds only pins and grid, and the memories' own halos lie inside the core.

Clock
-----

``clk`` enters at the centre of the north edge, and ``cfg_clk`` on the south
edge. The insertion figures below come from the own clock check on the
extracted final layout. The Liberty views give each clock pin's earliest and
latest register arrival and the mean register arrival from which the port
budgets count: for ``clk`` 323.0 ps at SS, 250.0 ps at TT and 211.4 ps at FF,
and for ``cfg_clk`` 72.0, 55.6 and 46.6 ps. These are timed from the clock
pin with no driving cell, so they lie about 15 to 20 ps below the figures of
the table, which include the BUFx2 that the block's SDC puts on each clock
port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS
     - Insertion at FF
     - Sinks
   * - ``clk``
     - 952 ps
     - 323.3 to 374.4 ps (skew 38.8)
     - 205.4 to 250.4 ps (skew 36.6)
     - 31,461 flops and 60 memory clock pins
   * - ``cfg_clk``
     - 5,000 ps
     - 87.0 to 95.7 ps (skew 1.7)
     - 53.0 to 57.6 ps (skew 1.4)
     - 90 flops

The neighbours' registers at the arc, token, AXI and test ports must be
clocked at the block's mean ``clk`` arrival, since every port budget counts
from it. A neighbour balanced to anything else takes the difference out of
the budget, for setup on one side and for hold on the other. The register
host must likewise capture near the block's mean ``cfg_clk`` arrival: the
block's ``cfg_clk`` tree is short, and a host with a 380 ps tree would miss
hold on ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` by about 250 ps at FF.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget inside the block
     - Load and drive assumed
   * - ``arc_*``, ``tok_*``
     - ``clk``
     - 380 ps at each input and output
     - 4 fF, BUFx2 drive
   * - ``axi_*``
     - ``clk``
     - 520 ps
     - 10 fF, BUFx2 drive
   * - ``scan_in``, ``scan_out``, ``scan_en`` (chain 8 on ``cfg_clk``)
     - ``clk``
     - 380 ps
     - 4 fF, BUFx2 drive
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_err``, ``cfg_rdata``
     - ``cfg_clk``
     - 2,500 ps
     - 4 fF, BUFx2 drive

The resets are bounded at one core period from the pin and have no hold
requirement. The register crossing between the two clocks is inside the
block, so the chip has none to constrain.

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronised in its own domain by two registers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``cfg_clk`` cycles
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles and 8 ``clk`` cycles

The two may be released in either order. After ``rst_n`` rises, the core
leaves reset three ``clk`` cycles later and then takes a START, which
initialises it for 288 ``clk`` cycles. The host must not reset the block with
AXI bursts outstanding.

Scan
----

There are sixteen chains of scan flops that invert along the chain. The shift
mode holds ``scan_en`` at 1 and shifts at 10 ns on both clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 7, 9 to 15
     - ``clk``
     - 2,097 or 2,098 flops
   * - 8
     - ``cfg_clk``
     - 90 flops

The chain listing of the views gives the order of every chain.

IR drop
-------

The block's own static drop is judged against 3% of 0.7 V on each rail, with
the supply taken at the M9 pin shapes. The drops of the block and of the chip
grid add, so the chip grid has the rest of the 3% up to the pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop (release run of 1e91395)
     - Left for the chip grid
   * - VDD
     - 16.5 mV, 2.36%, at token bank 0 of cluster 5
     - 4.5 mV, 0.64%
   * - VSS
     - 13.4 mV, 1.92%, at the same bank
     - 7.6 mV, 1.08%

The drop is static, with the block's power at the workload and the supply held
ideal at every M9 pin shape. The memories draw most of the current, so the
token banks of the middle clusters set the worst drop.

Power
-----

The sign-off power run of the release (1e91395) gives 308.1 mW at TT on the
workload (952 ps clock): 278.9 mW in the memories, 16.1 mW in the clock
network and 5.9 mW of leakage. The memories' power is assumed, from their typical views
and the figures of the requirements, so the total is an estimate. Leakage at
SS is about 7.4 mW.

Memory models
-------------

The memories have a typical view only, used at every corner with a derate of
10% instead of the 5% that cells get. Every timing figure that rests on a
memory path, the worst setup path of the block among them, is therefore an
estimate.

What was not checked
--------------------

- DRC was run on samples of the die's windows, not on the whole die.
- The views were checked as listed under Views; mirrored instances and a chip
  grid with the block's straps were not. The SDC views were read by the open
  timer only.
- The views' input arcs are optimistic against sign-off's port timing, by
  about 27 ps at SS and up to about 80 ps at eight long port wires (see
  Views). The views were not changed to count from sign-off's reference.


Views
-----

``make views`` writes the views below from the final layout into
``build/views`` (about 20 minutes at three jobs), and ``make signoff`` builds
and checks them after the sign-off run. None is committed. Each step fails on a
tool error or a missing product, the views are rebuilt only when the sums of
their inputs change, and ``MANIFEST`` lists each file with its SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``pomelo.gds``
     - the flow's merged GDS
   * - abstract
     - ``pomelo.lef``
     - the router's abstract of the final database: 1,390 signal pins as
       placed, obstructions over M1 to M7 across the die, VDD and VSS on the
       M8 and M9 straps
   * - timing models
     - ``pomelo_SS.lib``, ``pomelo_TT.lib``, ``pomelo_FF.lib``
     - pins, loads, limits and clock checks from the router's model; every
       port arc measured by the open timer on the final netlist and SPEF, one
       session per corner and load
   * - netlist
     - ``pomelo.v``, ``scan_chains.txt``
     - the final scan-inserted netlist and the chain listing
   * - parasitics
     - ``pomelo_SS.spef``, ``pomelo_FF.spef``
     - the final extraction; the kit has one set of extraction rules, so both
       are the same extraction
   * - constraints
     - ``pomelo_func.sdc``, ``pomelo_shift.sdc``, ``pomelo_func_SS.sdc``,
       ``pomelo_func_FF.sdc``, ``pomelo_shift_SS.sdc``, ``pomelo_shift_FF.sdc``
     - both modes' SDC in plain form, written by the open timer from the
       block's own SDC on the final netlist and SPEF; the port delays of each
       corner in a file of their own (see below)
   * - model constraints
     - ``pomelo_model.sdc``
     - the block's functional SDC without the clock ports' driving cell, from
       which the models were measured; it sources sign-off's SDC procedures and
       is not meant for the chip

The models' arcs count from the clock edge at the block's clock pin. They
carry the block's derates and leave out clock uncertainty, so the chip applies
its own uncertainty and does not derate the block again. Setup and hold are
5 x 5 tables over clock and data slew, and clock-to-output has a late and an
early arc over clock slew and load. The chip must time the block with
propagated clocks, since with an ideal clock the timer takes the clock-tree
path off at the block's pin. The resets carry a setup arc only, ``scan_en``
has no arc in the functional mode, and there is no shift-mode model. Power in
the models is leakage only.

The block's own SDC counts each port budget from the clock arrival at one
register, which sign-off's SDC procedures pick once the tree is built: the
register nearest the mean arrival of the clock at the corner being timed. A
chip's timer has neither those procedures nor the built-tree setting, so the
views give the budgets as plain SDC. The open timer reads the block's SDC on
the final netlist and SPEF with the tree built, one session for each mode and
corner, and writes every clock, uncertainty, derate, case setting, load,
driving cell and exception into ``pomelo_func.sdc`` or ``pomelo_shift.sdc``.
The port delays go to a file for each mode and corner
(``pomelo_func_SS.sdc``, for example), because the reference register and its
arrival differ between SS and FF. The chip reads the mode's file and then the
corner's. No file sources another or calls anything but SDC commands, and
every name in them is a port, instance or cell of ``pomelo.v``. There is no
TT file, since the views have no TT extraction.

Each corner's file sets the arrivals from which its budgets count in four
variables at its top, ``pomelo_clk_arrival_early``,
``pomelo_clk_arrival_late`` and the same two for ``cfg_clk`` (ps). An input
delay is the budget plus the arrival and an output delay the budget less the
arrival, with the late arrival for ``-max`` and the early one for ``-min``,
which is how the timer counts from a reference pin. The values written are the
block's own arrivals at its reference register, derates included, so the
views give exactly the port slacks of the block's SDC. A chip that clocks the
neighbouring registers at other arrivals sets these four variables to them.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``clk`` arrival, early and late
     - ``cfg_clk`` arrival, early and late
   * - func, SS
     - 314.3, 365.4 ps
     - 83.4, 99.7 ps
   * - func, FF
     - 203.6, 234.5 ps
     - 51.0, 59.8 ps
   * - shift, SS
     - 317.3, 367.4 ps
     - 84.6, 100.2 ps
   * - shift, FF
     - 206.8, 236.6 ps
     - 52.0, 60.4 ps

We chose numbers over ``-reference_pin`` for three reasons:

- The reference register is a different one at SS and at FF, so a file with
  reference pins would still be needed for each corner.
- The reference is an inner register's clock pin, whose flat name holds
  brackets and a dollar sign that timers do not all read alike.
- The numbers leave the chip one place to set its own neighbours' arrival.

``make check_views`` checks the views in four parts, each within one corner's
session:

- Ports: the LEF, the netlist, both modes' SDC and each Liberty name the same
  ports with the same directions and widths, and every LEF pin lies on the
  edge that the interface assigns, in bus order.
- Timing: each Liberty's setup, hold and clock-to-output agree within 5 ps
  with the flat block timed on the same netlist, SPEF and SDC at 30 ps slews.
- Instance: a chip-side netlist instances the block from its LEF and Liberty
  alone, with a register on every budgeted port clocked at the mean insertion
  and the budgets of the SDC's port delays, and must meet setup and hold at SS
  and FF. Its session reads only the views and the kit's register.
- Constraints: the SDC files are plain and name only the netlist's objects,
  and the open timer gives every port the same setup and hold slack, within
  1 ps, from the views' netlist, SPEF and SDC alone as from the block's own SDC
  on the same netlist and SPEF, in both modes at SS and FF.

On the views that the release run built from a clean checkout of 1e91395 (the
layout of 65a22a6) the check passed all three parts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference from the flat block (setup, hold, late, early)
     - Chip-side worst setup
     - Chip-side worst hold
   * - SS
     - -0.44, +0.27, -0.49, -0.44 ps
     - +73.4 ps (``axi_bvalid``)
     - +44.1 ps (``cfg_wdata[1]``)
   * - FF
     - -0.47, +0.37, -0.26, -0.24 ps
     - +217.7 ps (``axi_bvalid``)
     - +13.4 ps (``scan_in[8]``)

The constraints part was added after the release. On views built from the
release layout, with the other views equal to the release's by their SHA-256,
it passed, and the other three parts gave the figures above again. No port's
slack moved by more than 0.001 ps between the views' SDC and the block's, and
every port that one left untimed the other left untimed too. These are 65
outputs in the functional mode and all but 31 ports in the shift mode, so the
shift figures rest on those 31:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup difference
     - Worst hold difference
   * - func, SS
     - +0.001 ps (``cfg_ack``)
     - 0.000 ps
   * - func, FF
     - 0.000 ps
     - 0.000 ps
   * - shift, SS
     - +0.001 ps (``cfg_req``)
     - 0.000 ps
   * - shift, FF
     - +0.001 ps (``cfg_ack``)
     - 0.000 ps

``make check_views_bad`` shows each part failing once: a LEF pin moved to the
wrong edge and a port renamed in the netlist fail the ports part, a setup arc
shifted by 20 ps fails the timing part, a clock insertion 150 ps late fails
the instance with a hold miss of 112.0 ps, and a functional SDC that sources
sign-off's procedures or has lost the SS port delays of ``arc_valid[3]`` fails
the constraints part.

Sign-off times the ports on its own extraction of the layout, and counts each
budget from the timed arrival at the SDC's reference register, the late one
for setup and the early one for hold. The views count from the mean arrival on
the flow's extraction. We compared sign-off's per-endpoint slacks with the
views' port timing of the same netlist by reading both reports; no timer was
run for the comparison.

- At the outputs the views are pessimistic. Sign-off's output setup at SS is
  6.6 to 33.9 ps better than the views' (median 25.0 ps), and its output hold
  15 to 39 ps better.
- At the inputs the views are optimistic. Sign-off's input setup and hold at
  SS are about 27 ps worse at the median (about 14 to 23 ps at TT and FF). At
  the eight ``clk`` inputs with more than 8 fF of pin capacitance its setup is
  up to about 80 ps worse, because sign-off counts the BUFx2 driving cell's
  delay into the port wire and the views leave the driving cell to the chip.

About 24 ps of each difference at SS is the reference arrival. The rest, up to
about 18 ps either way, follows the two extractions, whose wire capacitance
differs by 7% in all (334.6 pF in the flow's, 312.1 pF in sign-off's). The chip
should therefore hold each input to the budget of Port budgets, including the
driver's delay into the pin capacitance that the Liberty gives, and not add the
views' input slack to it.
