Token bank power grid, clock arrival window and the whole sign-off run
======================================================================

These runs built and judged the layout that ``make gds`` builds at c13b3d9
(RTL of a0af448). Three layout changes came before it: the power grid of
677ce7b, the clock tree drivers of c24454e and the arrival window step of
455650a. The flow ran at six threads on one machine. From synthesis to the
merged GDS it took 13 minutes.

RTL proof alone
---------------

``signoff run signoff/pomelo.toml --only rtl --out build/signoff/rtl`` ran with
only our own layout runs beside it, on the layout of 89e54ae. The final
netlist's logic is the same at c13b3d9, since the later changes only resize
cells and change their flavors. The check took 1,669 s. Its reader peaked at
about 22 GB, and the sign-off process then peaked at 22.4 GB. Seven of its
eight items passed. The eighth was the pending row itself, which the check
failed because nothing failed under it::

    FAIL  rtl          7 of 8 items passed, 1669 s
            fail pending/*: nothing fails under the pending row pomelo:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 18 of 99489 compare points rest on 20000 random
                  cycles (free_links[10], free_links[11], free_links[12] and 15 more)

In the three earlier whole runs, other checks ran beside it at three and four
jobs, and it ran out of memory each time. The whole run below uses two jobs.

Static drop at the token banks
------------------------------

Sign-off's IR check on the layout of 89e54ae read 4.31% (30.2 mV) on VDD at
cluster 6's token bank 1. The worst memories were the token banks of clusters 5
to 7, each with a single M5 strap over its 8.36 um. Sign-off takes each memory's
power from its Liberty view plus the figure of the requirements: 7.6 mW for a
token bank, 5.76 mW for a link RAM and 4.76 mW for a beta RAM. Those three make
up 279 mW of the 307 mW that it solves for.

Each grid variant was built by the floorplan stage alone. The open OpenROAD
drop analysis then solved it with only the memories' sign-off powers, sources
along the M9 pin shapes, and the sheet and via resistances of sign-off's
script. On the old grid it read 31.5 mV, against sign-off's 30.2 mV with every
cell. The layout tool's own drop analysis read 45.2 mV for the same case, so
it was not used.

.. list-table:: Worst memory drop, open analysis of the floorplan, memories only
   :header-rows: 1

   * - grid
     - worst drop (mV)
   * - as at 89e54ae (M6 at 10.8 um, M8 and M9 at 21.6 um)
     - 31.5
   * - M6 at 5.4 um (the grid of the first whole run)
     - 19.1
   * - M5 every 1.08 um over every memory
     - 21.2
   * - M5 every 0.54 um over every memory
     - 20.1
   * - M8 and M9 at 10.8 um
     - 26.2
   * - M8 and M9 at 10.8 um, M5 every 1.08 um over every memory
     - 14.8
   * - M8 and M9 at 10.8 um, M5 every 2.16 um over the token banks only (chosen)
     - 17.2
   * - M8 and M9 at 10.8 um, M5 every 1.08 um over the token banks only
     - 14.9

With the M8 and M9 change, the link and beta RAMs stay under 12.2 mV without
straps of their own, so only the token banks get a grid. This keeps M5 free
over the other memories. ``signoff run --only ir`` on the routed layout with
this grid (before the clock changes) read::

    VDD  worst 16.5 mV, 2.36 %   (27 pin shapes on M9)
    VSS  worst 13.4 mV, 1.92 %   (28 pin shapes on M9)

Clock arrivals
--------------

The new grid moved the placement, and the clock tree of 6d078ca missed its
window. ``make check_clock_tree`` read the three layouts as follows:

.. list-table:: Clock arrival at SS, nominal, extracted final layout
   :header-rows: 1

   * - layout
     - SS arrival (ps)
     - SS skew (ps)
     - outcome
   * - grid change only
     - 317.7 to 393.5
     - 59.4
     - FAIL: four memory buffers on one BUFx6f net of cluster 6, 185 pins after 380 ps
   * - drivers under memory buffers upsized (18)
     - 316.8 to 374.7
     - 46.7
     - FAIL: 96 pins behind clock gates of the pass control and spill before 320 ps
   * - slower flavor for 176 early clock cells
     - 323.5 to 374.7
     - 38.5
     - PASS (FF 207.3 to 249.6 ps, skew 35.4)

Layout figures
--------------

.. list-table:: Stage figures of the layout at c13b3d9 (slack in ps, the flow's own timer)
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - setup +10.2, hold +5.6
   * - clock tree and repair
     - setup +27.2, hold +10.0
   * - global route, before and after repair
     - setup -151.2 and -97.6, hold -15.7 and +9.9
   * - global route overflow
     - 1,724 gcell edges, all on M6, against a capacity cut by 30% over the memories
   * - detailed route
     - 0 violations after one call, 0 antenna violations
   * - ECO on the routed database
     - setup +24.6 at SS, hold +9.1 at FF, 0 router markers, area 45,908 um2 (63%)
   * - slew stage
     - 140 pins over the limit at SS, 9 drivers upsized, then 0
   * - final
     - SS setup +24.6, hold +22.1; FF setup +202.2, hold +8.8

On the final layout, ``make check_floorplan``, ``make check-route-gate`` and the
own checks of ``make signoff`` all passed::

    CHECK die 300.40 x 250.29 um, starting utilisation 56.00%, placed 61.29%
    CHECK reset_x PASS no unknown control output in 2087 clk and 400 cfg_clk cycles after reset
    CHECK clock_tree PASS slow 323.5 to 374.7 ps (skew 38.5) at 31521 pins, 60 on memories,
          fast 207.3 to 249.6 ps (skew 35.4) at 31521 pins, 60 on memories
    CHECK slvt_share PASS 9.7% SLVT (13260 of 136343 standard cells, limit 35%)
    CHECK access_stages PASS 128 paths of 5 stages over 8 lanes and 16 banks
    CHECK scan_shift PASS 16 of 16 chains shift, 31551 of 31551 scan flops, 4000 cycles
    CHECK scan_chains PASS 31551 scan flops, in the order listed, clk chains of 2097 to 2098 flops
    CHECK route_gate PASS unconstrained 0, unmatched 0, macros 0, supplies 0, unrouted 0, router_drc 0,
          setup_ns 0.0246/0.2013 (slow/fast), hold_ns 0.0221/0.0088 (slow/fast)

``make equiv`` proved the final netlist equal to the RTL (scan held off).

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record`` ran the whole sign-off
(``signoff run signoff/pomelo.toml -j 2 --record``) on this layout, in both
modes at SS, TT and FF with the command's own extraction, and then the own
checks.

The first attempt, with nothing else running, was stopped by the kernel after
26 minutes. The sign-off process held 27.8 GB after the equivalence check while
the RTL proof's reader held another 15 GB and was still growing, on a machine of
47 GB with no swap. Until then it had passed lock, size, structure, design and
equiv (1,512 s). The own checks that ``make signoff`` runs after it all passed.

The second attempt ran with a 40 GB swap file added to the machine, of which
it used about 10 GB. Its lines, as read from its log::

    PASS  lock, size, design, structure, equiv (6 of 6), crossings (8 of 8), placement (4 of 4),
          lvs (7 of 7), coverage (3 of 3), rtl (7 of 7), grid (7 of 7), power (4 of 4),
          bench (16 of 16), electrical (13 of 13), parasitics (3 of 3), slack (36 of 36),
          corners (11 of 11), ir (2 of 2), macros (15 of 15), gatesim (24 of 24),
          exceptions (3 of 3), constrained (19 of 19), clocks (16 of 16), sdc (21 of 21)
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)
            rtl note: not a full proof: 18 of 99489 compare points rest on 20000 random cycles
            (free_links[10], free_links[11], free_links[12] and 15 more)

Its timing reports give the worst clk paths of the functional mode as +34.3 ps
of setup at SS and +8.5 ps of hold at FF, and the static drop as 2.36% (16.5 mV)
on VDD and 1.92% (13.4 mV) on VSS.

The run ended after 3 hours 15 minutes with the verdict line::

    PASS  routing      6 of 6 items passed, 10987 s
    PASS  drc          3 of 3 items passed, 11567 s
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
            note: 127311 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 11670 s
            note: survivors 1 and 92 (rtl/backward_pipe.sv) and 14 (rtl/free_list.sv)
    PASS  goals        2 of 2 items passed
    N/A   levels (no hardened block), faults (no [[fault]] listed),
          record (24 figures written to runs/signoff.csv, not compared)
    SIGNOFF PASS pomelo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is generated: this run's ``--record`` wrote it. The own checks
that ``make signoff`` ran after the sign-off command all passed again, with the
figures listed above.

What was not run
----------------

- DRC ran on 162 of the die's 806 windows, the sign-off command's own sample.
- The project's own pending rows stay: the cell count, three mutant survivors
  and the global-route overflow against the derated M6. The sign-off command
  does not judge them.
