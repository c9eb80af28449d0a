Release 1.0.1: time-outs, hand-off views, directed runs and the whole run
=========================================================================

Release 1.0.1 is commit 4d97088, tag ``release-1.0.1``. It keeps the RTL and
the layout of release 1.0 (1e91395): the flow was not changed, and the final
DEF, netlist and SPEF rebuilt to the checksums of release 1.0. What changed is
the sign-off configuration's time-outs, the hand-off views and their check,
and the testbench's directed cases for the protocol faults.

Time-outs of the timing audit and the RTL reader
------------------------------------------------

A whole run of release 1.0 on a machine that built the layout 2.1 times
slower than ours (27 against 12.6 minutes) failed on time-outs: the RTL
reader after 15 minutes, and the functional SS timing audit after 60, with
the record check failing on the figures those two left unmeasured. We looked
for the cause of each in the release run's files and in our own runs.

The timing audit traces the paths of every port, once before and once after
the exceptions are applied. In the release run's audit listing that is 1,306
and 1,308 port rows, so about 2,600 path searches across the whole block. We
timed such searches in an open timer session of our own on sign-off's
database, SPEF and our functional SDC (one thread, nothing else on the
machine but its usual load):

.. list-table::
   :header-rows: 1

   * - Search
     - Time
   * - all ``clk`` to ``clk`` endpoints (70,077)
     - 7.9 s
   * - one input or output port, ten ports
     - 1.1 to 2.5 s, mean 1.61 s
   * - the same ten with ``cfg_clk`` at 4,760 ps (five ``clk`` periods), no
       ``STA-1010`` warning
     - mean 1.60 s
   * - the same ports with plain ``-clock`` delays, no reference pin
     - about 1.1 s (same load as the run above at 1.0 s)

Each search printed one ``STA-1010`` (no common period of ``clk`` and
``cfg_clk``), which we read as the timer working the clocks' relation out again
for each search's new exception. The warning costs no measurable time, and the shift audit,
with both clocks at 10 ns and no warning, took 42.5 minutes against the
functional one's 46.5. The periods are the specification's and the reference
pins are how sign-off counts port budgets, so we changed neither. The audit's
time follows the number of ports times one search of the whole block.

The RTL reader's time comes from the RTL. Our own run of the same reader and
passes on the frozen RTL, alone on the machine, took 213 s and 20.7 GB, 180 s
of it in the technology mapping of 224 ``$mod`` cells: the signed 32-bit
``% 3`` and ``% SOURCES`` of ``link_bank.sv`` (lines 163, 164, 294 and 296, in
every link bank). A scratch copy with the same four expressions on 3- and
4-bit operands read in 17.2 s and 1.7 GB. In the release run the reader ran
beside the mutants' proof, which maps the same design, while the machine had
all its memory and 23.7 GB of swap in use, and it took 12.7 minutes. The RTL is
frozen for this release, so the narrow operands are listed for the next one.

``signoff/pomelo.toml`` now sets ``patience = 4``: 60 minutes for a Yosys step
and 240 for an OpenROAD session. Twice the slower machine's time (2.1 times
ours under the same load) needs 199 minutes for the audit and 54 for the
reader. With this setting the function run below also tried the two mutant
survivors for equivalence, which release 1.0's run had skipped on a time-out.

Hand-off views
--------------

- Constraints. Both modes' SDC are written plain by the open timer from the
  block's SDC with the tree built, one session a mode and corner:
  ``pomelo_func.sdc`` and ``pomelo_shift.sdc`` hold the clocks, uncertainty,
  derates, case setting, loads, driving cells and exceptions, and
  ``pomelo_MODE_SS.sdc`` and ``pomelo_MODE_FF.sdc`` the port delays, counted
  from four arrival variables that each file sets at its top. Nothing is
  sourced. At SS the functional arrivals are sign-off's own reference
  arrival, 317.1 and 368.5 ps for ``clk``.
- Extraction. The views' SPEF comes from the open extractor on the final DEF
  with the platform's cut resistances, as sign-off extracts, and equals
  sign-off's ``SS.spef`` but for its date line. The Liberty's arcs are
  measured on it. The 7% of the router's extraction is the router's extractor
  itself (``runs/2026-12-25-views-extraction.rst``).
