START during a pass and the throughput during a pass
====================================================

Two faults were still open at the ports: a START during a pass was held until
the pass ended, and during a pass only 70.43% of the offered lane-cycles were
taken on the sustained load, against 90%. This record covers both mends, the
three attempts at the throughput, the layout runs and the whole sign-off of
the new layout.

START during a pass
-------------------

The mend of 68bc5f6 is back: a START holds the pipes in reset and stops the
spill, bursts already issued are finished with empty beats and answered, and
the initialisation begins within 8 ``clk`` cycles of the START or of the last
of those responses, whichever is later. One rule was added. At 68bc5f6 a START
took the spill back to ``RING_WPTR``, which is the failed place when the last
burst failed, so ``CTRL = CLEAR_ERR | START`` wrote the next burst at the
failed place, and START followed by CLEAR_ERR left a host that had moved
``RING_RPTR`` past the failed place one place ahead of the spill, which then
waited for room for ever. The spill now keeps its ring position across a START,
a START clears ``SPILL_ERR`` as the initialisation begins, and a failed place
is skipped in every order of the two writes (interface, Ring).

The ``restart`` run makes six STARTs during the first pass of the case
``restart``, at eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - START
     - Before the mend
     - With the mend
   * - with a burst outstanding (STATUS 0x06)
     - ``arc_ready 0xff and STATUS 0x06 200 cycles after the answer``; 15
       token words and 2 bursts of the dropped utterance after it
     - ``arc_ready`` high 337 cycles after the answer, 292 after the last
       response
   * - with ``SPILL_ERR`` set and the pass waiting
     - ``START after a failed burst: arc_ready never rose again``
     - 332 and 292 cycles; ``LOST_LINKS`` unchanged
   * - ``CLEAR_ERR | START`` after two failed bursts
     - ``AW raised at 0x00103c00 after an error response and before
       CLEAR_ERR``
     - next burst at the place after the failed ones
   * - START, then ``CLEAR_ERR``, after two failed bursts
     - ``arc_ready 0xff and STATUS 0x0e 200 cycles after the answer``
     - 281 cycles; first burst after the failed places

After each START the run checks FRAME 0, 6,144 free links, STATUS, and that
the restarted utterance matches the model. The patches ``start_held_by_pass``
and ``start_back_to_wptr`` put the two faults back and are caught. At four
lanes (``make -f tb/bench.mk bench-build BENCH_LANES=4`` with a build folder of
its own) the restart run passes all six STARTs; the ``holds`` run fails there
because its directed cases are laid out for eight lanes.

Throughput during a pass
------------------------

Probes on the sustained load at eight lanes (removed afterwards) showed where
the lane-cycles went: 503 holds over the passes, 15.2 cycles each (1.2 to the
hold read's grant, 4 for its answer, 8 of walk over about 3.9 links, 1 to the
list write, 1 to the release), and 490 of the 503 freed no link. Of 1,509
refused lane requests, 1,386 were refused by the hazard check and 123 lost
their bank to another lane. The figures below are ``FIGURE
backward_throughput_pct`` of the ``workload`` run. The stimulus seed of that
run does not change the sustained case, so the spread comes from the case's
graph: ``tests/cases/generate.py --sustained-seed N`` (19 is the committed
case).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Attempt
     - Eight lanes
     - Four lanes
   * - none (f2631a5)
     - 68.9 to 70.4%
     - 70.4 to 75.0%
   * - 1. shorter hold: the holding pipe wins its bank, the hold read goes
       with the hold, the walk starts on the answer, the release comes with
       the list write (hold 11.9 cycles)
     - 71.1 to 75.2%
     - 73.2 to 77.7%
   * - 2. walk without the hold, holding only for a check of the head and
       the list write
     - 99.5 to 100%
     - 99.5 to 100%
   * - 3. list scan: the queued list is read from the link store first, and
       the token is held only when a link lies beyond the lattice beam
     - 98.7 to 100%
     - 99.1 to 100%

The first attempt cannot reach 90%, since the answer of the hold read alone
takes four of the five cycles that a hold may last at that number of holds.
The second changes the hold protocol that the protocol models settled, and
three fault patches (``allocation_stale_oldest``, ``compact_free_side`` and
``compact_free_side_queue``) were no longer caught by any run. The third is
merged: it leaves the hold as it was and removes the holds that free nothing,
5 to 13 holds remain in a run, each freeing one or two links, and the lowest
free count of a cluster stays at 224 of 768 as before. Neither of the first
two attempts was merged.

The scan moved the timing that two fault tests depend on. The lattice beams of
the cases ``compact`` (16) and ``compact_queue`` (1) were chosen again so that
the waiting-free patches are caught, and an assertion in the link bank (an
allocation leaves out one of the three RAMs) now catches
``allocation_stale_oldest`` whatever the lanes' order. Two new patches
(``compact_scan_every``, ``compact_scan_swap``) show the pipe's assertions
``hold_frees_link`` and ``compact_own_list`` failing.

Mutant 97
---------

