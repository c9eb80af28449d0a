First routed trial and the first whole sign-off run
===================================================

We took the reworked RTL (RTL freeze at 2d955da, 107,636 cells) through scan
stitching, the clock tree, routing, the ECO stage and the GDS merge, and ran the
whole sign-off on the result with ``make signoff`` at six layout threads and
four sign-off jobs. The route is a trial: it starts from global-route overflow
and stops after six router passes, so the layout has router violations, and
every figure below belongs to a layout that is not clean.

Floorplan, first try
--------------------

With the lane and beta strips at 45.0 and 30.0 um the pair channels came out at
17.01 um. The clock tree stage gave +16.1 ps of setup and +10.0 ps of hold
(placement parasitics), but global routing found 33.4% of the die above what
detailed routing can fill, up to 147% at (91.2, 190.4) um over cluster 0's
column, and 100 gcell edges with overflow after repair. Setup on the global
routes was -1,470.8 ps, and -570.3 ps after repair. The placer had put cluster
0's logic into the half-empty west strips, behind its own column, so its memory
nets crossed the column on M6, and the long lane and crossbar nets were
detoured. That run was stopped after its detailed routing, since its fill step
found no filler for LVT rows.

Floorplan, second try
---------------------

We sized the west strips for the logic that they hold (30.0 and 24.0 um), which
widened the channels to 22.25 um, and gave the fill step every threshold's
fillers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channels 17.01 um
     - Channels 22.25 um
   * - placement, setup at SS (ideal clocks)
     - +40.8 ps
     - +29.4 ps
   * - clock tree stage, setup / hold
     - +16.1 / +10.0 ps
     - +5.4 / +10.0 ps
   * - die above routable demand
     - 33.4%
     - 20.1%
   * - first global route, setup
     - -1,470.8 ps
     - -743.6 ps
   * - after repair on global routes, setup / hold
     - -570.3 / -95.0 ps
     - -247.8 / +8.0 ps
   * - overflow after repair
     - 100 gcell edges
     - 1 gcell edge
   * - router violations after six passes
     - 31,730
     - 9,338

The router's violation counts by pass in the second try were 53,736, 42,040,
28,933, 21,892, 19,394, 15,368 and 9,338. The worst paths on the routes run
from the crossbar's lane word registers (``u_xbar.lane_word``) to the stage
registers of the far clusters' stations, for example::

    u_xbar.lane_word[377]  ->  g_cluster[5].u_cluster.g_bank[0].u_station.stage_word[57]  -255.45

Each lane's word is now held once in the crossbar and read by all sixteen
stations, so the wire spans the bank field in one cycle. A copy of the word per
pair channel, as the out station of the plan has it, is the fix that the RTL
needs next.

ECO stage
---------

Extraction refused the routed layout (RCX-0577, 3,646 faults), so the ECO stage
repaired on route estimates: setup -255.5 ps before and -93.1 ps after, hold
+6.1 and +7.3 ps. It took 10,754 nets off their wires and routed them again with
six passes, which left 14,122 violations (4,893 shorts, 3,923 end-of-line
keep-outs, 1,797 end-of-line spacings, 1,654 metal spacings, 1,287 cut
spacings). The ECO on this layout made the routing worse, and it should run only
on a clean route.

Scan and clock tree
-------------------

Sixteen chains: chain 8 holds the 90 cfg_clk flops and each of the other fifteen
1,995 clk flops. The scan_en tree has 25 levels with a fanout of at most 48. The
tree builder hung the 60 memory clock pins on the register tree through 44
memory clock buffers.

Whole sign-off run
------------------

``make signoff`` at commit ed5eca7 (RTL of 2d955da), ``signoff run
signoff/pomelo.toml -j 4 --out build/signoff/pomelo``, both modes, corners SS,
TT and FF with the command's own extraction. The lines below were read from
the run's log. We stopped the run after 6,200 s, with routing, exceptions,
goals, faults and record still running, so it gave no verdict line and wrote
no report.json, and the own checks that make signoff runs after it did not run
on this layout.

::

    PASS  lock, size, design, bench (16 of 16), coverage (3 of 3), mutants (2 of 2),
          sdc (21 of 21), constrained (19 of 19)
    PASS  gatesim 24 of 25, equiv 6 of 7, placement 4 of 5, macros 15 of 16,
          grid 7 of 8, power 4 of 5, ir 2 of 3, parasitics 3 of 4, corners 11 of 12,
          clocks 16 of 17
          (each of these misses is only a pending row under which nothing fails)
    OPEN  rtl          yosys exited with -9 (killed for want of memory)
    OPEN  structure    9 constant outputs (axi_awaddr[8:0]) and 14 unread inputs not listed
    OPEN  crossings    81 crossings with no [[crossing]] entry
    OPEN  lvs          614 shorts
    OPEN  slack        setup/func/SS -0.085232 ns, u_xbar.lane_word[240] to
                       g_cluster[6].u_cluster.g_bank[1].u_station.stage_word[48], 50 of 66,608 endpoints
                       hold/shift/SS -0.19022 ns, u_cfg.wdata_x[25] to u_regs.held_wdata[25], 44 endpoints
    OPEN  electrical   243 pins over the slew limit at SS (worst 0.6776 ns, at most 0.32)
                       304 ports meet logic with no buffer between
    OPEN  drc          8 of 11 rules fail, M6.S.2 292, M5.S.2 112, M4.S.2 24, M2.S.6 1 and more

The gate-level bench passed on the synthesized and the final netlist from every
start, and the final netlist was proved equal to the synthesized one. The
proof of the final netlist against the RTL was killed by the kernel's
out-of-memory handler at 107,636 cells with four jobs beside it. It must run
alone.

What follows from this run:

- Routing first: the bounded trial leaves shorts, so DRC, LVS and extraction
  stay open until a route without overflow runs to the end.
- The crossbar's lane words need a register stage near each pair channel
  (the setup miss of -85 ps).
- The shift mode needs the same bounded treatment of the register-port
  crossing as the function mode (the hold miss of -190 ps in shift).
- Crossing entries for the handshake and the resets, allow entries for the
  fixed address bits and unread inputs, and port buffers.