- Liberty. Outputs carry no pin capacitance, since their arcs already hold
  the block's wire, and inputs give only their cells' pin capacitance for the
  early analysis.
- ``check_views`` has five parts. The new constraints part times the views'
  netlist, SPEF and SDC against the block's own SDC, and the new sign-off part
  times the chip-side instance with sign-off's reference arrival and the SDC's
  driving cells against every port's slack in the whole run, and holds the
  views' SPEF to sign-off's per net.

The three causes of the release notes were taken apart by one timer run each
on the release layout (the extraction record gives the table). Counting from
sign-off's reference arrival moved the SS input medians from +21.9 and +32.7
ps (setup, hold; positive is optimistic) to -9.0 and +8.6 ps, sign-off's
extraction to -4.6 and +4.3, and the SDC's driving cell on the inputs to -0.4
and +0.8. The 47 ps left at ``tok_data[82]`` hold was the Liberty counting the
output wire twice, which the Liberty change removed.

Directed runs of the protocol faults
------------------------------------

Faults 1, 2, 4, 5 and 6 of the protocol models have directed cases, run after
``holds`` in the same bench run (the sign-off command takes twelve runs, and
the list had twelve): ``bypass``, ``hold_lanes``, ``hold_release``,
``late_swap`` and ``late_queue``. Each counts its stimulus and fails when it
did not occur. Each patch in ``tests/faults`` takes one rule out of a copy of
the RTL, and ``make -f tb/bench.mk fault-runs`` and the sign-off command's
faults check both saw every patch caught. The failing lines are in the
protocol models document, section Tests for the testbench. No run fails on
the frozen RTL.

``signoff run signoff/pomelo.toml --only lock,design,bench,coverage,mutants
-j 4 --out build/signoff/function-1.0.1`` at 6b0bc70 with the time-out change
(20.5 minutes, 26.1 GB at most in the sign-off process)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 1224 s
            note: survivor 1 (all): rtl/backward_pipe.sv:265: ...
            note: survivor 92 (control): rtl/backward_pipe.sv:255: ...

Coverage stayed at 100% of 1,686 lines and 812 of 814 branches, and the draw
caught 29 of 30 and 19 of 20, with the same two survivors.

DRC windows
-----------

