Placement of the first RTL
==========================

We ran ``make place`` (synthesis, floorplan with pins, scan flops and power grid,
then timing-driven placement) on the first RTL that elaborated, and then
``make check_floorplan`` and the early sign-off run on the placed DEF. Clocks are
ideal at this stage and the memories are timed from their typical view with a 10%
derate, so every figure below is an estimate. No clock tree, routing, hold repair,
scan stitching or drop analysis was run.

Size
----

Synthesis gave 206,351 cells, 43,612 of them registers, in 51,626 um2 with the
memories. That is about 2.5 times the planned 80,000 cells and twice the planned
cell area. The die follows from 56% of the core and comes out 338.85 x 282.42 um
against the planned 280 x 234 um. The pair channels took the extra width
(27.11 um against the 12.0 um that their wires need), and every other strip kept
its planned width.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells each
     - Registers each
   * - lane (8)
     - 3,650 to 3,840
     - 924
   * - cluster (8)
     - 11,210 to 11,350
     - 2,083
   * - backward pipe (4)
     - 7,050 to 7,150
     - 1,709
   * - pass control
     - 12,321
     - 4,108
   * - spill
     - 13,112
     - 3,489
   * - token crossbar
     - 10,724
     - 2,464
   * - streamer
     - 5,342
     - 1,290
   * - beta store
     - 2,830
     - 423
   * - frame control
     - 2,130
     - 295
   * - registers, both sides
     - 1,754
     - 504
   * - lane hub
     - 436
     - 127
   * - top-level glue
     - 8,957
     - 14

A whole sign-off run is known to need 36 GB at 90,000 ASAP7 cells on this machine,
and the placed design already holds 249,261 cells, so the size has to come down
before a full sign-off run can fit.

Failing paths and fix
---------------------

The first placement, which legalised once after timing repair, missed setup at
one endpoint:

.. code-block:: text

   g_cluster[2].u_cluster.g_bank[0].u_bank.u_macro/rdata_out[26]
     -> g_cluster[2].u_cluster.g_bank[0].u_station.res_data[36]   -72.2 ps
   ..._2002_/SN (FAx1_ASAP7_75t_L)   slew 277.4   delay 206.9

Repair had left that path at +37.5 ps. Legalisation then moved cells up to
18.8 um in the crowded pair channel, and the station's full adder (the weakest
cell on the path, with no larger size in the kit) was left driving a long wire.
We added a second round of timing repair on the legal placement, followed by a
second legalisation (``flow/place.tcl``), which moved nothing further than 0.0 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - One legalisation
     - Repair after legalisation
   * - setup WNS (slow)
     - -72.2 ps
     - +23.1 ps
   * - setup TNS (slow)
     - -72.2 ps
     - 0
   * - hold WNS (ideal clocks)
     - -5.9 ps
     - -4.5 ps
   * - placed area
     - 57,860 um2
     - 57,762 um2
   * - utilisation
     - 62.3%
     - 62.1%

The RTL changed by a few hundred cells between the two runs, so the second
column is on a slightly newer netlist. An earlier run on the first RTL missed by
18.8 ps from a token bank's read data to ``thread_queue`` through
``push_thread[0]``, which sets the write index of the second station's push and
then enables 20 queue bits. That path no longer shows among the worst ten.

Worst paths after the fix
-------------------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_regs.ring_rptr_field[0]``
     - ``u_spill.ring_room``
     - 23.1
   * - ``g_lane[7].u_lane.arc_source_cost[1]``
     - ``g_lane[7].u_lane.cost_valid``
     - 26.0
   * - ``g_cluster[7]`` link RAM 2 ``rd_out[33]``
     - ``g_cluster[7].u_cluster.u_links.oldest_source[0]``
     - 33.2
   * - ``g_cluster[7]`` token bank 1 ``rdata_out[28]``
     - the same bank's ``wdata_in[32]``
     - 35.5
   * - ``g_cluster[5]`` link RAM 2 ``rd_out[40]``
     - ``g_cluster[5].u_cluster.u_links.oldest_source[0]``
     - 40.0
   * - ``g_cluster[7]`` token bank 1 ``rdata_out[28]``
     - the same bank's ``wdata_in[27]``
     - 41.3
   * - ``g_cluster[1]`` token bank 1 ``rdata_out[27]``
     - ``g_cluster[1].u_cluster.g_bank[1].u_station.hist[34]``
     - 42.1
   * - ``g_cluster[2]`` link RAM 0 ``rd_out[17]``
     - ``g_pipe[1].u_pipe.compact_state[2]``
     - 43.3
   * - ``u_xbar.return_id[49]``
     - ``g_pipe[3].u_pipe.compact_limit[14]``
     - 44.1
   * - ``g_cluster[1]`` token bank 0 ``rdata_out[29]``
     - ``g_cluster[1].u_cluster.compact_queue[14]``
     - 44.7

Diagnosis
---------

- Seven of the ten worst paths start at a memory's read data, which leaves the
  macro 240 ps after the clock (with the 10% derate) and then goes through a
  compare or an add in the same cycle. The read-modify-write of a token bank
  (read data to the same bank's write data) keeps 35 ps.
- The worst path crosses from the registers in the south strip to the spill unit
  at the east edge, across the bank field, so the ring pointers want a register stage near
  the spill unit.
- The clock tree will take 30 ps of uncertainty that is already counted and up to
  60 ps of skew that is not, so the margin of 23 ps is not yet a margin.
- The only hold miss is ``cfg_req`` into its synchroniser (-4.5 ps at the fast
  corner), which hold repair after the tree will take.
- The placer's routing estimate has the top 5% of vertical demand at 1.11 of
  capacity, in the pair channels, so the channels' vertical tracks are the first
  thing to watch at global routing.

Checks
------

``make check_floorplan`` passed (die 338.85 x 282.42 um, starting utilisation
55.99%, placed 62.09%). The early sign-off run on the placed DEF passed lock,
placement (taps), exceptions, constrained and sdc in both modes
(``SIGNOFF PARTIAL``). It noted that ``rst_n`` and ``cfg_rst_n`` are timed by
their maximum delays alone, with no port budget, which is as intended.
