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
latest register arrival and the mean register arrival: for ``clk`` 329.7 ps
at SS, 255.3 ps at TT and 215.4 ps at FF, and for ``cfg_clk`` 334.3, 232.8 and
174.8 ps (layout of e7ab3b8). These are timed from the clock pin with no driving cell, so they lie
about 10 to 20 ps below the figures of the table, which include the BUFx2 that
the block's SDC puts on each clock port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS
     - Insertion at FF
     - Sinks
   * - ``clk``
     - 952 ps
     - 323.1 to 375.8 ps (skew 38.8)
     - 202.6 to 243.2 ps (skew 32.4)
     - 31,801 flops and 60 memory clock pins
   * - ``cfg_clk``
     - 5,000 ps
     - 339.3 to 355.8 ps (skew 1.8)
     - 175.8 to 184.5 ps (skew 2.2)
     - 90 flops

The neighbours' registers at the arc, token, AXI and test ports must be
clocked as sign-off counts the port budgets, at the arrivals that Port timing
against sign-off gives. A neighbour balanced to anything else takes the
difference out of the budget, for setup on one side and for hold on the
other. The register host must likewise capture near those ``cfg_clk``
arrivals, which lie in the same window as those of ``clk``.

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
leaves reset three ``clk`` cycles later and initialises for 288 ``clk``
cycles. A START initialises it again. The host must not reset the block with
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
     - Block drop (sign-off of e7ab3b8)
     - Left for the chip grid
   * - VDD
     - 16.6 mV, 2.37%
     - 4.4 mV, 0.63%
   * - VSS
     - 13.5 mV, 1.93%
     - 7.5 mV, 1.07%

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
- The views were compared with sign-off's port timing of the release layout
  only, where sign-off lists a slack for the port. Sign-off lists no setup
  slack for ``axi_bresp[0]`` and ``axi_bresp[1]``, whose endpoints' worst
  paths start at ``axi_bvalid`` (their own are +76.2 and +75.4 ps at SS, from
  a timer session of the release form's layout).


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
       port arc measured by the open timer on the final netlist and the views'
       SPEF, one session per corner and load
   * - netlist
     - ``pomelo.v``, ``scan_chains.txt``
     - the final scan-inserted netlist and the chain listing
   * - parasitics
     - ``pomelo_SS.spef``, ``pomelo_FF.spef``
     - the open extractor's extraction of the final DEF, made as sign-off
       makes its own (see Extraction); the kit has one set of extraction
       rules, so both are the same extraction
   * - constraints
     - ``pomelo_func.sdc``, ``pomelo_shift.sdc``, ``pomelo_func_SS.sdc``,
       ``pomelo_func_FF.sdc``, ``pomelo_shift_SS.sdc``, ``pomelo_shift_FF.sdc``
     - both modes' SDC in plain form, written by the open timer from the
       block's own SDC on the final netlist and the views' SPEF; the port delays of each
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

An output pin carries no capacitance, since its arcs were measured with the
block's own wire on it. An input pin gives its whole net's capacitance for
the late analysis and only that of the input pins on its net for the early
one (``rise_capacitance_range`` and ``fall_capacitance_range``), each of those
pins at the early end of the kit's own range for that edge, as the block's
early analysis loads them. A long pin wire is resistive, and a driver into the
lumped capacitance would be timed slower than on the wire itself, which is
optimistic for hold.

The block's own SDC counts each port budget from the clock arrival at one
register, which sign-off's SDC procedures pick once the tree is built: the
register nearest the mean arrival of the clock at the corner being timed. A
chip's timer has neither those procedures nor the built-tree setting, so the
views give the budgets as plain SDC. The open timer reads the block's SDC on
the final netlist and the views' SPEF with the tree built, one session for each mode and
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
The figures below are those of the views built from the layout of e7ab3b8.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``clk`` arrival, early and late
     - ``cfg_clk`` arrival, early and late
   * - func, SS
     - 317.9, 370.4 ps
     - 321.9, 371.8 ps
   * - func, FF
     - 206.4, 238.1 ps
     - 167.8, 192.3 ps
   * - shift, SS
     - 321.6, 371.7 ps
     - 323.3, 371.9 ps
   * - shift, FF
     - 212.0, 242.9 ps
     - 168.9, 192.8 ps

We chose numbers over ``-reference_pin`` for three reasons:

- The reference register is a different one at SS and at FF, so a file with
  reference pins would still be needed for each corner.
- The reference is an inner register's clock pin, whose flat name holds
  brackets and a dollar sign that timers do not all read alike.
- The numbers leave the chip one place to set its own neighbours' arrival.

``make check_views`` checks the views in five parts, each within one corner's
session:

- Ports: the LEF, the netlist, the SDC files and each Liberty name the same
  ports with the same directions and widths, and every LEF pin lies on the
  edge that the interface assigns, in bus order.
- Timing: each Liberty's setup, hold and clock-to-output agree within 5 ps
  with the flat block timed on the same netlist, SPEF and SDC at 30 ps slews.
- Instance: a chip-side netlist instances the block from its LEF and Liberty
  alone, with a register on every budgeted port clocked at the mean insertion
  and the budgets of the SDC views' port delays, and must meet setup and hold
  at SS and FF. Its session reads only the views and the kit's register.
- Constraints: the SDC files are plain and name only the netlist's objects,
  and the open timer gives every port the same setup and hold slack, within
  1 ps, from the views' netlist, SPEF and SDC alone as from the block's own SDC
  on the same netlist and SPEF, in both modes at SS and FF.
- Sign-off: the views' SPEF must equal sign-off's per net (within 0.01 fF),
  and the chip-side instance, timed as sign-off counts the budgets (see Port
  timing against sign-off), must give no port a setup or hold slack at SS or
  FF more than 2 ps above the whole sign-off run's own slack for that port.

The views of commit 5c1226d, made by ``make views`` on the layout rebuilt from
d445e44 (the RTL, constraints and flow of e7ab3b8) and checked against the
timing listings of the release form's run on that layout, passed all five
parts. ``axi_awready`` has +67.28 ps of hold at SS in the chip-side instance
against sign-off's +67.33 ps. With the views of e7ab3b8 it had +70.5 ps, 3.2 ps
over sign-off and the 2 ps bound, because the early end of each input's
capacitance range then summed the nominal capacitance of the cells' input
pins (2.33 fF for the port buffer of ``axi_awready``), while the block's early
analysis takes the low end of those pins' own ranges (1.73 fF): the chip's
driver was timed 1.8 ps slower, with a larger slew into the hold table.
Sign-off lists no setup slack for ``axi_bresp[0]`` and ``axi_bresp[1]``, since
every endpoint of theirs has a worse path from elsewhere, so their setup is not
compared.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst difference from the flat block (setup, hold, late, early)
     - Chip-side worst setup
     - Chip-side worst hold
     - Most optimistic against sign-off
   * - SS
     - -0.44, -0.42, -0.48, -0.43 ps
     - +71.4 ps (``axi_awaddr[25]``)
     - +26.5 ps (``cfg_wdata[22]``)
     - +1.2 ps (``tok_data[93]`` hold)
   * - FF
     - -0.40, +0.31, -0.36, -0.33 ps
     - +219.9 ps (``axi_bvalid``)
     - +9.3 ps (``cfg_wdata[22]``)
     - +1.1 ps (``axi_wlast`` hold)

No port's slack moved by more than 0.001 ps between the views' SDC and the
block's, in either mode at either corner, and every port that one left
untimed the other left untimed too. These are 65 outputs in the functional
mode and all but 31 ports in the shift mode. In the shift mode that is a
weakness of the check, not of the views: it reads the kit's sequential
libraries as they are, whose clock gate has a ``when`` condition on its clock
arc, and with scan enable held the open timer then takes ``clk`` through no
gate. Sign-off reads copies without the condition and times those ports. So
the shift comparison rests on few ports until the check reads such copies too.

Scan enable, the eight reserved ``arc_data`` bits, ``axi_bid`` and
``cfg_addr[1:0]`` show a setup slack of about -2,370 ps at SS in the shift
mode in both sessions (-2,370.4 ps in the release form's check). No path
starts at them: the reserved bits, ``axi_bid`` and ``cfg_addr[1:0]`` connect
to nothing, and scan enable is held by the case analysis. The timer's slack
property gives such a port 0 minus its arrival, that is the 2,000 ps input
delay plus the reference arrival, and -2,000 ps with a plain ``-clock``
delay. The functional mode shows the same on the same ports with its smaller
budgets. The chip's timer may list these ports in the same way, and they can
be ignored.

Sign-off lists no setup slack for ``axi_bresp[0]`` and ``axi_bresp[1]``
because its listing keeps the worst path into each endpoint, and at each of
their 32 endpoints a path from ``axi_bvalid`` (30) or ``axi_awready`` (2) is
worse. Their own worst setup slacks at SS are +76.2 and +75.4 ps, into the
spill unit's clock gate, so those two are not compared.

``make check_views_bad`` shows each part failing once: a LEF pin moved to the
wrong edge and a port renamed in the netlist fail the ports part, a setup arc
shifted by 20 ps fails the timing part, a clock insertion 150 ps late fails
the instance with a hold miss, a functional SDC that sources sign-off's
procedures or has lost the SS port delays of ``arc_valid[3]`` fails the
constraints part, and both an SS Liberty whose every input has its setup and
hold 10 ps more optimistic and the router's own ``final.spef`` in place of the
views' SPEF fail the comparison with sign-off.

Extraction
----------

The views' SPEF is the open extractor's (OpenRCX in OpenROAD) extraction of
the final DEF, made as sign-off makes its own: the platform's rules file
``rcx_patterns.rules``, one process corner on the rules' only model, and the
cut resistances of the platform's ``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5
11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm). ``setRC.tcl`` gives them in kilohms
for the timer's estimates, and the technology LEF gives the cuts none, so the
extraction step converts them to ohms on the technology's layers. The SPEF of
the release layout equals sign-off's ``parasitics/SS.spef`` of the release
run in every line but the date.

The router's own extraction, which the flow writes as ``final.spef`` in the
router's session at the slew stage, is not used by the views. It gives 7% more
wire capacitance. We compared the two per net with ``flow/spef_compare.py``
(release build's ``final.spef`` against the release sign-off run's
``SS.spef``):

.. list-table::
   :header-rows: 1

   * - Over the 141,080 common nets
     - Router
     - Sign-off
   * - wire capacitance
     - 334.6 pF
     - 312.1 pF
   * - grounded part
     - 201.7 pF
     - 127.6 pF
   * - coupling part
     - 132.9 pF
     - 184.5 pF
   * - resistors
     - 1,828,559
     - 1,507,049
   * - resistance
     - 62.5 Mohm
     - 63.6 Mohm

Extractions of the same layout separate the causes:

- OpenRCX on the final DEF without cut resistances and without a process
  corner gives every net exactly sign-off's capacitance, and 41% less
  resistance. The cut resistances and the corner change resistance only.
- The router on ``final.odb``, outside the flow's session, gives
  ``final.spef`` again (capacitance equal per net, resistance within 234 ohm
  in 62.5 Mohm). Neither the cut resistances nor the corner change its
  result, since it works out the cuts' resistance from their sizes and the
  rules hold one model. The session and the database are not the cause
  either.

The difference is therefore the extractor itself, with the same rules and
layout. The router's extractor keeps less as coupling and grounds more, and a
fit over all nets gives its excess as 0.07 fF a net plus 4.0% of the net's
capacitance. Nets below 1 fF come out 19% higher, nets above 20 fF 3.6%. Its
14 further nets are unconnected input ports (0.2 fF). The five largest
differences:

.. list-table::
   :header-rows: 1

   * - Net
     - Router
     - Sign-off
     - Difference
   * - ``net17092``
     - 21.78 fF
     - 17.83 fF
     - +3.96 fF
   * - ``net10043``
     - 21.89 fF
     - 18.10 fF
     - +3.79 fF
   * - ``net20762``
     - 26.62 fF
     - 22.86 fF
     - +3.77 fF
   * - ``net17006``
     - 25.30 fF
     - 21.79 fF
     - +3.51 fF
   * - ``g_cluster[4].u_cluster.u_links._0708_``
     - 43.41 fF
     - 40.13 fF
     - +3.28 fF

Port timing against sign-off
----------------------------

Sign-off times the ports on its own extraction, with the BUFx2 driving cell
of the SDC on every input, clocks included, and counts each budget from the
arrival at the SDC's reference register: the late arrival for setup and the
early one for hold, at inputs and outputs alike. The chip-side comparison
(the sign-off part of ``check_views``) times the block from its LEF and Liberty
the same way. The
neighbours are clocked at sign-off's reference arrival less the share of the
clock's driving cell that sign-off counts on the block's side of each check,
every input is a chip port with the SDC's driving cell and derate, and the
block's clock pins take a 30 ps slew. The reference arrivals come from the
flat block on the views' SPEF (``checks/views_flat.tcl``), and sign-off's
slacks from its timing listing (``timing/func/SS/sta.tsv`` and ``FF``), where
an input's slack is the worst of the endpoint paths that start at it.

The neighbours' clock arrivals at which the views and sign-off agree, counted
from the clock edge at the block's pin, are these on the layout of e7ab3b8:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Launching neighbour (hold, setup)
     - Capturing neighbour (hold, setup)
     - Liberty's mean arrival
   * - ``clk``, SS
     - 307.9, 368.2 ps
     - 311.7, 364.3 ps
     - 329.7 ps
   * - ``clk``, FF
     - 204.4, 237.7 ps
     - 205.8, 236.2 ps
     - 215.4 ps
   * - ``cfg_clk``, SS
     - 319.7, 370.6 ps
     - 320.7, 369.6 ps
     - 334.3 ps
   * - ``cfg_clk``, FF
     - 170.4, 194.9 ps
     - 170.4, 194.9 ps
     - 174.8 ps

On release 1.0.1's layout, one timer run for each cause showed what it contributes. Each row below adds
one change to the one above it. The figures are the median and the most
optimistic difference of the views' slack from sign-off's at SS, in ps, where
a positive figure is a view more optimistic than sign-off.

.. list-table::
   :header-rows: 1

   * - Chip-side run
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - release views, neighbours at the mean arrival
     - +21.9, +47.2
     - +32.7, +36.4
     - -30.0, -9.0
     - -18.0, +23.9
   * - neighbours at sign-off's reference arrival
     - -9.0, +16.2
     - +8.6, +12.4
     - -4.0, +10.8
     - +2.2, +44.1
   * - views on sign-off's extraction
     - -4.6, +20.6
     - +4.3, +4.9
     - -4.5, -1.1
     - +2.9, +47.1
   * - SDC's driving cell on the inputs, in place of the launching registers
     - -0.4, +0.7
     - +0.8, +7.0
     - -4.5, -1.1
     - +2.9, +47.1
   * - pin capacitance as in these views
     - -0.4, +0.7
     - -1.9, +0.6
     - -1.5, -0.7
     - +0.8, +1.2

The reference arrival was most of the difference: sign-off launches an input
and captures an output about 35 ps later than the mean arrival for setup and
about 20 ps earlier for hold. The extraction moved inputs by about 4 ps, and
the driving cell about 20 ps at the eight long input wires (``arc_data[3]``
setup +20.6 ps before it). The remaining optimism at long outputs
(``tok_data[82]`` hold +47.1 ps) came from the views themselves: the outputs'
pin capacitance, the block's own wire, was added a second time to the chip's
load. At FF the rows run from +14.9 and +18.2 ps (input setup and hold
medians) to at most +0.9 ps with these views.

Long pin wires
--------------

Eight ``clk`` inputs and 41 outputs of the release views had more than 8 fF
on their pins. ``runs/port_wires.csv`` lists each with its routed length in
the final DEF, the cell at the other end and the module that cell serves. The
inputs are ``arc_data`` bits of lane 0 at the north end of the west edge,
45 to 61 um long. Their input buffers sit beside lane 0's skid buffer, whose
cells centre 51 to 66 um from the pins, since the rest of the lane lies
further south. The outputs are 40 bits of ``tok_data`` of token port 1, 56 to
136 um long, and ``axi_wdata[222]`` on the east edge. The token port's output
registers belong to the streamer's port buffer, which is placed with the
streamer along the south edge. The last buffer of most of these bits sits
near the south-west corner, so the wire runs up the west edge to the pin.

A port's first and last cell belong at its pin. Moving these input buffers and
output drivers to the pins, with the skid buffer of lane 0 and the streamer's
port buffer of token port 1 placed nearer their edge, is a layout change and is
listed for a later release. In release 1.0's views these pins carried their
wires' capacitance, 8.4 to 11.8 fF at the inputs and up to 22.0 fF at the
outputs, against medians of 1.25 and 0.77 fF.
