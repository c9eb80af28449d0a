Closure: fixed outline, global routing without overflow, and the whole run
==========================================================================

These runs built and judged the layout that ``make gds`` builds at 65a22a6 and
every later commit of this record (RTL of a0af448, unchanged). The flow ran at
six threads. Synthesis, the scan and clock-tree stages were reused by content
from c13b3d9, since their inputs did not change; the floorplan stage ran again
and wrote the same database.

Outline fixed at freeze
-----------------------

The floorplan stage no longer derives the die from the netlist's area. It sets
the core to 5,483 sites by 911 rows (296.08 x 245.97 um) with a margin of
2.16 um, so the die is 300.40 x 250.29 um (75,187 um2) whatever the netlist.
The derivation from 56% at RTL freeze stays in the floorplan document. The
floorplan check holds the die and core to these figures and to 1.2 : 1. On a
copy of the placed DEF with the die 54 nm wider it failed, as it should::

    MISS die 300.456 x 250.290 um, not the frozen 300.402 x 250.290 um
    CHECK FAIL: 358 misses

The locked limits carry the die-area goal of at most 75,200 um2, and the
project's copy equals the lock.

Global routing without overflow
-------------------------------

Detailed routing used to start from overflow on 1,724 gcell edges of M6. The
route stage took 30% of M6 off over every memory, since only M6 runs east-west
there. Global routing already counts the supply straps and the memories'
obstructions (M1 to M4) as blockages, so the 30% stood for neither strap
tracks nor pin access. It was a margin for the detailed router, chosen on the
layout of f1e1a38, whose router stalled at 248 violations without it.

The congestion report of the first global route with the cut put 1,368 of its
2,117 overflowing edges over cluster 0's column, the first bank column east of
the lanes, and the rest at the edges of the other columns. The nets named there
were cluster 0's own (39%), top-level nets and repair buffers of the lane words
(36%) and the crossbar (18%). Demand there was about 7 of the 8.9 M6 tracks of
a 0.57 um gcell, which the full capacity holds and the cut capacity of about 6
does not.

With the M6 grid at 10.8 um and the token bank grid of 677ce7b, the router no
longer needs the margin. Without the cut, global routing ends with no overflow,
and the router's second call ends clean. ``ROUTE_OVERFLOW`` now defaults to 0,
so the flow stops if global routing ever ends with overflow again.

.. list-table:: Route stage on the same clock-tree database
   :header-rows: 1

   * - Figure
     - 30% off M6 over the memories (c13b3d9)
     - full capacity (65a22a6)
   * - global-route overflow before detailed routing
     - 1,724 gcell edges, all on M6
     - 0
   * - setup at SS on the first global route
     - -151.2 ps
     - -59.2 ps
   * - setup at SS on the repaired global route
     - -97.6 ps
     - +22.6 ps
   * - router violations by call
     - 0 after one call
     - 558, then 0
   * - setup at SS / hold at FF after the ECO stage
     - +24.6 / +9.1 ps
     - +9.0 / +8.6 ps
   * - final layout, SS setup / SS hold / FF setup / FF hold
     - +24.6 / +22.1 / +202.2 / +8.8 ps
     - +9.0 / +19.0 / +196.9 / +7.2 ps
   * - design area
     - 45,908 um2 (63%)
     - 45,836 um2 (63%)

``make congestion_maps`` repeats the first global route of the clock-tree
database both ways and draws M6 demand per gcell from the route guides. The
maps count each net's guide in every gcell it covers, via landings included,
so they overstate use and serve to show where demand lies, not to count
overflow. The memories are outlined in white; magenta marks a gcell whose
guides reach its track count.

.. image:: images/congestion_m6_cut30.png
   :alt: M6 demand with 30% cut over the memories

.. image:: images/congestion_m6_full.png
   :alt: M6 demand at full capacity

With the cut, global routing pushed demand out of the memories into the
channels beside them and still overflowed over cluster 0. At full capacity the
demand crosses the memory columns, and the router takes it there.

After the ECO stage the worst setup path at SS (+9.0 ps) runs from link RAM 0
of cluster 4 (``rd_out[28]``) to the compaction state of backward pipe 2, a
memory read across the pair channel, where the c13b3d9 layout had +24.6 ps.
The clock check still passes: 323.3 to 374.4 ps at SS (skew 38.8) and 205.4 to
250.4 ps at FF for ``clk``.

Clock check of both clocks
--------------------------