Seeds 7, 13, 17 and 21 of ``signoff run signoff/pomelo.toml --only drc --seed
N`` (each with its own ``--out``, at two or three jobs, beside the work above
and before the release run) passed on the release layout in 2,491, 1,759, 2,485
and 1,813 s, and seeds 22, 11, 19 and 24 (two jobs each, beside the views step and the
bad-input check after the release run's sign-off command) in 2,599, 2,627,
3,054 and 3,001 s.
To choose them we started seeds 6 to 24 and stopped each once it had cut its
162 window files, read the windows from those files with
``flow/drc_windows.py``, and ran whole the seeds that added the most windows
not yet judged. We had cut seeds 6 to 42 in that way, and on the layout that
the release form rebuilt we ran whole the eight that added most: seeds 30, 31
and 34 beside the release form's last hour (3,081 to 3,155 s at two jobs each)
and seeds 6, 10, 12, 26 and 40 beside its views step (3,750 to 3,901 s at two jobs each).
Seeds 20, 23, 36, 39 and 42 then ran at three jobs each with nothing else
running (2,548 to 2,699 s).
``runs/drc_windows.csv`` (generated by that script, with ``--keep`` for the
earlier seeds, whose folders were on the first machine) now lists 682 of the
806 windows as judged by some run; 124 have not been. Each seed adds fewer
(from 35 down to 3 new windows), and in the earlier cuts no further seed added
more than 3. Of the 124 windows left, 84 are at least half covered by a
memory, against 275 of all 806, since the draw rarely falls there.
No seed found a marker in a judged rule; each left 123,000 to 130,000 markers
in the 14 to 16 rules that stock blocks break too.

Release run
-----------

Commit 4d97088 was cloned into an empty checkout whose ``build/`` was a link to
an empty folder, and ``make -j3 signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``
ran there from 06:34 to 09:10 (2 hours 36 minutes, exit 0). DRC seed 17 ended in the first minute of the
rebuild. Nothing else ran beside the sign-off command, only the reading of its
files. Seeds 22 and 11, then 19 and 24, of the DRC were started beside the views step after the
command had ended.

The flow rebuilt the layout to the merged GDS in 10.3 minutes. The synthesized
netlist and the final DEF, netlist and SPEF have the checksums of release 1.0
(MD5 ``91ccb616...`` for the DEF, ``796088e5...`` for the netlist,
``ac29a1e6...`` for the SPEF). The sign-off command ran from 06:45 to 08:41, 1 hour 56
minutes. Around 07:00 the machine's memory was full and 19 GB of swap were in
use (a reading, not a logged peak), and the sign-off process held up to 31.8 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0 run
     - This run
     - Time-out now
   * - RTL reader
     - 12.7 min
     - 10.9 min
     - 60 min
   * - mutants' proof reader
     - stopped at 15 min
     - 15.2 min
     - 60 min
   * - functional SS timing audit
     - 46.5 min
     - 32.0 min
     - 240 min
   * - shift SS timing audit
     - 42.5 min
     - 30.8 min
     - 240 min

The verdict::

    SIGNOFF PASS pomelo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Some lines of its report, shortened::

    PASS  rtl          7 of 7 items passed, 2141 s
            note: not a full proof: 19 of 99489 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 3968 s
    PASS  drc          3 of 3 items passed, 4450 s
            note: the deck ran on 162 of the die's 806 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4596 s
    PASS  exceptions   3 of 3 items passed, 5912 s
    PASS  constrained  19 of 19 items passed, 5913 s
    PASS  clocks       16 of 16 items passed, 5913 s
    PASS  sdc          21 of 21 items passed, 5913 s
    PASS  ir           2 of 2 items passed, 6188 s
    PASS  routing      6 of 6 items passed, 6633 s
    PASS  faults       5 of 5 items passed, 306 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared

Its figures are those of release 1.0: setup +25.9 ps at SS, hold +7.2 ps at
FF, IR drop 2.36%, 308.1 mW at TT, die 75,188 um2, 312.1 pF of wire
capacitance, 100% of lines and 812 of 814 branches, mutants 29 of 30 and 19
of 20 with survivors 1 and 92, the gate-level bench 24 of 24, 140,694 timed
endpoints and 16 exceptions over 324 endpoints. The faults check, not
applicable in release 1.0, caught all five patches. ``--record`` wrote
``runs/signoff.csv`` again with the same 24 figures, so the committed file is
unchanged.

``make views`` then built the 16 views in 21 minutes, and ``check_views``
passed all five parts in 8.5 minutes::

    CHECK views_ports PASS 1390 ports (854 in, 536 out) alike in the LEF, the netlist,
          5 SDC and the Liberty of FF SS; pins on their edges in bus order
    CHECK views_timing PASS within 5 ps at 30 ps slews: FF worst setup -0.44, hold +0.35,
          late -0.26, early -0.24; SS worst setup -0.44, hold -0.29, late -0.49, early -0.44
    CHECK views_instance PASS budgets met, no hold miss: FF 1306 ports, worst setup
          +208.2 ps, hold +8.7 ps; SS 1306 ports, worst setup +69.9 ps, hold +35.6 ps
    CHECK views_constraints PASS 6 SDC files plain, naming only the netlist's objects;
          port slacks within 1 ps of the block's SDC over 1390 ports, worst difference 0.001 ps
    CHECK views_signoff PASS SPEF equal to sign-off's per net, no port more than 2 ps more
          optimistic than sign-off: FF 2610 slacks, most optimistic +0.9 ps (axi_awaddr[29]
          hold); SS 2610 slacks, most optimistic +1.2 ps (axi_awaddr[29] hold)

The own checks that the recipe runs passed with the figures of release 1.0
(clock arrival of ``clk`` 323.3 to 374.4 ps at SS and 205.4 to 250.4 ps at FF,
9.3% SLVT, 16 of 16 scan chains, the routed gate with the empty pending list).

In the same checkout after the call, ``make -f checks/checks.mk
check_views_bad`` (1 hour 8 minutes, beside DRC seeds 19 and 24) showed each
of its eight doctored views failing the part that it should::

    CHECK views_ports FAIL arc_valid[0] is on ['east'], the interface puts it west
    CHECK views_ports FAIL LEF lacks ['cfg_write'] and adds ['cfg_we']; ...
    CHECK views_timing FAIL SS: setup of arc_valid[3] (rise) differs by +20.0 ps
    CHECK views_instance FAIL FF: hold misses by 112.2 ps at scan_out[7]
    CHECK views_constraints FAIL pomelo_func.sdc line 1 is not plain SDC: source /opt/signoff/sdc.tcl
    CHECK views_constraints FAIL func_SS: arc_valid[3] setup is untimed with the views' SDC
          and 127.3 ps with the block's; ...
    CHECK views_signoff FAIL SS: arc_data[0] hold +50.4 ps, 10.3 ps above sign-off's +40.1; ...
    CHECK views_signoff FAIL the views' SPEF is not sign-off's: SPEF DIFFER ...; totals
          differ by +7.20%; ...
    every part of the views check failed on its bad input

``make checks-bad`` was not run again, since no own check other than the
views' changed in this release.


Release form
------------

The release form ran on another machine of the same kind (15 cores, 47 GB,
a 40 GB swap file), whose disk held nothing of the earlier runs. Commit
4d97088 was cloned into an empty checkout whose ``build/`` was a link to an
empty folder, and ``make -j3 signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--release``
ran there from 11:51 to 16:20 (4 hours 29 minutes, exit 0).

The flow rebuilt the layout to the merged GDS in 14.8 minutes, against 10.3 in
the run above, so this machine was about 1.4 times slower. The final DEF,
netlist and SPEF have the same MD5 sums as release 1.0's. The sign-off command
ran from 12:06 to 15:33 (3 hours 27 minutes). Its verdict and some lines of
its report::

    PASS  rtl          7 of 7 items passed, 3065 s
            note: not a full proof: 19 of 99489 compare points rest on 20000 random cycles
    PASS  slack        36 of 36 items passed, 5281 s
    PASS  drc          3 of 3 items passed, 5391 s
    PASS  mutants      2 of 2 items passed, 5522 s
    PASS  ir           2 of 2 items passed, 8311 s
    PASS  exceptions   3 of 3 items passed, 11285 s
    PASS  sdc          21 of 21 items passed, 11288 s
    PASS  routing      6 of 6 items passed, 11968 s
    PASS  faults       5 of 5 items passed, 432 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pomelo: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release form compared the run's figures with ``runs/signoff.csv`` and
found all 26 items within their bounds, and its figures are those of the run
above (setup +25.9 ps at SS, hold +7.2 ps at FF, IR drop 2.36%, 308.1 mW,
die 75,188 um2, 312.1 pF of wire capacitance, 140,694 timed endpoints, 16
exceptions over 324 endpoints, mutants 29 of 30 and 19 of 20). Its row in
``runs/runs.csv`` is ``2026-12-25-release-1.0.1-form``.

The slow steps took longer than in the run above, and each still had at least
2.5 times its time before the time-out:

.. list-table::
   :header-rows: 1

   * - Step
     - Record run
     - Release form
     - Time-out now
   * - RTL reader
     - 10.9 min
     - 17.9 min
     - 60 min
   * - mutants' proof reader
     - 15.2 min
     - 23.8 min
     - 60 min
   * - shift SS timing audit
     - 30.8 min
     - 47 min (13:37 to 14:24)
     - 240 min
   * - functional SS timing audit
     - 32.0 min
     - 50 min (14:24 to 15:14)
     - 240 min

In the record run the two audits overlapped, and here the second began when
the first had ended, which accounts for most of the longer command. We did not
find what made the command start them in turn. Sampled once a minute, the
machine's memory was full at times between 12:17 and 12:32, with up to 12.1 GB
of swap in use, while the RTL reader and the mutants' proof ran.

Nothing ran beside the command until 14:36. From then on DRC seeds 30, 31 and
34 (two jobs each) ran beside its last hour, the functional audit and the
routing check among them. From 15:35 seeds 6, 10, 12, 26 and 40 and a
single-thread timer session of the shift-mode port figures (see below) ran
beside the own checks, the views step and their check.

The own checks passed with the figures of the run above. ``make views`` built
the 16 views in 33 minutes, and ``check_views`` passed its five parts in 11
minutes with the same figures as in the run above (most optimistic against sign-off +1.2 ps at
SS and +0.9 ps at FF, both ``axi_awaddr[29]`` hold)::

    CHECK views_instance PASS budgets met, no hold miss: FF 1306 ports, worst setup
          +208.2 ps (axi_bvalid), hold +8.7 ps (scan_in[8]); SS 1306 ports, worst setup
          +69.9 ps (axi_awaddr[19]), hold +35.6 ps (scan_in[8])
    CHECK views_signoff PASS SPEF equal to sign-off's per net, no port more than 2 ps more
          optimistic than sign-off: FF 2610 slacks, most optimistic +0.9 ps (axi_awaddr[29]
          hold), not listed by sign-off: axi_bresp[0] setup, axi_bresp[1] setup; ...
    views: 5 passed, 0 failed

Shift-mode port figures
-----------------------

A timer session of our own on the release form's netlist and sign-off's
extraction, one thread, explained the two port figures that the notes had
left open.

- The -2,367 ps of the shift mode is no path. The eight reserved
  ``arc_data`` bits (bit 1 of each arc word), ``axi_bid[3:0]`` and
  ``cfg_addr[1:0]`` connect to nothing in the final netlist, and
  ``scan_en`` drives only its buffer tree, which the case analysis holds
  constant. ``report_checks -from`` finds no path from any of them, yet the
  port's slack property returns 0 minus its arrival, the 2,000 ps input delay
  plus the reference register's late clock arrival (370.4 ps in this run's
  session, so -2,370.4 ps, and -2,100.6 ps for ``cfg_addr`` on ``cfg_clk``).
  With a plain ``-clock clk`` input delay the same ports give -2,000 ps, and
  the functional mode shows the same on the same ports with its smaller
  budgets. That the property takes a missing required time as 0 is read from
  the figures, not from the timer's source. We could not find which session
  gave the -2,367 ps of the notes.
