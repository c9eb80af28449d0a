Release 1.0: rebuild from a clean checkout and the whole sign-off run
=====================================================================

Release 1.0 is commit 1e91395 (RTL of a0af448, layout of 65a22a6). It was
cloned into an empty checkout whose ``build/`` was a link to an empty folder,
and ``make signoff`` was run there twice. The flow ran at its default of six
threads.

Rebuild
-------

The first call, ``make -j3 signoff SIGNOFF_JOBS=4 "SIGNOFF_RECORD=--record
--release"``, rebuilt the layout from synthesis to the merged GDS in 12.6
minutes. The checksums of the final DEF, netlist and SPEF and of the
synthesized netlist equal those of the build that the closure runs judged; the
GDS file differs, and its shapes were not compared. The sign-off command then
refused the two options together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The rest of the recipe ran on. Every own check passed, and ``make views`` built
the twelve views in 18 minutes at three jobs, which passed their check. The
call took 33 minutes in all, with at most 7.7 GB of memory in use on the
machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 0.4
   * - floorplan, placement, scan
     - 1.5
   * - clock tree
     - 1.5
   * - routing
     - 2.9
   * - ECO and slew stages
     - 3.8
   * - merged GDS
     - 2.5
   * - hand-off views (three jobs)
     - 18.3

Release run
-----------

The second call, ``make -j3 signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--release``,
found the layout and views up to date and ran the sign-off command in its
release form, which compares the run's figures with ``runs/signoff.csv``. The
pending list was empty. No other tool ran beside it, only the reading of
reports for the comparison below. It started at 19:04, the command ended at
21:58, and the whole call took 2 hours 58 minutes. While the RTL proof's reader
ran, 48.3 GB of memory (all of it) and 23.7 GB of the 56 GB of swap were in
use, and the sign-off process itself held up to 32 GB.

The verdict::

    SIGNOFF PASS pomelo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Some lines of its report, shortened::

    PASS  rtl          7 of 7 items passed, 2394 s
            note: not a full proof: 19 of 99489 compare points rest on 20000 random
                  cycles (free_links[10], free_links[11], free_links[12] and 16 more)
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.02594 ns, g_cluster[4]...u_links.g_ram[0].u_ram.u_macro/rd_out[28]
                          to g_pipe[2].u_pipe.compact_state[2]
            hold/func/FF  0.007248 ns, arc_data[23] to g_lane[0].u_lane.u_skid.spare_data[22]
    PASS  ir           drop/VDD 2.3574 %, drop/VSS 1.917 % (at most 3)
    PASS  power        308.1 mW on the run test=workload, mode func, corner TT
    PASS  routing      0 of 141264 signal nets open, 0 violations, 0 shorts
    PASS  lvs          7 of 7 items passed, 1612 s
    PASS  drc          3 of 3 items passed; 162 of 806 windows
    PASS  clocks       port skew 7.4 ps at SS, clock slew 33.7 ps at TT
    PASS  coverage     lines 100 % (1686 of 1686), branches 99.754 % (812 of 814)
    PASS  mutants      29 of 30 and 19 of 20 caught; survivors 1 and 92
    PASS  gatesim      24 of 24 items passed
    PASS  goals        die_area_um2 75188 (at most 75200), bench_throughput_pct 100
    PASS  record       26 of 26 items passed

The own checks that the recipe runs after it passed::

    CHECK reset_x PASS no unknown control output in 2087 clk and 400 cfg_clk cycles after reset
    CHECK clock_tree PASS clk slow 323.3 to 374.4 ps (skew 38.8) ..., fast 205.4 to 250.4 ps (skew 36.6)
    CHECK clock_tree PASS cfg_clk slow 87.0 to 95.7 ps (skew 1.7) ..., fast 53.0 to 57.6 ps (skew 1.4)
    CHECK slvt_share PASS 9.3% SLVT (12635 of 135798 standard cells, limit 35%)
    CHECK access_stages PASS 128 paths of 5 stages over 8 lanes and 16 banks
    CHECK scan_shift PASS 16 of 16 chains shift, 31551 of 31551 scan flops, 4000 cycles
    CHECK scan_chains PASS 31551 scan flops, in the order listed, ... cfg_clk chain 8 of 90 flops
    CHECK route_gate PASS unconstrained 0, unmatched 0, macros 0, supplies 0, unrouted 0,
          router_drc 0, ...; pending covers nothing