Mutant 97 of the last sign-off (``capture`` held at 1 where the link bank
loads ``oldest_valid``) passes all twelve runs. It moves only which RAMs the two
inserts of a cycle take. In twelve variants of a case that fills cluster 2 to
32 links below its size, with both stations inserting, the RTL itself lost 5
to 24 links in four variants and the mutant lost links in two others, so no
case at the ports separates them. Checks bound into every link bank
(``make -f tb/bench.mk link-bank-checks``, a build of its own, since the run
list's testbench must stay at the ports) stop every run under the mutant:
``oldest waiting operation: record 1 after a cycle in which operations 00000
waited``. The patch ``tests/faults/checks/oldest_record_stale.patch`` holds
them to it. The sign-off mutant check runs the port testbench only, so it
still counts 97 as a survivor.

The same variants show a weakness of the allocation: with both stations of a
cluster inserting, links are lost while others are free (in one variant 66
links were free, all in one RAM, and ``LOST_LINKS`` advanced by 17). The
allocation balances the RAMs' queues, not their free lists.

Layout runs
-----------

All runs at six threads from the same floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - RTL and flow
     - Result
   * - f2631a5 with the START mend, full M6 capacity over the memories
     - global route without overflow; the detailed router stopped at 197
       violations after three calls (74 shorts, 65 cut spacing, 50
       end-of-line and 8 other spacing rules, on M6, V5 and V6), at x = 56 to
       140 um and y = 80 to 100 um, over the token banks of clusters 0 to 2
   * - the same, 20% of M6 kept free over each token bank
     - 80 gcell edges over the reduced capacity; no violation after one call
   * - the same, 15%
     - 229 edges over it; 30 violations, then none
   * - the same, 10%
     - 2 edges over it; no violation after one call
   * - the same, 10%, flow to GDS
     - SS setup +25.5 ps, FF hold +5.0 ps; ``clk`` 323.8 to 379.7 ps at SS
   * - e7ab3b8 (both mends, 10% margin)
     - 16 edges within the margin, none beyond it; no violation after one
       call; SS setup +26.4 ps, SS hold +19.1 ps, FF setup +183.2 ps, FF hold
       +6.6 ps; the layout signed off below

Only M6 runs east-west over a memory, and the crossbar band crosses the token
banks at y = 77 to 110 um. Near the cluster 1 and 2 banks the routed M5 and M6
wire came to about the tracks' full length in that box, which global routing
at full capacity allowed and the detailed router could not finish. The route
stage now keeps a tenth of M6 free over each token bank and 1 um beside it,
and counts an edge there as overflow only beyond the capacity that the margin
took off. On a made-up congestion report with one edge within the margin, one
over a bank beyond it and one elsewhere, the stage's count gave ``ROUTE global
route overflow on 2 gcell edges, 1 more within the token banks' margin``, and
the stage stops on any such overflow.

Whole sign-off
--------------

The layout of e7ab3b8 was built with ``build/`` empty of flow results (11.6
minutes to the merged GDS at six threads), and ``signoff run
signoff/pomelo.toml -j 6 --record`` ran on it from 09:47 to 12:41 (2 hours 54
minutes, the command's process at up to 26.0 GB, the machine's memory full and
about 24 GB of a 40 GB swap file in use at the samples taken). Beside it ran
the views (two jobs), the own checks, ``check_views``, ``make
prove-backward`` and six further DRC seeds.

::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  rtl          7 of 7 items passed, 3683 s
    PASS  slack        36 of 36 items passed, 4414 s
    PASS  mutants      2 of 2 items passed, 5141 s
    PASS  exceptions   3 of 3 items passed, 7955 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 1312 s
    SIGNOFF PASS pomelo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f2631a5
     - e7ab3b8
   * - worst setup at SS
     - +23.7 ps
     - +41.5 ps (pipe 2's ``offset`` to ``base``)
   * - worst hold at FF
     - +8.7 ps
     - +7.0 ps (a scan shift path of the frame directory)
   * - backward throughput on the sustained load
     - 70.43%
     - 99.22%
   * - cycles of the ``workload`` run
     - 20,168
     - 18,950
   * - cells at synthesis
     - 109,601
     - 111,046
   * - power at TT
     - 308.0 mW
     - 308.2 mW
   * - IR drop, VDD and VSS
     - 2.37%, 1.93%
     - 2.37%, 1.93%
   * - coverage, lines and branches
     - 100% of 1,688, 99.75% of 814
     - 100% of 1,708, 99.64% of 827
   * - mutants caught
     - 47 of 50
     - 47 of 50
   * - RTL proof, compare points on random cycles
     - 18 of 99,492
     - 19 of 100,509
   * - fault patches caught
     - 9 of 9
     - 14 of 14

The three uncovered branches are in the live compaction: the two that need a
lost link during a pass, as before, and the wait for ``hold_grant``, which the
hub gives in the cycle of the request. The mutant survivors are 1 and 92 of
the backward pipe, which ``make prove-backward`` proves equal to the pipe (its
harness now connects the list scan's ports), and 98, the former 97 (above).

Own checks on the same layout, all passed: ``clk`` 323.1 to 375.8 ps at SS
(skew 38.8) and 202.6 to 243.2 ps at FF, ``cfg_clk`` 339.3 to 355.8 ps at SS and
175.8 to 184.5 ps at FF; SLVT 9.7%; 128 five-stage paths; 16 chains shift;
the routed gate with no pending row. ``check_views`` passed four of its five
parts and failed the sign-off part on one port, ``axi_awready`` hold at SS,
3.2 ps above sign-off's slack against a bound of 2 ps. The DRC seeds 6, 7 and
10 to 13, run with ``--only drc``, passed on this layout, each on 162 windows.