- ``axi_bresp[0]`` and ``[1]`` have no setup line in sign-off because its
  listing keeps the worst path into each endpoint, and at each of their 32
  endpoints a path from ``axi_bvalid`` (30) or ``axi_awready`` (2) is worse.
  Their own worst setup slacks at SS are +76.2 and +75.4 ps, into the spill
  unit's clock gate, and ``axi_bvalid``'s +47.7 ps equals sign-off's.
- The same session found a weakness of the views check. Its flat and
  constraints parts read the kit's sequential libraries as they are, whose
  clock gate carries a ``when`` condition on its clock arc, and with it the
  open timer does not take ``clk`` through the gates in the shift mode.
  Sign-off reads copies without that condition. So 1,361 of the 1,390 ports
  are untimed on both sides of the constraints part in the shift mode, and its
  shift comparison rests on the few that stay timed, not on scan enable
  blocking the functional paths as the notes said. Reading copies of the
  libraries without the condition is listed for the next release.


What was not run or stays open
------------------------------

- DRC has judged 682 of the 806 windows; 124 were drawn by no run, and
  markers in the 14 to 16 rules that stock blocks break too are not judged.
- The RTL reader's time and memory come from 224 signed 32-bit ``%``
  operators in ``link_bank.sv``. The RTL is frozen, so narrowing them waits
  for the next RTL release.
- The RTL does not test the tag that a hold read returns, which the rule of
  fault 4 asks for; the ``late_queue`` case tests the order that it relies on
  instead.
- Eight inputs and 41 outputs have their first or last cell 45 to 136 um from
  the pin, which a later layout release should move.
- The RTL proof's 19 points on random cycles and the two surviving mutants
  stand as in release 1.0.
- Sign-off lists no setup slack for ``axi_bresp[0]`` and ``[1]``, which the
  views' check therefore does not compare (their own slacks are 28 ps above
  ``axi_bvalid``'s, see Shift-mode port figures).
- The views check's flat and constraints parts read the kit's sequential
  libraries with the clock gate's ``when`` condition, so in the shift mode
  1,361 of the 1,390 ports are untimed there and the shift comparison covers
  few ports. The fix (library copies without the condition, as sign-off
  reads) was not made in this release.
- The figure that unconnected and constant ports show in a timer's slack
  property (0 minus the port's arrival) is read from the figures, not
  confirmed in the timer's source.
- The memories have typical views only, and mirrored instances were not
  built or checked.
