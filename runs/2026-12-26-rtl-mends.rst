RTL mends and the cfg_clk floor
===============================

Four faults were seen at the block's ports on legal input after release
1.0.1, and the ``cfg_clk`` tree had no lower bound. This record covers the
mends, the tests that show each fault, the layout runs of the day and the
whole sign-off of the new layout, which ran on f2631a5.

Faults and their tests
----------------------

Each mend has a test in the bench that fails on the RTL before it, and a patch
in ``tests/faults`` that puts the old code back into a copy of the RTL. The
fault runs (``make -f tb/bench.mk fault-runs``) and the sign-off faults check
must see every patch caught.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Fault and mend
     - Test
     - First failure before the mend
   * - The link allocation left out the RAM of the oldest recorded operation
       after that operation had gone, decoded from its live address (RAM 3 at
       the null pointer). ``avoid`` now also needs the operation to be
       requested (5a9e2de).
     - ``workload`` run on the new case ``sustained``: the specification's
       sustained load with the lanes in step on distinct banks and random
       costs
     - ``link_bank.sv:398: Assertion failed`` in cluster 2 at 7,767 ns (two
       inserts reserved one RAM)
   * - Live compaction's waiting free was presented on the other cluster's
       port once the compaction was idle. The pipe now asks no hold and keeps
       its side and slot until the free is taken (f69719f).
     - cases ``compact`` and ``compact_queue`` at the ends of the two
       ``cases`` runs, with write responses 30 to 200 cycles late
     - ``tests/cases/compact: FREE_LINKS 6120 when idle, expected 6144``;
       ``link_bank.sv:401: Assertion failed`` in cluster 3 for the queue case
   * - ``SPILL_ERR_ADDR`` kept the first of two failed bursts. It now holds
       the last, with bit 0 set when the one before it failed too (8b0ecbe).
     - ``errors`` run: the fourth burst's answer held 3,000 cycles, then
       both, the fourth alone and the fifth alone answered SLVERR
     - ``fourth and fifth bursts failed: SPILL_ERR_ADDR 0x00010600 gives the
       failed places 0x00010600``
   * - A START during a pass was held until the pass ended. The mend (stop
       the pipes and the spill, finish issued bursts with empty beats, then
       initialise) is at 68bc5f6 and is not in this layout (below).
     - ``make -f tb/bench.mk restart-in-pass``: four STARTs in the first pass
       of the case ``restart``
     - ``START during a pass: arc_ready 0xff and STATUS 0x06 200 cycles after
       the answer``

The tests depend on timing. The allocation fault shows only after the pass's
stalls have put the lanes out of step: five of 42 variants of the sustained
case failed before the mend, and the committed one is the first of them. The
compaction fault shows only when the free still waits as the compaction ends
and the next queued slot lies in the other cluster, which one of 31 lattice
beams gave for ``compact`` and 11 of 31 for ``compact_queue``. Both patches
were caught again on the final RTL, but a change to the pipes, the write
responses or the cases before them can hide the fault.

Throughput during a pass
------------------------

The ``workload`` run now drives the sustained load with random costs, so
about one insert in four lowers a token's cost and queues a live compaction.
Outside passes every offered lane-cycle is taken (``FIGURE throughput_pct
100.00``). During passes 70.43% are taken (``FIGURE backward_throughput_pct``),
against the target of 90%: the hold of each compaction refuses every lane that
names its slot from the hold read until four cycles after the release. The old
workload case, whose inserts never lowered a cost, gave 100%. The miss is in
``signoff/pending``; no RTL change was made for it.

cfg_clk tree
------------

The ``cfg_clk`` tree reached its 90 flops at 87.0 to 95.7 ps at SS in release
1.0.1. The clock-tree stage now puts a chain of BUFx2 buffers between the pin
and the tree's root, one at a time until the earliest flop lies at 350 ps on
the placement estimate without derates. The routed tree came out about 20 ps
earlier than that estimate. The own clock check now holds both clocks to 320 ps
at SS, and ``make checks-bad`` shows it failing on ``cfg_clk`` 100 ps early
(``cfg_clk slow 254.3 to 271.8 ps``) while ``clk`` passes.

The ``clk`` root buffer now takes the threshold (SLVT, LVT or RVT, or no
buffer) that centres the tree's estimate in the window. On the first layout of
the day the SLVT buffer of release 1.0.1 left 28 flops of lane 4 at 318.9 ps.

Slew stage
----------

The slew stage resizes each driver that the timer lists over its slew limit
and legalises it with every other cell locked. The database escapes the
brackets of hierarchical names and the timer's listing does not, so a listed
driver with a bracketed name was locked too, and the legaliser left it
overlapping its neighbour (DPL-0033 on the second run below). The names are
now compared without the escapes. Two workarounds were tried first and
dropped: freeing the cells beside each driver moved cells under wires that
were kept, and a search of our own for a free span counted soft blockages as
taken and moved drivers up to 270 um.

Layout runs
-----------

