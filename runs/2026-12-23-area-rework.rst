Area rework of the RTL
======================

After clock gating the netlist still had 160,873 cells and 43,909 registers at
LANES = 8, twice the plan and above the roughly 110,000 synthesized cells at
which a whole sign-off run fits this machine's memory. Each register costs
about three cells (the flop, the inverter behind its QN-only output and often
an enable multiplexer), so the rework went after registers first. Three units
were reworked side by side on their own branches, each held to the nine bench
runs, and merged in commit 2d955da. Counts are from ``make synth`` at that
commit and at b765663 before it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - 8 clusters
     - 82,295
     - 56,704
     - 16,936
     - 12,336
   * - 8 lanes
     - 19,194
     - 9,861
     - 7,392
     - 4,448
   * - 4 backward pipes
     - 18,619
     - 10,788
     - 6,836
     - 3,192
   * - token crossbar
     - 10,222
     - 5,408
     - 2,464
     - 1,156
   * - spill
     - 8,380
     - 6,790
     - 3,489
     - 3,083
   * - top-level glue
     - 6,570
     - 5,650
     - 14
     - 14
   * - pass control
     - 4,789
     - 3,882
     - 4,108
     - 3,292
   * - streamer
     - 4,052
     - 2,517
     - 1,290
     - 1,114
   * - beta store
     - 2,662
     - 2,470
     - 423
     - 423
   * - frame control, registers, hub, crossing
     - 4,078
     - 3,554
     - 951
     - 951
   * - total
     - 160,873
     - 107,636
     - 43,909
     - 30,015

What changed, in the order of the saving:

- Clusters: the thread queue went from 16 to 4 entries (three retires at most
  can arrive after room falls), one 16 x 8-bit histogram per cluster replaced
  two per station, the emission limits are registered once per cluster, the
  read-ahead queue takes a refill word into one of its halves in one write,
  and the queued bit moved into the redundant top bit of the token entry's head
  pointer, which removed 128 flops per cluster.
- Lanes: the skid buffer is the arc register plus one spare, the cost stage is
  logic between the arc and request registers, and five request entries hold
  each insert from admission to its judged response, in place of the re-issue
  queue and the compare register.
- Crossbar: each requester's word is held once, and a lane gets back only
  valid and status.
- Backward pipes: the group buffer keeps link addresses and the link is read
  again when it is judged, and the walk queue is gone.
- Pass control: directory heads are 10-bit link addresses.
- Spill: the burst pointer stores are shift registers, and a full beat goes
  straight into the write buffer.

The spill unit's new timing exposed a race that the bench caught: a write
address could be issued in the cycle of a failing write response. The address
is now blocked by that response. With LANES = 4 the same bench run had failed
on the old spill unit in the same way, before this fix.

The bench passed all nine runs at 2d955da with throughput_pct and
backward_throughput_pct at 100.00. The workload run takes 19,664 cycles against
19,496 before, since a pass re-reads its links, and the overflow case spills
5,193 links against 5,228, which depends on timing once the store is full.

LANES stays at 8. At LANES = 4 the same RTL gives 98,201 cells, nearer the
planned 80,000, but the arc interface of the requirements has eight ports and
the block at 8 lanes fits the sign-off run. Mutants, coverage and sign-off
were not run on this RTL in this record.

``make place`` at six threads on 2d955da, with ideal clocks: 138,648 placed
cells (9.4% SLVT) in 44,136 um2 at 61.4%, a die of 298.51 x 248.67 um from
56.02%, worst setup slack +40.8 ps at SS and -4.8 ps of hold. The floorplan
check passed. The pair channels came out at 17.01 um, against 24.25 um before.
