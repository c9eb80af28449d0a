Pomelo-WFST floorplan
=====================

Pomelo is placed flat on ASAP7 as a rectangle 1.2 wide to 1 tall. Its 44 memories
stand in ten columns: the four beta RAMs beside pass control, and eight bank columns
of three link RAMs and two token banks each, in four mirrored pairs whose pins face a
shared channel. The lanes take the west strip beside their arc pins, the spill unit
the east strip beside the AXI pins, and the register port, resets and scan ports the
south edge. The clock enters at the centre of the north edge. ``flow/floorplan.tcl``
builds all of it from the synthesized netlist, finding every memory by its master
and instance name, and ``flow/check_floorplan.tcl`` holds the placed design to it.

Outline
-------

The outline was fixed at RTL freeze and no longer follows the netlist, since
the chip places sixteen instances by it. It was derived once from the frozen
netlist: the core held the synthesized cells and memories (by their LEF sizes)
at 56%, with the die 1.2 wide to 1 tall. A margin of m = 2.16 um between core
and die keeps the macros and rows on the M4 pin tracks (2.16 um is 8 rows of
0.27 um and 45 tracks of 0.048 um). With A the netlist area, the die height H
solves

    (1.2 H - 2 m) (H - 2 m) = A / 0.56

and the core was then rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (RTL of a0af448)
   * - netlist area
     - 40,784 um2
   * - core
     - 296.08 x 245.97 um (5,483 sites by 911 rows)
   * - die
     - 300.40 x 250.29 um (75,187 um2)
   * - starting utilisation
     - 56.00%

``flow/floorplan.tcl`` sets these figures directly, and the floorplan check
holds the die and core to them and to 1.2 : 1. Sign-off holds the die area to
at most 75,200 um2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Signal pins
   * - token bank
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 16
     - 208 and 2 clocks
   * - link RAM
     - fakeram_256x64
     - 16.72 x 42.0
     - 24
     - 138 and 1 clock
   * - beta RAM
     - fakeram7_256x32
     - 8.36 x 42.0
     - 4
     - 74 and 1 clock

Every memory has its pins on its left edge on M4 and blocks M1 to M4, so a pin edge
must face logic and signals cross the memories on M5 to M7.

A bank column holds, from the south, link RAM 0, token bank 0, link RAM 1, token
bank 1 and link RAM 2, 2.16 um apart, 3 x 42.0 + 2 x 33.6 + 4 x 2.16 = 201.84 um
tall. Abutted, a memory's lowest pins lay too near the obstruction of the one
below, which the router could not mend, and the gaps also carry M2 and M4 across
the column. Each token bank then lies between two link RAMs, so both stations of
a cluster sit beside their own
bank and reach the three link RAMs over at most one RAM's height. The link RAMs
share the column's pin edge, and each token bank stands back from it by 8.208 um
(19 steps of 0.432 um, so that its pins keep the grid of the vertical tracks).
The room of 8.2 x 33.6 um beside each bank thus lies in front of its pins and
opens onto the channel, where it takes the bank's station. With the banks'
pins on the column's edge, that room lay behind the banks instead: the placer
filled it, and the west strip behind cluster 0, with cluster logic, whose
memory nets then crossed the column on M6, the only free horizontal layer over
a memory, and the router could not clear M6 over clusters 0 and 2. Global
routing keeps the full M6 capacity over the memories and ends with no
overflow. Demand there peaks over cluster 0's column, at about 7 of the 8.9
tracks of a gcell, and the router takes it in two calls.

Cluster 2P is the west column of pair P, mirrored (MY) so that its pins face east,
and cluster 2P+1 is the east column, unmirrored (R0), with its pins facing west. The
pair's channel between them holds the two clusters' stations, allocators and
threading logic and the pair's backward pipe. The columns start 2/3 of the way up
the height left over, which gives the south strip twice the room of the north one.

The four beta RAMs stand in one mirrored column at the west side of the beta strip,
centred on the bank columns, so that their pins face pass control and the pipes.

Strips and channels
-------------------

.. list-table::
   :header-rows: 1

   * - Strip, west to east
     - Width (um)
     - Holds
   * - lanes
     - 30.0
     - the eight lanes, lane hub, streamer
   * - beta store
     - 24.0
     - beta RAMs, pass control
   * - bank field
     - 231.28
     - four pairs of columns (4 x 2 x 16.72), four channels of 22.73, three back gaps of 2.16
   * - spill
     - 10.80
     - spill unit beside the AXI pins
   * - south (height)
     - 30.24
     - registers, crossing logic, reset synchronisers, frame control
   * - north (height)
     - 13.89
     - clock entry and root

