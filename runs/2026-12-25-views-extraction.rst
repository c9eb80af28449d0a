Hand-off views on sign-off's extraction, and their port timing against sign-off
===============================================================================

These runs rebuilt the hand-off views of the release layout (the final DEF,
netlist and SPEF of the release build, checksums unchanged) and compared the
views' port timing with the release sign-off run, port by port. Every timer and
extractor ran on four cores at most, beside other work.

Extraction
----------

The release views took their SPEF from the router's extraction, 334.6 pF of
wire capacitance, while sign-off timed on its own, 312.1 pF. Extractions of the
same layout, compared per net with ``flow/spef_compare.py``, placed the whole
7% in the router's extractor:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Wire capacitance
     - Against sign-off's ``SS.spef``
   * - router, in the flow's session (``final.spef``)
     - 334.6 pF
     - +7.20%, net median +0.07 fF, largest +3.96 fF
   * - router on ``final.odb``, with or without cut resistances and corner
     - 334.6 pF
     - equal to ``final.spef`` per net
   * - OpenRCX on the final DEF, no cut resistance, no corner
     - 312.1 pF
     - capacitance equal per net, resistance 41% lower
   * - OpenRCX on the final DEF, cuts of ``setRC.tcl``, one corner
     - 312.1 pF
     - every line equal but the date

The OpenRCX runs took 1.3 minutes at two threads and 1.0 GB each, the
router's 14 s. OpenROAD cannot read the router's database (schema revision
0.139 against its 0.129), so it reads the final DEF, as sign-off does. The
views' new step (``flow/views_extract.tcl``, 1.5 minutes at four threads,
1.0 GB) is the last row. The report of ``spef_compare.py`` on the built view::

    total capacitance            312076.5     312076.5         +0.0 +0.00% fF
    net difference, fF: median +0.000, 95% within 0.000, 99.9% within 0.000, largest 0.000
    SPEF AGREE

Port timing
-----------

The chip-side instance of the views was timed once for each cause that the
release notes named, each run adding one change, and every port's setup and
hold slack at SS and FF was compared with the slack of the release sign-off
run's ``timing/func/*/sta.tsv``. Medians and the most optimistic difference,
view less sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - SS inputs (setup, hold)
     - SS outputs (setup, hold)
     - FF inputs (setup, hold)
     - FF outputs (setup, hold)
   * - release views, mean arrival
     - +21.9/+47.2, +32.7/+36.4
     - -30.0/-9.0, -18.0/+23.9
     - +14.9/+26.5, +18.2/+20.9
     - -17.4/-5.2, -12.2/+19.1
   * - (a) sign-off's reference arrival
     - -9.0/+16.2, +8.6/+12.4
     - -4.0/+10.8, +2.2/+44.1
     - -5.2/+6.2, +5.6/+8.3
     - +0.9/+8.7, -1.1/+30.2
   * - (b) sign-off's extraction
     - -4.6/+20.6, +4.3/+4.9
     - -4.5/-1.1, +2.9/+47.1
     - -1.0/+8.2, +1.5/+1.7
     - -2.0/-0.7, +1.6/+35.0
   * - (c) SDC's driving cell on the inputs
     - -0.4/+0.7, +0.8/+7.0
     - -4.5/-1.1, +2.9/+47.1
     - -0.1/-0.0, +0.4/+5.6
     - -2.0/-0.7, +1.6/+35.0
   * - pin capacitance fixed in the views
     - -0.4/+0.7, -1.9/+0.6
     - -1.5/-0.7, +0.8/+1.2
     - -0.1/-0.0, -0.9/+0.4
     - -0.7/-0.5, +0.5/+0.9

After (c), 47 ps of hold optimism remained at ``tok_data[82]`` and 7 ps at
``arc_data[5]``. Both came from the views' pin capacitance. The skeleton gives
an output pin its whole net's capacitance, which the chip's timer adds to the
load although the measured arcs already drive that wire. An input pin's
lumped capacitance times the chip's driver slower than the resistive wire
does, which is optimistic for hold. The Liberty now leaves the outputs' pin
capacitance out and gives an input's early analysis only its cells' pin
capacitance, so the long inputs are now pessimistic for hold (``arc_data[3]``
by 38 ps at SS).

The neighbours' arrivals used by (a) and the check come from the flat block
on the views' SPEF: sign-off's reference register at SS arrives at 317.1 ps
early and 368.5 ps late behind the SDC's BUFx2 on ``clk``, of which the
driving cell adds 8.8 and 12.1 ps over a 30 ps clock pin. The chip-side
neighbours therefore sit at 305.0 and 359.6 ps (launching) and 308.3 and
356.3 ps (capturing), and at FF at 202.6 and 235.1 ps and 203.8 and 234.0 ps.

Long pins
---------

``flow/port_wires.py`` wrote ``runs/port_wires.csv`` from the final DEF for the
49 ports above 8 fF in the release views' SS Liberty. The eight lane 0 inputs
are 45 to 61 um long, the 40 ``tok_data`` outputs of token port 1 56 to
136 um (``tok_data[78]`` the longest, ``tok_data[102]`` the heaviest at
22.0 fF), and ``axi_wdata[222]`` 60 um. With sign-off's extraction the inputs
carry 8.0 to 11.4 fF.

Check
-----

``make views`` rebuilt the twelve views in 31.5 minutes at two jobs of two
threads (2.7 GB at most in one session). ``make -f checks/checks.mk
check_views`` then passed its four parts in 2.1 minutes at one thread a
session::

    CHECK views_signoff PASS no port more than 2 ps more optimistic than sign-off: FF 2610 slacks,
        most optimistic +0.9 ps (axi_awaddr[29] hold), not listed by sign-off: axi_bresp[0] setup,
        axi_bresp[1] setup; SS 2610 slacks, most optimistic +1.2 ps (axi_awaddr[29] hold), ...

``make -f checks/checks.mk check_views_bad`` saw every part fail on its bad
input in 13.7 minutes. The two cases of the new part::

    CHECK views_signoff FAIL SS: arc_data[0] hold +50.4 ps, 10.3 ps above sign-off's +40.1; SS:
        arc_data[100] setup +325.3 ps, 10.5 ps above sign-off's +314.7; ... (and 1512 more)
    CHECK views_signoff FAIL the views' SPEF is not sign-off's: SPEF DIFFER 0 nets only in the
        reference, 14 only in the other; totals differ by +7.20%; a net differs by 3.956 fF

Sign-off lists no setup slack for ``axi_bresp[0]`` and ``axi_bresp[1]``: at each
endpoint that they reach, the worst setup path starts at ``axi_bvalid``. Those
two setup slacks were not compared. The release layout is the only one compared,
since the check reads the sign-off run of the layout that the views come from.

