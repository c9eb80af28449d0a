Protocol models
===============

The insert, hold and free-list protocol of the token stations is checked with
two small Murphi models in ``model/protocol/``, run with rumur. Both use two
lanes, one backward pipe, one token slot and three links, which is the
smallest size at which two inserts, a hold and an allocation meet on one row
and one free list. What the models found is written into the rules below,
which the specification takes over.

Running them
------------

``make -f model/protocol/model.mk model`` generates each verifier with
``rumur --threads 2 --deadlock-detection stuttering``, compiles it with
``-O2 -mcx16``, runs it under a five-minute limit and fails unless it ends with
no error. ``make -f model/protocol/model.mk model-faults`` builds a copy of each
model with one seeded fault (the constant ``FAULT``) and fails unless every
copy ends in an error trace. The build files go to ``build/protocol/``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time, 2 threads
     - Result
   * - messages
     - 4,093,614
     - 19,085,632
     - 162 s, 2 min 46 s with compile and liveness
     - no error, liveness proved
   * - pipeline
     - 29,273
     - 286,198
     - 2 s
     - no error, liveness proved, every cover hit

The message model
-----------------

``messages.m`` has the units as processes that exchange requests and
responses: the lanes, the hub, the station, the link bank with its thread
queue, the compaction and pass engines of the pipe, the streamer, the frame
directory and the spill. Every access that the hub grants goes into one queue
in grant order, which stands for the five-stage access. The station takes the
head of that queue in one step and answers the lane, streamer or pipe that
sent it. A response at a unit that has no access in flight, a hold read
without a hold, and a list write without a hold read are errors.

It contains:

- inserts that create, update, lower the cost of, or collide on the token,
  with the link taken from the queue head in the same step and ``next`` set
  to the old head;
- the compaction queue with its queued bit, the hold, the hold read, the
  list walk with unlinks, rewrites and frees, the list write and the release;
- the retire of the current half, the thread request and the tail rewrite
  into the frame chain or the dead chain;
- the half swap with its conditions, the frame directory, the pass that
  frees the dead chain and judges every link of the frame chain, and the
  spill that frees a link after its write response;
- the free list in words of two addresses, the read-ahead queue of four and
  the push buffer of two.

The model leaves out the costs (the station's compare result and a lowered
cost are free choices), the states of the tokens, probes, the G values and
the judgement rule (the pass frees or spills any link), the error response of
the spill, the final pass and start and finish. The lanes send three arcs in
all in each frame. The frame number is kept mod 2, and a row's tag is held as
dead, current or next against it, which is exact because every row of the
current half is retired before a swap. Read-ahead and push-word writes are done
as soon as they are due. The directory holds one frame. With two frames the run
passed 60 million states in 15 minutes without an end, so the model leaves out
a swap while a pass is still running on an older frame. A pass then overlaps
the next frame's inserts and compaction, but not a second swap.

The pipeline model
------------------

``pipeline.m`` is one rule per clock cycle. Its parameters are the hub's grant
(one access a cycle), the station's compare result, the pipe's judgement of a
link and the lanes' new arcs. It contains the request registers, the out
station, the stage 2 register with the row latched by the bank, the result
register and the one-deep bypass, the held slot and the hold grant, the pipe's
hold read, walk reads, rewrites, frees and list write, and one link RAM with
its free-list head, head-word read, queue, push buffer and the priority of
its operations. An insert's link write takes the RAM in cycle 3. Otherwise the
RAM serves, in order, a read-ahead when the queue is empty, a pipe operation, a
read-ahead when the queue holds two or fewer, and a push-word write. The bank
returns the row as it was before a write at the same edge.

The model has one half and no frames, threading, pass or spill, which the
message model covers. It has one link RAM, so the reservation among three RAMs
is left out. The return station and compare register are left out, because
every access has the same return path. The hub's grant is a free choice among
the eligible requesters, which covers the rotating order and the starvation
bound.

What the models check
---------------------

Each link carries its place as a ghost field. Every link that is moved is
checked to be where it is taken from.

