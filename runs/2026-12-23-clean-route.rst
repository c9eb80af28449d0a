Clean route of the full-size design
===================================

The first whole sign-off run (ed5eca7) was made on a trial route that left
14,122 router violations, and it missed setup by -85.2 ps on the crossbar's lane
words. This record covers the changes that took the same RTL to a clean route
with setup met, and the variants that decided them. Every layout below was
built with ``make`` at six layout threads from committed files or from the
variant named, so each figure repeats at that thread count.

Lane words
----------

The worst paths of the first run ran from the crossbar's one copy of each lane
word (``u_xbar.lane_word``) to the stage 2 registers of the far clusters'
stations. The crossbar now keeps a copy of each lane word beside each pair of
clusters (a0af448), loaded on the same request valid, so the access keeps its
five stages and its bench runs. Synthesis grew from 107,636 to 109,607 cells
(1,536 registers). On the first global route those paths left the list of the
worst; the worst now runs from the hub's held slot through the arbitration to
the lanes' skid registers, with 16 to 23 gates.

Routing over the memory columns
-------------------------------

On the clock-tree layout of a0af448 the router's first call ended with 4,462
violations, 93% of them on M6, and every further call gained less (2,618,
1,683, 1,463 and 1,352). They lay over cluster 0's column and over the backs of
clusters 1 and 2. Only M6 runs east-west over a memory, and two things filled
it:

- Cluster logic sat behind its column. The token banks stood with their pins on
  the column's pin edge, which left a room of 8.36 x 33.6 um behind each bank,
  and the placer filled those rooms and the west strip with cluster logic whose
  memory nets then crossed the column.
- The M6 straps at a pitch of 5.4 um took 11.8% of the tracks.

Abutted memories also left one M4 fault at the lowest pins of every token bank
and beta RAM, against the obstruction of the memory below, which no router call
removed.

.. list-table::
   :header-rows: 1

   * - Variant (on the same synthesis)
     - Setup on the repaired global route
     - Router violations by call
   * - as before
     - -131.6 ps
     - 4,462
   * - M6 straps at 10.8 um
     - -75.0 ps
     - 1,236, 674, 498
   * - token banks set back 8.36 um (off the track grid), M6 straps at 5.4 um
     - -68.4 ps
     - 5,790, 5,271
   * - banks set back 8.208 um (19 x 0.432), M6 at 10.8 um
     - +14.4 ps
     - 1,873, 380, 111, 111
   * - the same, with 30% off M6 over the memories in global routing
     - -11.8 ps
     - ..., 19
   * - the same with 2.16 um between stacked memories
     - +15.5 ps
     - 248, 248
   * - the same with 30% off M6 over the memories
     - -53.1 ps
     - 0

The last row is the flow at f1e1a38. The router's counts per pass of its one
call were::

    [INFO DRT-0199]   Number of violations = ...
    ROUTE detailed route call 1: 0 violations
    ROUTE antenna violations 0

With 30% taken off M6 over the memories, global routing ends with overflow on
1,596 gcell edges of M6 against that reduced capacity, at 20% to 30% over it on
most of them, while the router's call ends clean. Taking the reduction 1.2 or
2.4 um in from the memories' edges, or taking 15% or 20% off, left 1,050 to 1,666
such edges and routed clean as well. The flow therefore accepts that overflow,
and the issue's rule of no global-route overflow before detailed routing is
listed as open.

ECO stage
---------

The ECO stage runs the layout tool's routed-timing repair on the clean route. It
extracted the design, kept one round that added one repeater, and routed the
touched nets clean:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - Before the ECO stage
     - After
   * - setup at SS
     - +0.5 ps
     - +3.6 ps
   * - hold at SS / FF
     - +22.9 / +4.1 ps
     - +26.5 / +9.3 ps
   * - router violations, wiring faults
     - 0, 0
     - 0, 0

The final netlist was proved equal to the RTL (``make equiv
EQUIV_NETLIST=build/flow/final.v``, 73 s), and the own checks of scan chains,
scan shift, SLVT share (9.0%) and five-stage access pass on it.

Clock tree
----------

The own clock check read the routed tree of f1e1a38 at 263.7 to 353.7 ps at SS
with 69.5 ps of skew. The flops sat at 284 to 333 ps, under the 320 ps that the
neighbouring blocks are balanced to, and the memories, each hung on its nearest
leaf buffer, at 308 to 354 ps, those at the far east last. Three changes in the
clock-tree stage (6d078ca) put every pin in the window:

- the tree is built for 20 ps of skew in place of 40;
- one SLVT buffer between the clock port and the root delays the whole tree
  alike (three LVT ones gave 55 ps and 358.5 to 421.2 ps);
- each memory's buffer takes its input from the tree net, among the inputs of
  the leaf buffers within 40 um of its pin and of their drivers, whose arrival
  lies nearest the middle of the tree's second level.

.. list-table::
   :header-rows: 1

   * - Tree
     - SS arrivals (skew)
     - FF arrivals (skew)
     - Setup at SS / hold at FF after the ECO stage
   * - f1e1a38
     - 263.7 to 353.7 ps (69.5)
     - 168.3 to 228.2 ps (49.1)
     - +3.6 / +9.3 ps
   * - three LVT root buffers, taps one level up
     - 358.5 to 421.2 ps (49.9)
     - 222.5 to 269.6 ps (39.0)
     - +9.2 / +7.3 ps
   * - 6d078ca
     - 322.9 to 379.4 ps (44.3)
     - 200.8 to 245.1 ps (37.8)
     - +24.3 / +7.8 ps

Slew
----

A sign-off run of slack, electrical and clocks on the layout of f1e1a38 found
157 pins over the 320 ps slew limit at SS in both modes, and one setup miss of
-2.3 ps where the flow read +3.6 ps::

    fail slew/func/SS: 157 pins over; worst rebuffer2393/A 0.5801 ns (at most 0.32)
    fail setup/func/SS: -0.002298 ns (at least 0), ... g_ram[0].u_ram.u_macro/rd_out[35]
         to ... g_ram[0].u_ram.u_macro/wd_in[1]; 1 of 69876 endpoints miss

The layout tool's timer read the same pins at about a quarter of that (135 ps at
``rebuffer2393/A``, whose net has 30 fF and 3.4 kohm behind an ``INVx1``), from
parasitics that match the sign-off run's, so its repair left them. The slew
stage (9c08c29) has the open timer list the pins over their limit on the ECO
stage's layout. On the layout of 6d078ca it listed 132 pins behind six drivers.
Four ``BUFx2`` became ``BUFx6f`` and two ``INVx1`` became ``INVx3``, twelve nets
were routed again without a violation, and the open timer then read no pin over
its limit. Setup and hold did not move.