The views were up to date, and their check passed again::

    CHECK views_ports PASS 1390 ports (854 in, 536 out) alike in the LEF, the netlist, 3 SDC
          and the Liberty of FF SS; pins on their edges in bus order
    CHECK views_timing PASS within 5 ps at 30 ps slews: FF worst setup -0.47, hold +0.37,
          late -0.26, early -0.24; SS worst setup -0.44, hold +0.27, late -0.49, early -0.44
    CHECK views_instance PASS budgets met, no hold miss: FF 1306 ports, worst setup +217.7 ps,
          hold +13.4 ps; SS 1306 ports, worst setup +73.4 ps, hold +44.1 ps

Bad inputs
----------

In the same checkout, after the release run, ``make checks-bad`` showed every
own check failing on its doctored input, the routed gate among them with the
now empty pending list (1 minute 22 seconds). ``make -f checks/checks.mk
check_views_bad`` showed each part of the views' check failing once: a LEF pin
on the east edge and a renamed port fail the ports part, a setup arc shifted by
20 ps fails the timing part, and a clock insertion 150 ps late fails the
instance with a hold miss of 112.0 ps at ``scan_out[1]``.

Mutants
-------

The run drew the same 50 mutants as the two earlier whole runs. The ``reuse``
case caught mutant 14 (``!refill_landing`` held at 1 in ``push_want``), so 48
are caught (29 of 30 and 19 of 20 in the command's two draws, a mutant that
hung the bench counting as caught). Survivors 1 and 92 are the two backward-pipe mutants that ``make
prove-backward`` proves equivalent from a zero start. The command's own
equivalence step did not try them, since its reader had not finished within 15
minutes. With mutant 14 caught the pending list needs no row.

Layout pictures
---------------

``make image image_routed`` in the release checkout then drew
``doc/images/placed.png`` and ``doc/images/routed.png`` (generated) from this
layout. The pictures committed before were of the layout of c13b3d9.

Views against sign-off's port timing
------------------------------------

We compared sign-off's per-endpoint port slacks of the whole run of 65a22a6
with the views' port timing of this checkout, by reading both sets of reports.
The netlist and SPEF are the same files, and no timer was run for the
comparison. At the outputs the views are pessimistic: sign-off's output setup
at SS is 6.6 to 33.9 ps better (median 25.0 ps). At the inputs they are
optimistic: sign-off's input setup and hold at SS are about 27 ps worse at the
median, and up to about 80 ps worse for setup at eight ``clk`` inputs whose
pin capacitance is over 8 fF. About 24 ps of this is the reference arrival
(sign-off counts the budgets from the derated arrival at the SDC's reference
register, the views from the mean), and the rest follows the two extractions
(334.6 pF of wire capacitance in the flow's SPEF, 312.1 pF in sign-off's).
The "up to about 110 ps" of the closure record came from view timing of an
earlier netlist and does not hold for this layout.

What was not run or stays open
------------------------------

- DRC judged the command's sample of 162 of the 806 windows, the same as the
  whole run of 65a22a6. With the four further seeds of the closure record, 462
  windows have been judged and 344 have not. Markers in 15 rules that stock
  blocks also break were not judged.
- The RTL proof leaves 19 of 99,489 compare points on 20,000 random cycles,
  for the reason given in the closure record.
- The release form wrote no figures. ``runs/signoff.csv`` is the record of the
  whole run of 65a22a6, and this run's figures lay within the command's bar of
  it.
- The views' port figures differ from sign-off's own port timing, and are
  optimistic at the inputs. The integration notes give the figures.