.. list-table::
   :header-rows: 1

   * - Property
     - How
   * - ownership
     - every structure (free-list words, queue, push buffer, token list,
       thread request, chains, directory, spill) holds exactly the links
       whose place it is
   * - data
     - a list from the head reaches every link it owns once, ends at the
       tail, and head and tail are null together; a free takes a link from
       the place it is freed from; a dead row's fields are undefined, so a
       read of them is an error
   * - order
     - a hold read passes no insert granted before the hold; an insert at
       the station between a hold read and its list write is an error
   * - deadlock
     - rumur's stuttering check, and liveness (every state can reach one in
       which every lane request is answered, no hold is held, the pass has
       ended, the spill is empty and the frame has advanced)

Rumur's liveness is that a good state is reachable from every state. That is
weaker than liveness under fairness, so a run that starves one requester for
ever is not found. The models do not check the order of accesses other than
through these properties, and costs do not enter them.

Counterexamples and rules
-------------------------

Each rule below was written when a model, or the reading of the specification
that a model needed, showed a failing case. The fault number re-creates the
case.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Fault
     - Failing case
     - Rule
   * - 6
     - The first run of the message model: the pipe's list write is granted
       and the hold released, the swap sees no hold and swaps, and the list
       write then lands in the other half, whose row the streamer has already
       retired. The current-half list check fails after 35 steps.
     - The half swap also waits until no token access of any requester is in
       flight. A pipe may release its hold in the cycle its list write is
       granted.
   * - 5
     - The pipe releases the hold when it asks for the list write. A lane is
       granted before the list write, its insert adds a link, and the list
       write then puts back the old head, so the link is lost.
     - The pipe pulses ``hold_release`` in the cycle its list write is
       granted or later, never before.
   * - 3
     - An insert creates a token in a row that was retired, and the new link
       takes the row's stale head as ``next``, joining the new list to a
       chain.
     - A created token's link has the null pointer as ``next``. Only an update
       links to the old head.
   * - 4
     - The pipe takes a queued slot, the swap clears the queue but not the
       pipe's copy, the hold read reads the new next half and walks a dead
       row's stale list.
     - A hold read that finds a row not live for the next frame ends the
       compaction, and the pipe releases the hold without a list write.
   * - 7
     - A head-word read is issued, and in the next cycle, with the head
       register not yet updated, a second read of the same word is issued
       (or a push word is written with the old head as its next). The word's
       addresses join the queue twice, in the fourth cycle.
     - At most one head-word read is in flight. No second head read and no
       push-word write is made in the cycle in which a head read returns.
   * - 1
     - Seeded: the bypass is removed. Two inserts to one row in adjacent
       cycles both read the old head, and the first one's link is lost
       in the sixth cycle.
     - None. The one-deep bypass from the result register is needed and
       enough.
   * - 2
     - Seeded: the hub grants a lane whose slot is held. The insert reaches
       the station while the pipe edits the list.
     - None. The hazard check stands as specified.

Faults 3, 4, 5 and 7 are readings of points that the specification left
open. They were settled while the models were written, and each model with the
other reading gives the trace shown. Fault 6 was found by a run of the model
as first written from the specification.

Further rules that the models take
----------------------------------

- The station's bypass compares the physical row, half included, because a
  retire and an insert of one slot in adjacent cycles use different halves.
  The pipeline model has one half and does not check this rule.
- A hold takes effect for lanes in the cycle after its grant, and a lane is
  granted again from the cycle after the release pulse.
- A retire writes the dead tag and leaves the other fields, which are stale
  and are read by nobody.
- The pipe walks a held list from the hold read's head and stops at its tail.
  Every rewrite and free of the walk is done before the list write is asked
  for. An emptied list is written back with null head and tail.
- A queued bit stays set until the swap, so a slot is compacted at most once
  a frame.
- The push buffer takes one free a cycle, and a freed link reaches the queue
  only through a written free-list word.

Tests for the testbench
-----------------------

Each failing case calls for a directed test at the block's ports. Such a test
chooses ``HASH_SEED`` and the destination states so that the arcs named below
hash to one bank and row. The table gives what each test must do and the run
of the bench list that does it, named by its ``+test`` value and case. A run
counts only where both the stimulus and the check are in it. Every run that
ends a whole case compares the spilled lattice with the reference model, link
by link and with counts (all cases but ``overflow``), and reads ``FREE_LINKS``
as 6,144 when idle.