``check_clock_tree`` now finds the flops of both clocks, 31,461 on ``clk`` and
90 on ``cfg_clk``, which together are the 31,551 scan flops. Each clock has its
own line. On the final layout of 65a22a6::

    CHECK clock_tree PASS clk slow 323.3 to 374.4 ps (skew 38.8) at 31521 pins, 60 on memories, fast 205.4 to 250.4 ps (skew 36.6) at 31521 pins, 60 on memories
    CHECK clock_tree PASS cfg_clk slow 87.0 to 95.7 ps (skew 1.7) at 90 pins, 0 on memories, fast 53.0 to 57.6 ps (skew 1.4) at 90 pins, 0 on memories
    CHECK clock_tree PASS 31551 flops (31461 on clk and 90 on cfg_clk) and 60 memory clock pins

The 320 ps floor is kept for ``clk`` only, since the register port and chain 8
are timed against the mean ``cfg_clk`` arrival and both crossings are bounded
without clock latency. ``make -f checks/checks.mk checks-bad-clock`` shows the
new part failing on a ``cfg_clk`` source latency of 300 ps and on a database
with one ``cfg_clk`` flop's clock pin cut.

One weakness stays. The decision assumes that the register host captures near
the block's mean ``cfg_clk`` arrival. A host with a 380 ps tree would miss hold
on ``cfg_ack``, ``cfg_err`` and ``cfg_rdata`` by about 250 ps at FF, and no
document yet states where the host's tree is.

Undecided points of the RTL proof
---------------------------------

The sign-off RTL proof of the earlier whole run left 18 of its 99,489 compare
points on random cycles: ``free_links[2]`` to ``free_links[12]`` and
``u_regs.lost_links[0]`` to ``[6]``. Its ABC step runs
``&fraig -x -C 3000; &sat -a -z -C 3000``, a limit of 3,000 conflicts for each
point. Both registers load multi-operand sums: ``free_links`` adds the eight
clusters' free counts, and ``lost_links`` adds a count of 17 loss events.
Synthesis builds those sums as compressor trees in another order than the RTL's
chain of adders, and proving such sums equal is hard for SAT.

We read the proof's remaining miter (``abc.rest.aig`` of the run) into ABC
alone with larger limits. With 1,000,000 conflicts a point, 15 of the 18 were
proved equal at an average of 26,341 conflicts. The last three were proved
equal by one SAT call of 1,707,273 conflicts (74 s). So the points are equal,
and they are undecided in sign-off only because of its conflict limit. This
side run is our own reading and is not part of sign-off. No RTL or synthesis
change was made for it, because a change to the sums' structure would move the
netlist and the layout, and it is not certain that synthesis would keep the
RTL's order.

Size
----

The specification now states the measured size of the frozen RTL, 109,607
cells and 31,551 registers at synthesis, with the counts of each unit, and why
the clusters hold more than half of it. The ``cells`` row left the pending
list.

Records
-------

One row of ``runs/runs.csv`` from 2026-12-23 had no record. It was the
placement run that the README of dea0c10 quoted (+20.7 ps setup, -2.1 ps hold
with ideal clocks) on the first RTL, and is now named
``2026-12-23-placed-first-rtl-repeat``; ``runs/2026-12-23-placed-first-rtl.rst``
covers its RTL and flow. Its log was not kept, so the row has no area.

DRC beyond the sample
---------------------

The deck of the whole run judges a sample of 162 of the die's 806 windows.
On the final layout of 65a22a6 we ran ``signoff run signoff/pomelo.toml --only
drc --seed N -j 3`` for seeds 2 to 5, each with its own ``--out``. Every run
passed its three items with no marker in a judged rule.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows
     - Time
     - Markers in rules not judged
   * - 2
     - 162
     - 2,344 s
     - 130,032 in 14 rules
   * - 3
     - 162
     - 2,353 s
     - 127,751 in 16 rules
   * - 4
     - 162
     - 2,074 s
     - 126,920 in 15 rules
   * - 5
     - 162
     - 2,134 s
     - 127,316 in 14 rules

``flow/drc_windows.py`` reads each run's window GDS and writes
``runs/drc_windows.csv`` (generated), with each window's place on the 31 x 26
grid of the die. The four seeds together covered 424 of the 806 windows, and
with the whole run's own sample 462. The other 344 windows were judged by no
run.