The lane, beta and spill strips keep fixed widths, and the four pair channels share
what is left of the width. The west strips are sized for the logic that they hold
(lanes, hub, crossbar and streamer about 3,600 um2, pipes and pass control about
3,700 um2 once placed) at about 60% over the core's height. At 45.0 and 30.0 um they
were half empty, so the placer put cluster 0's logic there, behind its own column,
and every one of its memory nets crossed the column on M6. Global routing then found
a third of the die above what detailed routing can fill. With the strips at 30.0 and
24.0 um the channels of that trial grew from 17.01 to 22.25 um, and that share fell to
a fifth (runs record of the first routed trial). On the frozen outline the channels
are 22.73 um. The back gap between two pairs is two keep-outs, so no
row stands between the backs of two columns.

Cut counts
^^^^^^^^^^

We size each cut between two memory columns by counting the nets that must cross it
and comparing them with the tracks that it offers (K-Layer Topological Routing,
section 6.1). Tracks that a cut offers are counted with M3 30% free for through
routes (the rest serves cell pins) and M5 to M7 60% free after the power straps.

Across a pair channel (a horizontal cut between link RAM 0 and token bank 0):

- The stations sit beside the token banks, so the buses of link RAM 0 of both
  columns cross the cut: 2 x (8 address + 64 write + 64 read + 2 enables + 1 clock)
  = 278 nets. The cut above token bank 1 carries those of link RAM 2 alike.
- Vertical tracks a micron: M3 27.8 x 0.30 = 8.3, M5 20.8 x 0.947 x 0.60 = 11.8
  (the straps take 5.3%), M7 15.6 x 0.893 x 0.60 = 8.4 (the straps take 10.7%), in
  all 28.5.
- 278 / 28.5 = 9.8 um of routing, and 12.0 um with a keep-out on each side. The
  flow refuses a channel under 12.0 um. The channels are 22.73 um, since they share
  what the fixed strips leave of the width rather than what their wires need.

Across a bank column (a vertical cut, crossed by east-west nets over the macros):

- The lane requests and responses, 8 x 64 bits each way, are 1,024 nets. Lane valids
  and grants add about 64, and the four pipes' buses to the beta RAMs west of the
  field add at most 4 x 74 = 296, so the cut west of pair 0 carries about 1,384.
- Only M6 runs east-west over a memory: 193.2 / 0.064 = 3,019 tracks, of which the
  M6 straps take 5.9% at their pitch of 10.8 um, which leaves 2,841 and 1,705 at 60%.
- 1,384 of 1,705 is 81%. The crossbar fits over the columns without help from the
  south and north strips, which offer M2, M4 and M6 as well.

At the pin edges:

- West: 8 x 98 arc pins and 132 token pins, 916 in all, on M4 over the die's height
  less 4 um at each end (242.3 um), one pin every 0.26 um or every fifth or sixth M4
  track.
- East: 357 AXI pins on M4 over the 201.84 um of the columns, one every 0.57 um.

Keep-outs
^^^^^^^^^

Rows stop 1.08 um from every memory (``tapcell -halo_width_x`` and ``-halo_width_y``),
and the memories' power grid uses the same margin. The pins stand 0.144 um apart on
the memory edge, 6.9 pins a micron. A keep-out of 1.08 um holds 22 M5 tracks, so the
M4 stubs of 22 neighbouring pins (3.2 um of edge) can each drop to a via in a column
of their own before a cell can block them.

Pins
----

Pins are placed by interface and edge. The bits of every bus run in index order
along their edge, the same order as at the neighbour's side, so that a bus needs no
crossing at either end (General River Routing Algorithm, section 1).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - west
     - M4
     - from the north: lanes 0 to 3 (``arc_valid``, ``arc_ready``, ``arc_data``
       bits 96i to 96i+95), then ``tok_valid``, ``tok_ready`` and ``tok_data`` of
       ports 0 and 1 at mid-height, then lanes 4 to 7, at an even step
   * - east
     - M4
     - from the north: ``axi_aw*``, ``axi_w*``, ``axi_b*``, over the height of the
       bank columns
   * - south
     - M5
     - at the centre ``cfg_rst_n``, ``cfg_clk``, the register port, ``rst_n`` and
       ``scan_en``; ``scan_in[k]`` and ``scan_out[k]`` side by side at (k + 0.5)/16
       of the width
   * - north
     - M5
     - ``clk`` at the centre

Chain k starts and ends at its own sixteenth of the south edge, so that stitching by
location gives each chain a slice of the die.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps, also across the memories' M4 supply bars
     - 0.12
     - 5.4
   * - M5 over each token bank
     - straps of the bank's own grid, tied to its M4 bars and to the M6 straps
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 10.8
   * - M7
     - straps
     - 0.544
     - 10.8
   * - M8
     - straps
     - 1.6
     - 10.8
   * - M9
     - straps, the block's supply pins
     - 1.6
     - 10.8