The directed cases of faults 1, 2, 4, 5 and 6 run in ``holds`` after the
``holds`` case, because sign-off takes at most twelve runs. Each builds its
fault in frame 18 while the first pass is held at the write address channel,
and the bench fails the case unless the count of its stimulus, printed in
the run's log, is above zero.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Fault
     - What the test must do
     - Run
   * - 1
     - Two lanes send arcs to one destination state with arrival in adjacent
       cycles, then in the same cycle. The spilled lattice must hold both
       links.
     - ``holds`` with ``bypass``. Each of 32 states takes two arcs of equal
       cost from two lanes, from lanes 0 and 1 and from lanes 4 and 5 in the
       same cycle, from lanes 2 and 3 and from lanes 6 and 7 in adjacent
       cycles. Each pair has a bank of its own, and three positions of
       dropped arcs follow, so the lane that loses the bank catches up. The
       bench counts the pairs as the arc ports take them (16 in one cycle,
       16 in adjacent cycles) and also fails if any lane stalls in the frame,
       because only then does every arc reach its request register a fixed
       number of cycles after it is taken. Two requests to one row in the
       same cycle are granted in adjacent cycles. ``burst`` and ``holds``
       send arcs of one destination in successive cycles as well.
   * - 2
     - During a pass, an arc creates token T and a second arc lowers its
       cost, so T is queued. Arcs to T then arrive on every lane for 20
       cycles. Every link that survives the beam must be spilled once.
     - ``holds`` with ``hold_lanes``. Lane 0 creates T, raises its cost 15
       times and lowers it, so T is compacted with 17 links. After 12
       positions of dropped arcs every lane sends 24 arcs to T. The bench
       counts the lane-cycles in which an arc to T waits at a lane (1,532)
       and fails unless all eight lanes wait. The lattice holds all 193 links
       into T. The hub's assertion that no lane is granted a held slot is
       active in every run.
   * - 5
     - A release against a waiting insert: arcs wait on the held slot while
       the pipe's list write is granted. No link may be lost.
     - ``holds`` with ``hold_release``. As ``hold_lanes``, but lanes 0 to 3
       send the arcs to T while lanes 4 to 7 keep T's bank busy with 160
       arcs to another row, so the list write must wait for the bank while
       the four lanes wait on the hold. The bench counts waits on T of 20
       cycles or more that end with the arc taken (4, one a lane), fails on
       none, and fails unless lanes 0 to 3 all wait.
   * - 6
     - As for fault 2, with the last arcs of the frame being the arcs to T
       and the end-of-frame markers right after them, so the swap is due
       while the list write is in flight.
     - ``holds`` with ``late_swap``. The last arc of the frame lowers T, whose
       list holds 41 links, and the markers follow it on every lane. The
       frame's hub lies in T's cluster at a lower row, so it is threaded
       first, and a list write in the wrong half would cut it out of the
       chain. The bench reads ``STATUS`` back to back from the offer of the
       frame's arcs until the frame's first token and fails unless
       ``SWAP_HELD`` is seen (2 of 5 reads). The first token comes 174 cycles
       after the last arc.
   * - 3
     - A slot holds a token with links in frame f, and the same row is
       created again in frame f + 2. The lattice must not show links of frame
       f under the frame f + 2 token, and the free-list check at the end of
       the run must pass.
     - Covered by ``cases`` with ``review_r1``, at f + 4. Slots used in
       frames 4 and 9 (both halves) are empty two frames later and created
       again four frames later, one by another state and one by the same
       state at a higher cost. The row still holds the stale head of frame f
       when it is created. The lattice is compared and ``FREE_LINKS`` must be
       6,144 at the end. ``workload`` creates rows again two frames after use
       throughout (about 187 tokens a frame in 640 slots), though not by
       design.
   * - 4
     - A token is queued in the last cycles of a frame, during a pass, and
       its row is then dead or holds another state in the next frame.
     - ``holds`` with ``late_queue``. The pipe compacts a list of 41 links
       across the end of the frame, and the last arc of the frame lowers T,
       queued behind it in the same cluster. T's row held the cheapest token
       of frame 17, threaded after that frame's hub in the same cluster, and
       it is dead in frame 19. The bench checks at the token port that T's
       slot held another state in frame 17 and not T in frame 19, and fails
       unless ``SWAP_HELD`` is seen (3 of 5 reads).
   * - 7
     - A long run with the link store near full, so that the queue runs low
       while the pass frees links, with the free-list check at the end of the
       run.
     - Covered by ``cases`` with ``reuse``, with the fill after the passes
       rather than during them. Three passes each free a dead chain of 228
       links a cluster while the next window inserts 228 links a cluster, so
       frees and head-word reads meet. The last window then fills every
       cluster to 746 of its 768 links. ``FREE_LINKS`` is checked with the
       last frame built and when idle, and the lattice is compared. This run
       fails when a push word may be written as a head word lands (mutant 14
       in *Testbench*, section Mutants). We have no run shown to fail on a
       second head-word read in that cycle. ``burst`` adds an insert every
       cycle in both banks of clusters 0 to 3 while the first pass runs.

