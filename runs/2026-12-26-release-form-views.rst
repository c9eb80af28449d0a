Release form on the layout of e7ab3b8, and the views' early input capacitance
=============================================================================

Commit d445e44 holds the RTL, constraints and flow of e7ab3b8 and the
documents since; its own change is to the interface's Ring section. It was
cloned into an empty checkout whose ``build/`` was a link to an empty folder.

Rebuild
-------

``make gds THREADS=6`` rebuilt the layout from synthesis to the merged GDS
from 14:09:53 to 14:23:52 (14.0 minutes). MD5 prefixes: final DEF
``e822b8bba7b0``, final netlist ``4a07856c0f39``, synthesized netlist
``68e2e5b022ba``.

Release form
------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--release`` then ran the sign-off
command in its release form, which compares the run's figures with
``runs/signoff.csv`` (written by the ``--record`` run of e7ab3b8). The pending
list was empty. The command ran from 14:24:07 to 18:05:13, 3 hours 41
minutes. Beside it ran ``make -j2 views`` (47 minutes), the probes of the
views' check below and, from 16:40, the views of 5c1226d. While the RTL
proof's reader ran, the machine's 47 GB were in use with 20 GB of a 40 GB swap
file (a reading, not a logged peak), and the command's process held about
25.7 GB.

The verdict::

    SIGNOFF PASS pomelo: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Some lines of its report::

    PASS  rtl          7 of 7 items passed, 4474 s
            note: not a full proof: 19 of 100509 compare points rest on 20000 random cycles (free_links[10], ...)
    PASS  slack        36 of 36 items passed, 4964 s
    PASS  drc          3 of 3 items passed, 5458 s
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5647 s
            note: survivor 1 (all): rtl/backward_pipe.sv:272: ...
            note: survivor 92 (control): rtl/backward_pipe.sv:262: ...
            note: survivor 98 (control): rtl/link_bank.sv:306: ...
    PASS  faults       14 of 14 items passed, 862 s
    PASS  record       26 of 26 items passed, 0 s

Its figures equal the record of e7ab3b8: worst setup +41.5 ps at SS, worst
hold +7.0 ps at FF (+20.5 ps at SS), 111,046 cells at synthesis, 138,162
placed cells, power 308.2 mW at TT, IR drop 2.37%, no DRC violation in the
drawn windows, 99.22% of offered lane-cycles taken during passes.

The own checks that ``make signoff`` runs after the command all passed on this
layout: ``clk`` 323.1 to 375.8 ps at SS (skew 38.8) and 202.6 to 243.2 ps at
FF, ``cfg_clk`` 339.3 to 355.8 ps at SS and 175.8 to 184.5 ps at FF, SLVT 9.7%,
128 five-stage paths, 16 chains shift, the routed gate with no pending row,
no unknown control output after reset.

Views' early input capacitance
------------------------------

With the views of d445e44 (the scripts of e7ab3b8), ``check_views``, the last
step of the call, again passed four parts and failed the sign-off part on
``axi_awready``: +70.5 ps of hold at SS in the chip-side instance against
sign-off's +67.3 ps. The call therefore ended with exit status 2, at 18:18:24.

The timer reports of one probe each gave the cause:

- A flat session of the block with its own SDC gave ``axi_awready`` +69.3 ps.
  Its reference register was another one than sign-off's, whose early arrival
  is 2.0 ps later, which accounts for its difference from sign-off's figure.
  Reading the sequential libraries with or without the clock gate's ``when``
  condition gave the same slack.
- The chip-side session's path: the port's driving cell (BUFx2) took 8.54 ps
  into 2.33 fF, with a slew of 22.78 ps into the hold table. In the flat
  session the same driver took 6.77 ps into 1.91 fF (the port buffer's pin and
  its wire), with a slew of 20.08 ps.
- The Liberty's early capacitance, 2.33 fF, was the port buffer's nominal pin
  capacitance (INVx4 at SS). The kit gives that pin a rise range of 1.73 to
  2.33 fF and a fall range of 1.71 to 2.33 fF, and the timer takes the lower
  end in the early analysis.

Commit 5c1226d makes the early end of each input's range the sum of the lower
ends of its cells' own pin ranges, for each edge. ``make -j2 views`` on that
commit, on the same layout (build folder copied from the release checkout),
rebuilt all sixteen views from 16:39:59 to 17:18:13, and ``check_views``
against the release form's timing listings passed all five parts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Chip-side worst hold
     - Most optimistic against sign-off
     - ``axi_awready`` hold, views and sign-off
   * - SS
     - +26.5 ps (``cfg_wdata[22]``)
     - +1.2 ps (``tok_data[93]`` hold)
     - +67.28 ps, +67.33 ps
   * - FF
     - +9.3 ps (``cfg_wdata[22]``)
     - +1.1 ps (``axi_wlast`` hold)
     -

The other four parts gave the figures of e7ab3b8's views: arcs within 0.5 ps of
the flat block, budgets met, SDC views within 0.001 ps of the block's SDC. The
Liberty files differ from those of d445e44 only in the capacitance ranges of
the inputs. ``make check_views_bad`` on these views, from 18:19:50 to
19:43:49, saw each of its eight bad inputs fail its part, the SS Liberty with
every input 10 ps more optimistic among them (``arc_data[0]`` hold 9.6 ps
above sign-off).

Not run: further DRC seeds on this layout, the holds run in the four-lane
build.