All runs at six threads, from the same floorplan and flow settings.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - RTL
     - Result
   * - 5a9e2de (allocation mend)
     - GDS; ``cfg_clk`` 332.1 to 349.9 ps at SS behind 10 buffers; ``clk``
       318.9 to 365.8 ps, 28 flops under the floor
   * - the same, RVT root buffer
     - stopped in the slew stage: a resized driver overlapped a locked
       neighbour (DPL-0033)
   * - the same, neighbours within 3 um left free
     - stopped at extraction: 414 nets touched other nets' metal, since
       moved cells sat under wires that were kept
   * - 0515ac5 (three mends)
     - GDS; clock check passed (``clk`` 323.5 to 371.1 ps, ``cfg_clk`` 354.3
       to 371.8 ps); sign-off's slack and electrical checks passed on it
   * - 68bc5f6 (with START during a pass)
     - ``clk`` tree at 343.1 to 392.3 ps at SS on the estimate with any root
       buffer; detailed route stopped at 197 violations (M6, V5 and V6 over
       the bank memories of cluster 1, between crossbar nets), and the
       layout was not extracted
   * - the same, M6 at 85% in global routing
     - 482 gcell edges of overflow, stopped
   * - f2631a5 (three mends, the slew stage's name fix)
     - GDS, the layout signed off below

START during a pass stays out
-----------------------------

The mend of START during a pass (68bc5f6) holds the pipes in reset and stops
the spill at a START, finishes issued bursts with empty beats and their
responses, and begins the initialisation within 8 ``clk`` cycles of the later
of the START and the last response. Its testbench passed all twelve runs, and
its fault patch was caught. Its layout did not close: on that netlist the
tree builder made a ``clk`` tree about 30 ps later than on the others (memory
taps aimed at 326.1 ps against 295.1), so no root buffer could centre it, and
the detailed route stopped at 197 violations, 128 of them on M6 and 62 on V5
and V6, in a band at y = 80 to 100 um over the bank memories of cluster 1,
between crossbar and bank nets. Global routing with M6 at 85% of its capacity
overflowed on 482 gcell edges. With no cause that we could mend within the
session, f2631a5 takes the mend out again and keeps its checks behind
``+restart_in_pass``, run by ``make -f tb/bench.mk restart-in-pass``, which
fails on this RTL.

Whole sign-off
--------------

The layout of f2631a5 was rebuilt with the flow's results removed from
``build/``, and ``signoff run signoff/pomelo.toml -j 4 --record`` ran on it
from 02:43 to 06:38 (3 hours 55 minutes, the command's process at up to
31.3 GB, the machine's memory full and up to 20 GB of a 40 GB swap file in
use while the RTL reader and the mutants' proof ran together). The views (two
jobs), the own checks and ``check_views`` ran beside it. It ended::

    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_backward_throughput_pct: 70.43 (at least 90) [open: ...]
    PASS  faults       9 of 9 items passed, 744 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pomelo (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (4d97088)
     - This layout (f2631a5)
   * - worst setup slack, SS
     - +25.9 ps
     - +23.7 ps (link RAM read to a backward pipe's walk pointer)
   * - worst hold slack, FF
     - +7.2 ps
     - +8.7 ps
   * - cells at synthesis (sign-off's count)
     - 109,563
     - 109,601
   * - cell area
     - 22,703.6 um2
     - 22,689.7 um2
   * - ``bench_backward_throughput_pct``
     - 100 (old workload case)
     - 70.43 (sustained case), pending
   * - power at TT on the workload run
     - 308.1 mW
     - 308.0 mW
   * - IR drop, VDD and VSS
     - 2.36%, 1.92%
     - 2.37%, 1.93%
   * - mutants caught
     - 48 of 50
     - 47 of 50 (new survivor 97)
   * - RTL proof points on random cycles
     - 19 of 99,489
     - 18 of 99,492

Every other check passed: lock, size, design, structure, placement, equiv,
crossings, coverage (100% of 1,688 lines, 99.75% of 814 branches), bench (16
items), lvs, rtl, gatesim (24 of 24), electrical, parasitics, slack,
corners, power, grid, drc (162 windows), mutants, exceptions, constrained,
clocks, sdc, ir, macros, routing and faults (9 of 9, the four new patches
among them).

Beside it, the own checks passed (``make checks`` with the final database):
reset, clock tree, SLVT share (8.0%), access stages, scan shift and chains,
and the routed gate. ``check_views`` passed four of five parts. Its sign-off
part failed because sign-off lists no slack for ``axi_bresp[1]``, whose
endpoints all have worse paths from elsewhere. A timer session of ours on the
final database and the views' SPEF gives that input +24.7 ps of setup and
+95.9 ps of hold at SS, and +187.5 and +46.6 ps at FF. Every compared port
was at most 1.1 ps more optimistic than sign-off.

Mutant 97, ``capture`` held at 1 where the link bank loads ``oldest_valid``,
is new among the survivors. With ``avoid`` now requiring the recorded
operation to be requested, the mutant changes only which RAM an insert takes,
which no case shows at the ports. It needs a better test, which was not
written in this session.

Not run: the release form (``--release``), further DRC seeds on this layout,
and gate-level runs of ``restart-in-pass``.