The RTL does not test the tag that a hold read returns. It never meets a row
that is not live, because a slot leaves its queue only with the hold's grant
and the hub raises ``hold_active`` in the cycle of that grant, so the swap
waits for every slot taken from a queue. The run of fault 4 therefore tests
that order.

Runs on the faulty RTL
^^^^^^^^^^^^^^^^^^^^^^

Each of the five runs above was seen to fail on a copy of the RTL with the
fault's rule taken out. The patches are kept in ``tests/faults``, and
``make -f tb/bench.mk fault-runs`` applies each one to its own copy in
``build/faults``, runs ``holds`` on it, and passes only when the case that the
patch names fails. Sign-off's faults check plants the same patches and
catches all five in the same run. It reports the run's first failure, which
is the marker check of the frame that lost links (for fault 6, ``frame 18
spills 1 links, expected 3``).

The station takes the half of a list write from the tag of the cycle after
the grant, so a swap can misdirect it only in the cycle of the grant itself.
The pipe releases its hold one cycle after the grant, so without the four
cycles that the hub adds after a release the swap still comes two cycles too
late to do harm. The patch of fault 6 therefore also moves the release into
the grant cycle, which the rule allows, and lets ``hold_active`` fall with
the release.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Fault
     - Patch
     - First failure of the fault's case
   * - 1
     - ``fault1_no_bypass``: the station's bypass is never taken.
     - ``tests/cases/bypass: link f18 s2890 d10826 l24 c0 t0 expected 1
       times, spilled 0 times``, 64 links missing from the lattice and
       ``FREE_LINKS`` 6,096 when idle. The ``holds`` case fails too.
   * - 2
     - ``fault2_no_hazard_check``: lanes are granted held slots. The hub's
       assertion of the rule is taken out as well, so that the bench's own
       checks must find it.
     - ``tests/cases/hold_lanes: link f18 s8128 d5288 l740 c1 t1 expected 1
       times, spilled 0 times``, 66 links lost and ``FREE_LINKS`` 6,078 when
       idle.
   * - 4
     - ``fault4_hold_read_after_swap``: ``hold_active`` follows the held slot
       alone, without the cycle of the grant and the cycles after the
       release.
     - ``tests/cases/late_queue: link f16 s9871 d9245 lbb8 c0 t0 expected 1
       times, spilled 0 times``. The hold read after the swap returns the
       stale row of frame 17, whose walk frees both links of that frame's
       hub, and the hub of frame 16 is left with no successor that
       survives.
   * - 5
     - ``fault5_release_before_grant``: the pipe releases its hold when it
       asks for the list write.
     - ``tests/cases/hold_release: link f18 s9473 d10728 l740 c9 t9 expected
       1 times, spilled 0 times``, 3 links lost and ``FREE_LINKS`` 6,141 when
       idle.
   * - 6
     - ``fault6_swap_at_list_write``: the pipe releases its hold in the cycle
       of the list write's grant, and ``hold_active`` falls with the release.
     - ``tests/cases/late_swap: link f16 s7055 d5010 lac8 c0 t0 expected 1
       times, spilled 0 times``. Frame 18 spills 1 of its 3 links, because
       the stale tail cut the hub out of its chain, and ``FREE_LINKS`` is
       6,142 when idle.