The M6 straps stood at 5.4 um at first. On the same placement, the router's first
call left 4,462 violations with them, almost all on M6 over clusters 0 and 2, and
1,236 with the straps at 10.8 um (runs record of the routed design).

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um,
because the default arrays break the via spacing rules of the kit. A cell is at most
2.7 um of rail from an M5 strap. The memories draw 24 x 3.0 + 16 x 2.2 + 4 x 1.8 =
114.4 mW at full load, and each link RAM (4.3 mA at 0.7 V) is fed by three pairs of
M5 straps across its 56 M4 supply bars. The static drop is judged by sign-off's IR check
on the routed design (runs record of the sign-off run).

With the M6 straps at 10.8 um, a token bank (8.36 um wide) had only one or two M5
straps over it, and its drop reached 4.31% on VDD in sign-off. Sign-off also counts
the memories' Liberty power, so it takes 7.6 mW for a token bank, 5.76 mW for a link
RAM and 4.76 mW for a beta RAM. Two changes to the grid cut that drop. Each was
first measured in an open OpenROAD drop analysis of the floorplan, with the memories'
powers alone and sources over the M9 pins:

- the M8 and M9 straps at 10.8 um, not 21.6 um: they carry no signals, so this costs
  no routing track;
- a grid of each token bank's own, with M5 straps every 2.16 um over it.

The M5 and M6 straps elsewhere stay as they were, since the columns route on them.

That analysis gave 31.5 mV for the old grid (sign-off read 30.2 mV with every cell's
power), 26.2 mV with only the M8 and M9 change, and 17.2 mV with both. Sign-off's IR check on
the routed layout then read 2.36% (16.5 mV) on VDD and 1.92% (13.4 mV) on VSS
(runs record of the token bank grid).

Clock tree
----------

The tree is built from the north-centre pin as an SLVT tree below an LVT root buffer, with the
60 memory clock pins off the net. Each memory then gets a buffer beside its pin edge, fed from
the tree net, among those near it, whose estimated arrival lies nearest the middle of the
tree's second level. A buffer between the clock port and the root delays the whole tree by
about 18 ps, since the routed SLVT tree alone came out under 320 ps.

Two steps hold the routed arrivals between 320 and 380 ps at SS:

- The memory buffers load the tree nets they hang on, which the tree builder did not see. With
  the power grid of the token banks, four of them fell on one BUFx6f net of cluster 6, whose
  flops and memories then arrived at up to 393.5 ps (our own check on that layout). So each
  driver of such a net is upsized to a BUFx12f, or a BUFx16f under three or more memory
  buffers. In this layout 18 drivers are upsized.
- The flops right behind some clock gates of the pass control and the spill then arrived from
  316.8 ps. After the slew stage's last extraction, each clock cell that drives a flop or memory
  clock pin arriving before 324 ps, and none after 374 ps, takes the next slower threshold
  voltage of the same cell, twice at most. The footprint stays, so no wire changes.

On the final layout ``clk`` arrives at 323.3 to 374.4 ps at SS (skew 38.8 ps) and at 205.4 to
250.4 ps at FF, and ``cfg_clk`` at 87.0 to 95.7 ps at SS and 53.0 to 57.6 ps at FF.

Scan and routing layers
-----------------------

After the floorplan every flop (``DFFHQNx1`` to ``x3``) is swapped for the scan flop
of its drive and threshold (``SDFHx1`` to ``x3``). SE joins ``scan_en``, which the
placement buffers as a tree, and SI reads the flop's own QN until the chains are
stitched by location after global placement.

Signals route on M2 to M7 and the clock on M4 to M7. M1 holds only the cells' pins
and the rails, and M8 and M9 carry power alone.

Check
-----

``make check_floorplan`` reads the placed DEF and the synthesized netlist in the open
OpenROAD and fails on any miss of:

- the frozen die of 300.40 x 250.29 um and core of 296.08 x 245.97 um at a margin of
  2.16 um, a die of 1.2 to 1 within 1%, and a placed utilisation under 75% (the starting
  utilisation is reported only);
- the ten columns: orientation, order, gaps of 2.16 um and one pin edge in each, pairs
  facing each other across at least 12.0 um, and the beta column west of the field;
- no cell inside a keep-out and no memory overlapping another;
- every port on its edge at M7 or below, clk within 2% of the north centre, and every
  bus in index order;
- every flop a scan flop whose SE reaches ``scan_en`` through buffers;
- signal routing held to M1 to M7, supply straps on M1, M8 and M9, and the supply
  pins on M9.