Markers in the 16 rules below were not judged in any run, since the command
finds them in stock blocks too: GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1 and the six
V*.M*.AUX.2 rules from V2 to V7. No marker lay in a judged rule, so nothing
was fixed.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran at e6438db, whose
layout is that of 65a22a6, from 14:59 to 16:58. Beside it ran the DRC samples
above, the first build of the hand-off views and a mutant run of our own. The
machine swapped up to 28 GB while the RTL proof's reader was running, and that
reader had not finished after the command's 15 minutes::

    ERROR rtl          0 of 1 items passed, 1012 s
            error run: read_slang: yosys had not finished after 15 minutes
    SIGNOFF FAIL pomelo (not signed off): 27 passed; failed: rtl; not applicable:
            frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Some lines of its report::

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.02594 ns, g_cluster[4]...u_links.g_ram[0].u_ram.u_macro/rd_out[28]
                          to g_pipe[2].u_pipe.compact_state[2]
            hold/func/FF  0.007248 ns, arc_data[23] to g_lane[0].u_lane.u_skid.spare_data[22]
    PASS  ir           drop/VDD 2.3574 %, drop/VSS 1.917 % (at most 3)
    PASS  routing      0 of 141264 signal nets open, 0 violations, 0 shorts
    PASS  drc          3 of 3 items passed; 162 of 806 windows
    PASS  goals        die_area_um2 75188 (at most 75200)
    PASS  clocks       port skew 7.4 ps at SS, clock slew 33.7 ps at TT
    PASS  power        308.1 mW at TT on the workload (278.9 mW of it in the memories)
    PASS  mutants      28 of 30 and 19 of 20 caught; survivors 1, 14 and 92

The mutant check also left its survivors untried for equivalence, for the same
15-minute limit. It drew the three survivors of the earlier run again; this run
did not yet have the ``reuse`` case, which catches survivor 14 on the earlier
run's mutated netlist.

``runs/signoff.csv`` is generated: this run's ``--record`` wrote it. The own
checks that ``make signoff`` runs after it passed reset_x, clock_tree (both
clocks), slvt_share 9.3%, access_stages, scan_shift and scan_chains. The
routed gate failed there::

    MISS router_drc build/flow/reports/final_drc.rpt is newer than build/flow/final.odb
    CHECK route_gate FAIL no usable report for router_drc; ...

During the run we had set the dates of the flow's products back by hand, so
that a stray rebuild would not rewrite the files that the run was reading, and
that put the final database's date before its router report. With the date
restored, ``make -f checks/checks.mk check_route_gate`` passed on the same
files::

    CHECK route_gate PASS unconstrained 0, unmatched 0, macros 0, supplies 0, unrouted 0,
    router_drc 0, setup_ns 0.0090/0.1969 (slow/fast), hold_ns 0.0190/0.0059 (slow/fast); ...

The recipe of this run did not yet build the hand-off views.

Hand-off views
--------------

``make -j3 views`` and ``make -f checks/checks.mk check_views`` ran at 9b31472
in a second checkout, on a copy of this layout's flow products, in 22 minutes
and 2 minutes. The views passed their check::

    CHECK views_ports PASS 1390 ports (854 in, 536 out) alike in the LEF, the netlist, 3 SDC
          and the Liberty of FF SS; pins on their edges in bus order
    CHECK views_timing PASS within 5 ps at 30 ps slews: FF worst setup -0.47, hold +0.37,
          late -0.26, early -0.24; SS worst setup -0.44, hold +0.27, late -0.49, early -0.44
    CHECK views_instance PASS budgets met, no hold miss: FF 1306 ports, worst setup +217.7 ps,
          hold +13.4 ps; SS 1306 ports, worst setup +73.4 ps, hold +44.1 ps

The power comment of those Liberty files quotes 308.3 mW, the figure of the
earlier run, since that checkout's ``runs/signoff.csv`` predates this run. The
views follow the flow's extraction, and sign-off's per-port slacks differ from
it by up to about 110 ps at some outputs; that comparison is open. (Corrected
in the release record: that figure came from view timing of an earlier
netlist, and on this layout the outputs differ by 6.6 to 33.9 ps.)

RTL proof alone
---------------

``signoff run signoff/pomelo.toml --only rtl -j 1 --out build/signoff/rtl`` on
the same commit and layout, with only the views' check beside it, passed in
1,864 s::

    PASS  rtl          7 of 7 items passed, 1864 s
            note: not a full proof: 19 of 99489 compare points rest on 20000 random
                  cycles (free_links[10], free_links[11], free_links[12] and 16 more)

The undecided points are ``free_links[2]`` to ``[12]`` and
``u_regs.lost_links[0]`` to ``[7]``, the same sums as above with one more bit of
``lost_links``. This is a run of one check, not the whole run that the block
needs: a whole sign-off run with the RTL proof passing on this layout is still
to be made, on a machine with no other work beside it.
