Pomelo-WFST specification
=========================

Pomelo is one flat block on ASAP7 that decodes speech frames against a WFST
and writes a pruned lattice to host memory. It runs at 952 ps at the SS corner
(0.63 V, 100 C), holds about 110,000 cells and 44 SRAM macros, and is instanced
sixteen times on the chip. There is one sign-off level, the top module
``pomelo``, and no hardened partition, so flat timing across a hierarchy does
not apply: the whole block is timed flat by the sign-off run itself. The ports, word formats and registers
are given in the interface document (Pomelo-WFST interface); this document
gives the design behind them. The floorplan is derived in Pomelo-WFST
floorplan, and the review findings are kept in Pomelo-WFST design review.

Data flow
---------

Graph fetch reads the tokens of the current frame from the token output, looks
up their arcs and returns them on the arc lanes with the acoustic score
attached. Each lane adds the costs, drops arcs outside the lane beam, and
inserts the rest into the next frame's half of the token table. Every insert
also writes one link into the link store of the destination token's cluster.
As the current frame is read out, each token's list of links is threaded into
its cluster's chain for that frame. Every 16 frames the backward unit walks
the chains of the window, newest frame first, computes backward scores, frees
the links outside the lattice beam and hands the others to the spill unit,
which writes them to the ring in host memory and frees them once the write is
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Job
   * - lane
     - 8
     - arc register, cost add, lane-beam drop, hash, request and compare
       registers, probe re-issue
   * - lane hub
     - 1
     - one-cycle bank arbitration for every requester, holds, and the
       insert-versus-prune hazard check
   * - token crossbar
     - 1
     - out stations (control per bank, word per requester), return stations
       per requester, and the muxes between them and the banks
   * - cluster
     - 8
     - two token banks with their stations, a link bank of three RAMs with a
       free list each, threading, the compaction queue
   * - streamer
     - 1
     - readout of the current half, token output (two ports), end-of-frame
       markers
   * - frame control
     - 1
     - frame counter, half swap, best cost and cap, initialisation, start and
       finish
   * - backward pipe
     - 4
     - one per cluster pair; walks the pair's chains, judges links, compacts
       lists
   * - pass control
     - 1
     - window sequencing, frame directory, frame barrier, marker requests
   * - beta store
     - 1
     - four beta RAMs with a min-update stage each
   * - spill
     - 1
     - packs links into beats, AXI4 write master, ring, link release
   * - registers
     - 1
     - core-side register file and counters; configuration side on
       ``cfg_clk`` with the request/acknowledge crossing

``LANES`` sets the lane count, the arc port width and the hub's lane inputs.
The memories do not change with it.

Size
----

The plan estimated about 80,000 cells before any trial synthesis. ``make synth``
of the frozen RTL (a0af448) gives 109,607 cells with 31,551 registers, and this
is the planned size from now on. The eight clusters hold more than half of it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Cells
     - Registers
   * - cluster
     - 8
     - 57,039
     - 12,336
   * - backward pipe
     - 4
     - 10,740
     - 3,192
   * - lane
     - 8
     - 9,897
     - 4,448
   * - token crossbar
     - 1
     - 6,988
     - 2,692
   * - spill
     - 1
     - 6,890
     - 3,083
   * - pass control
     - 1
     - 3,871
     - 3,292
   * - streamer and frame control
     - 1
     - 4,098
     - 1,411
   * - beta store
     - 1
     - 2,496
     - 423
   * - registers, lane hub and resets
     - 1
     - 1,961
     - 660
   * - top level (lane word copies, link count, glue)
     - 1
     - 5,627
     - 14
   * - total
     -
     - 109,607
     - 31,551

The clusters dominate because each one holds two token banks with their
stations, a link bank of three RAMs with a free list each, the threading and
the compaction queue. None of that scales with ``LANES``. At ``LANES`` = 4 the same RTL
synthesizes to 98,201 cells, only 10% fewer, while the block's arc rate halves
and the arc interface no longer has the eight lanes of the function.
``LANES`` therefore stays at 8.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organisation
   * - token table
     - fakeregfile_128x64 (1R1W)
     - 16
     - two per cluster; rows 0 to 63 hold even frames, 64 to 127 odd frames
   * - link store
     - fakeram_256x64 (1RW)
     - 24
     - three per cluster, 768 links per cluster, 6,144 in all
   * - beta store
     - fakeram7_256x32 (1RW)
     - 4
     - G values of two frames, 1,024 slots each

Both clocks of a token bank are tied to ``clk``, so the macros have 60 clock
pins. Each macro sits behind a wrapper. The kit's models of the register file
have other ports than its LEF, and the kit's RAM models merge a write with the
old word, so we use our own models (``models/``) in simulation. The macros
have only a typical timing view; they are timed with a 10% derate, and every
figure that rests on them is an estimate.

Read data of every macro is valid after the rising edge at which the address
was taken (218 ps after it in the typical view). A token bank read and a write
of the same row at one edge return the old row.

Token entry
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - tag, frame number mod 4
   * - 61:42
     - state
   * - 41:26
     - cost, relative to the best of the frame before
   * - 25:13
     - head of the token's link list
   * - 12:0
     - tail of the token's link list

Bit 12 of the head is not stored, because a token's links lie in its own
cluster. Bit 25 holds the slot's queued bit for live compaction instead,
inverted, so that an entry created with a null head is not queued. The station
rebuilds the head on every read from the cluster number, since only the null
pointer has 3 in its RAM field.

A half holds frames of one parity only, so a tag of the other parity never
matches. An entry is live for frame ``f`` if its tag equals ``f mod 4``.
Readout writes every row of the current half back with the tag
``(f mod 4) XOR 1``, and initialisation writes the even rows with tag 1 and the
odd rows with tag 0. A frame's half is therefore empty when the frame begins,
without a clear at the swap.

Link word and pointers
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - source slot
   * - 53:44
     - destination slot
   * - 43:31
     - next pointer
   * - 30:16
     - cost of the path through the link, relative to the best of the source
       frame
   * - 15:0
     - output label

A link pointer is ``{cluster[2:0], ram[1:0], address[7:0]}``. Ram 3 does not
exist, and the pointer 0x1FFF is the null pointer. A cost fits in 15 bits
because it lies within the lane beam, which is at most 32,767.

Free lists
^^^^^^^^^^

Each link RAM has its own free list, kept in its free links as a stack of
words. A free-list word holds seven free addresses of its RAM in bits 55:0
(the first in bits 7:0) and the address of the next word in bits 63:56. The
word's own address is free too, so one read gives eight addresses. A word whose
next address equals its own is the last. Initialisation writes 32 words in each
RAM, so every address is free.

Each RAM has a read-ahead queue of 16 free addresses and a push buffer of 8.
When the queue holds 8 or fewer and the list is not empty, the RAM reads the
head word in its next free cycle, and 8 addresses join the queue. A freed link
joins the push buffer; when the buffer holds 8, the eighth address becomes a
new head word that holds the other seven, written in the RAM's next free cycle.
A link freed in one cycle can be given out again only in a later cycle. The
addresses in the queue and in the push buffer are free links too.

Beta store
^^^^^^^^^^

A G value is 16 bits: the frame number mod 16 in bits 15:12 and the value in
bits 11:0, where 0xFFF is infinity. Slot ``s`` of a frame of parity ``p`` lies
in beta RAM ``s[1:0]``, at address ``{p, s[9:3]}``, in bits 31:16 if ``s[2]`` is
1 and bits 15:0 otherwise. A value whose tag is not the frame's own reads as
infinity. The store is cleared to infinity after initialisation and after
every pass (256 cycles), so the tags of one pass never meet those of another.

Lanes and the insert access
---------------------------

Lane pipeline
^^^^^^^^^^^^^

A lane has a two-entry skid buffer behind its registered ``arc_ready``, then
three stages:

1. The arc register, which is the skid buffer's output entry, takes the next
   arc.
2. The cost stage adds source cost, graph cost and acoustic score with
   saturation, drops the arc if the sum exceeds ``LANE_BEAM``, and hashes the
   destination state to a bank and row (Pomelo-WFST interface, "Token slots and
   the hash"). It is logic between the arc register and the request register.
3. The request register holds the insert request until the hub grants it.

Two entries are enough for one arc per cycle, because the ready seen in a
cycle was decided at the edge before, so the spare entry only has to take the
one arc that arrives in the cycle in which the arc register stalls.

The threshold is relative to the best of the current frame, fixed for the
frame, so the drop does not depend on arrival order. The lane beam must cover
one frame's cost increment as well as the frame beam. A lane that loses
arbitration holds its request and stalls the stages behind it; ``arc_ready``
falls when the skid buffer is full.

An insert request is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:44
     - destination state
   * - 43:28
     - cost
   * - 27:18
     - source slot
   * - 17:2
     - output label
   * - 1:0
     - probe number, bits 1:0

A lane keeps every insert, with its full probe number (0 to 7), in one of
five request entries from the cycle it enters the request register until its
response is judged in cycle 5. A new arc enters only while no entry waits for
re-issue and no response collides, so the request register and the four
accesses in flight take at most five entries. The index of the entry moves
beside the access pipeline in a shift register, since the access has a fixed
length.

The five-stage access
^^^^^^^^^^^^^^^^^^^^^

Every access to a token bank has five register stages from the lane request
register to the lane's request entries, for every bank and every requester:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - request register (grant in this cycle)
     - lane
   * - 1
     - out station (the word per requester, chosen in cycle 2)
     - crossbar, in the bank's channel
   * - 2
     - the token bank's input latch (read) and the station's stage 2
       register
     - token bank and station
   * - 3
     - result register, with the token bank write and the link write
     - station and link bank
   * - 4
     - return station, one per requester
     - crossbar, in the bank's channel
   * - 5
     - request entries, which take the judged response
     - lane

In cycle 3 the station compares tag and state and acts by the request's kind.
An insert creates the token if the row is not live, updates it if the row
holds the same state (the lower cost is kept), and otherwise reports a
collision. A created or updated token takes one link from its cluster's link
bank, written with the source and destination slots, the cost and the label,
and with ``next`` set to the old head of an updated token (null for a created
one), and the new link becomes the head. A created
token's tail is the new link; an updated token whose list was empty takes it as
its tail too. A back-to-back access to the same row takes the row from the
result register (a one-deep bypass), since the bank returns the old row.

The response gives a status: created, updated, collision, or no free link.
An insert that finds no free link still creates or updates its token, counts
the lost link and sets ``STATUS.OVERFLOW``, so a full link store never stalls
or empties decoding. On a collision the lane re-issues the request at probe
plus one from its own entry, hashing the slot again, and a waiting entry has
priority over new arcs. After the eighth probe the arc is dropped and
counted.

Request kinds
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Kind
     - Requester
     - Action in cycle 3
   * - insert
     - lane
     - create or update the token of the next frame, write a link
   * - retire
     - streamer
     - read a row of the current half, write it back with the dead tag,
       push a thread request if live, return the emission decision
   * - hold read
     - pipe
     - read a held token of the next frame and return it
   * - list write
     - pipe
     - replace head and tail of a held token, keep the rest

Initialisation writes the rows through each station's write port directly,
while no requester is active.

Arbitration and the hazard check
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The hub grants at most one requester per token bank per cycle. The requesters
of bank ``b`` are the eight lanes, the streamer and the pipe of the bank's
pair (pipe ``b / 4``). Lanes come first, in an order that rotates by one lane
every cycle. The streamer and the pipe take cycles that no lane asks for; a
request of either that has waited 8 cycles wins over the lanes in the next
cycle.

The hub also keeps one held slot for each pipe. Each cycle it compares the
slot in every lane's request register with every held slot, and a lane that
matches is not granted that cycle. A hold is granted to a pipe only if no
other pipe holds that slot, and it takes effect for the lanes in the cycle
after its grant. An insert granted in the cycle of the hold grant or before
completes before any access of the pipe, because the pipe's own accesses are
granted later and every access to a bank passes the station in grant order.
The check and the grant depend on each other within one cycle, so the check
cannot be pipelined. It resolves in the cycle of the request.

Link allocation
^^^^^^^^^^^^^^^

The two stations of a cluster can both insert in one cycle, because the link
bank gives them two different RAMs of its three. In cycle 2 the bank sees
which stations have an insert in stage 2 and reserves a RAM and its queue head
for each, taking the two RAMs whose queues hold the most addresses (ties by a
rotating order), but not the RAM that the oldest waiting operation needs if the
other two have free addresses. An insert whose reserved RAM has an empty queue
gets no free link. A reserved RAM whose insert turns out to be a collision is
idle in that cycle.

The third RAM serves one other operation, by this priority:

1. a read-ahead read when its queue holds fewer than 4 addresses;
2. a pipe operation (walk read, link rewrite);
3. a thread operation (tail read, tail rewrite);
4. a read-ahead read when its queue holds 8 or fewer;
5. a push-buffer word write.

An operation that loses waits; inserts never wait.

Frames, readout and threading
-----------------------------

A frame has a current half, read out by the streamer, and a next half, written
by the lanes. Frame control holds the frame number ``f`` of the current frame
and broadcasts the tags, the current frame's best cost, the frame beam and the
cap bin to the stations.

Readout
^^^^^^^

The streamer reads every row of the current half with retire requests, four
scan engines side by side, engine ``e`` covering banks ``4e`` to ``4e + 3``,
one request per cycle each. In cycle 3 the station decides, for a live row,
whether the token is emitted: its cost less the frame's best is at most
``FRAME_BEAM``, and its bin is below the cap bin. The station returns the
decision, the slot, the state and the cost relative to the frame's best, and
pushes a thread request into its cluster's thread queue. Each scan engine
queues its emitted tokens in four entries, and port ``j`` sends those of
engines ``2j`` and ``2j + 1``. An engine reserves an entry for every retire
when it is granted and frees it when the row is not emitted or the token is
sent, so it issues no request while its queue could overflow. A retire holds
its reservation for five cycles, so four entries let an engine scan four rows
in five cycles. A scan engine issues to a cluster only while the
cluster's thread queue has room for 3.

Threading
^^^^^^^^^

The cluster threads a live token's list into a chain by rewriting the tail
link's ``next`` pointer with the chain's head and making the token's head the
chain's head (a read and a write of the tail's RAM). An emitted token's list
goes into the cluster's chain for the frame; a token that was not emitted has
no arcs leaving it, so its list goes into the cluster's dead chain of the
window, which the next pass frees. A token whose list is empty is not
threaded. Each token's links stay together in a chain, newest first, with the
tail last. The thread queue holds 4 requests: a scan engine retires at most one
row of a cluster a cycle, sees the room a cycle late and pushes two cycles after
its grant, so three retires can arrive once the room has gone, and a deeper
queue would not help because the threading needs three cycles a token.

Cost histograms and the cap
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each cluster keeps one histogram of 16 bins of 8 bits of the next half's token
costs in its two banks (Pomelo-WFST interface, "Token cap"). A bin can hold all
128 rows of the half, hence the eighth bit. The stations decide in cycle 3 and
the bins change in the next cycle: a created token adds one to its bin, and an
update that lowers the cost moves the token from its old bin to its new one.
Each station also keeps the lowest cost that it has written. At the half swap
frame control sums the histograms, one bin a cycle, and finds the cap bin and
the frame's best cost.

The half swap
^^^^^^^^^^^^^

Frame control moves to frame ``f + 1`` when:

- every lane has passed its end-of-frame marker and has no request in flight
  or waiting for re-issue;
- the streamer has read out every row of the current half, every thread
  request has been carried out, and the marker words are queued;
- no pipe holds a token or scans a list;
- the frame directory has room for frame ``f``.

It then writes frame ``f``'s chain heads and offset into the frame directory,
clears the histograms and the compaction queues, computes the cap
and best cost of frame ``f + 1``, and starts its readout. The offset of
``f + 1`` is its best cost relative to the best of ``f``. The swap takes at
most 24 cycles.

Start and finish
^^^^^^^^^^^^^^^^

A start command initialises the table, the link store and the beta store,
writes the start token into frame 0's half through its station's write port,
and makes frame 0 current. A finish command marks the frame that becomes
current at the next swap as the last. Once it has been read out and threaded,
pass control runs the final pass over the frames after the last full window
and the block goes idle; lanes take no arcs until the next start.

A start command during a pass stops the pass first. The pipes are held in reset
until the initialisation ends, and the hub releases their holds. The spill
issues no further burst, completes the open one with empty beats, takes the
responses of the bursts already issued, and releases no link. The
initialisation waits for that before it rebuilds the free lists, so no link
that a pipe or the spill still held reaches them. It then clears the spill and
its error flag but keeps the issue offset, so the next burst goes to the ring
position after the last one issued and a failed place is skipped.

Backward unit
-------------

Passes
^^^^^^

When frame ``c`` with ``c mod 16 = 15`` has been threaded (at the swap that
retires it), the window ``c - 15`` to ``c`` is complete and its pass starts as
soon as the previous pass has ended. Windows are passed in order. Frame 0 has
no links, so the first window is frames 1 to 15.

A pass first frees every window's dead chain, then takes the frames from
``c`` down to ``c - 15``. For each frame, pass control gives each pipe the
chain heads of its two clusters; the pipes walk both chains at once, one link
per cycle per chain where the RAM is free, and move to the next older frame
together once every pipe has finished, every G update has been written and the
spill has taken every link. Pass control then asks the spill for the frame's
marker beat. After the oldest frame it asks the spill to pad and close its
last burst, waits until every burst is acknowledged and every link released,
frees the window's directory entries, and clears the beta store.

Groups and the judgement
^^^^^^^^^^^^^^^^^^^^^^^^

A chain holds each token's group of links together, newest first, so a pipe
buffers a group of up to 8 links and judges it after its last link. The group
ends at a link whose destination differs or at the end of the chain. For a
destination token ``T``, ``alpha(T)`` is the lowest link cost in its group. A
group longer than 8 is judged in two walks: the first buffers 8 links and goes
on to find ``alpha(T)``, and after the first 8 are judged a second walk from
the ninth link judges the rest.

The group buffer keeps only the link addresses, and the pipe reads each link
again when it judges it. No link of a chain being passed is written before it
is judged, so the second read returns the word of the walk. In the same way
the walker keeps no queue: a link that the collector does not take, such as
the first link of the next group, is dropped together with the read issued
beside it and read again when collection resumes. This costs about one cycle
per group. A pipe whose judge register cannot take a link stops its reads of
that chain until the register is empty, because a free may need a cycle of the
same RAM before the link bank accepts it.

``G(T)`` comes from the beta store, except at the pass's newest frame, where
it is 0 for a full window (every token in the chain was emitted) and
``alpha(T)`` less the frame's offset for the final pass. A link ``L`` from
``S`` to ``T`` has ``tot(L) = cost(L) - alpha(T) + G(T)``. The pipe frees ``L``
if ``tot(L)`` exceeds ``LATTICE_BEAM`` or ``G(T)`` is infinite; otherwise it
sends ``L`` to the spill and sets ``G(S)`` to the lower of ``G(S)`` and
``tot(L)``. No update is made at the window's oldest frame.

All G values are relative to the best cost of frame ``c``. Because both
``cost(L)`` and ``alpha(T)`` are relative to the best of ``T``'s frame before,
their difference needs no offset, and the offsets are only carried into the
marker beats.

A pipe sends G updates to the beta RAM of the source slot. Each beta RAM has a
min-update stage: an update reads the word, merges the lower value into its
half (a value with another frame's tag counts as infinity), and writes the
word in the next cycle. An update to a word that is queued or still in the
stage is merged into it by minimum, so two pipes lowering one ``G(S)`` never
lose an update. A RAM takes one update every two cycles, so the beta store
bounds a pass at about two surviving links per cycle. A G read for judging has
priority over an update.

Live compaction
^^^^^^^^^^^^^^^

Live compaction runs only while a pass runs, when the link store is fullest.
When an insert lowers the cost of a next-frame token whose list already held a
link, the station queues its slot in the cluster's compaction queue (four
entries), once, with a queued bit in the token entry. The entry also keeps the
head of the list after the insert. That head is the insert's own link, whose
cost is the token's new cost. A full queue drops the request. The pair's pipe
takes a queued slot and:

1. scans the list from the queued head, reading only the link store, and
   drops the slot if no link costs more than the head link plus
   ``LATTICE_BEAM``;
2. asks the hub to hold the slot;
3. reads the token with a hold read through the hub;
4. walks its list, unlinks every link whose cost exceeds the token's cost by
   more than ``LATTICE_BEAM``, and frees it;
5. writes back head and tail with a list write through the hub, then releases
   the hold.

Most queued lists hold no link beyond the beam, and the scan keeps their slots
from being held. It makes no token access, so no lane waits on it. Within a
frame a token's cost can only fall, and only its own compaction takes links
out of its list, so the link that the scan found is still beyond the beam when
the token is read, and every hold frees at least one link. An insert that
finds no free link queues the old head, whose cost is not below the token's,
so its scan can miss a link but never leads to a hold that frees nothing. The
half swap waits for a scan as for a hold, because the list is threaded into a
chain after the swap.

A freed link goes to the free port of its own cluster. The pipe starts no new
scan, and keeps the side and slot of the compaction, until the last free of
the compaction has been taken, since the two clusters of the pair share its
free path.

Such a link would also fail the window test, because ``G(T)`` is never below
the best cost at the window end, so the spilled lattice does not depend on
timing. The queue is cleared at the swap. The queued bits need no clear, because
every token of a frame is created afresh in its half with the bit clear.

Ordering rules
^^^^^^^^^^^^^^

The protocol models (Pomelo-WFST protocol models) settled these rules, each of
which a model breaks when it is turned the other way:

- A created token's link has a null ``next``, since the row's old head is
  stale.
- ``hold_release`` comes in the cycle of the list write's grant or later, and
  the half swap waits until no token access of a pipe is in flight: the hub
  keeps ``hold_active`` high from the cycle of the grant until four cycles
  after the release.
- A hold read that finds the row not live for the next frame ends the
  compaction and releases the hold without a list write.
- Each link RAM has at most one head-word read in flight, and no head read or
  push-word write is issued in the cycle a head read returns.
- The bypass compares the physical row, half included.

Frame directory
^^^^^^^^^^^^^^^

The directory keeps, for each of 32 frames not yet passed, the chain head of
each cluster and the frame's offset, and for each of the two windows that it
can hold, the dead-chain head of each cluster. A frame's entry is written at
the swap that retires it and freed when its pass ends. The swap waits while
the directory is full, so decoding can run at most one window ahead of a
waiting pass. The pass does not depend on the swap, so this cannot deadlock.
A head is stored as its 10-bit link address, because a chain stays in its own
cluster and no link has address 0x3FF (there is no fourth RAM), so 0x3FF
stands for the empty chain.

Spill
-----

During a pass the spill unit packs the links that the pipes send, four records
a beat, and writes them in 16-beat bursts to the ring (Pomelo-WFST interface,
"Lattice spill"). A burst's write address is issued when its first beat is
ready and the ring has room. A full beat goes straight into the two-entry
write buffer, so records wait in the input and packing registers while no
burst is open. The unit keeps the pointers of the links of each outstanding
burst (up to two bursts of 64) and releases them to their free lists after the
burst's OKAY response. Each of the two burst slots is a shift register of 16
beats of four pointers: it fills while its burst is written and empties only
after the response, and an empty place holds the null pointer. A marker beat
closes each frame. The last burst of a pass is padded with empty beats.

A response other than OKAY stops the spill, and no write address is issued in
the cycle of that response. The pipes then wait, and the pass waits with them,
until the host clears the error; the failed burst's links are then released
and counted as lost, and the pass goes on. A start command drops the pass
instead, and the initialisation reclaims those links.

Link budget
-----------

A window's links stay in the store from their insert until the pass judges
them: about 16 frames, plus the pass time ``P``. The pass is bounded by the
beta store at about two surviving links per cycle and must end within 8 frames,
so a link lives about 24 frames, and the store of 6,144 links holds about
6,144 / 24 = 256 links per frame. With an out-degree of 4 surviving arcs per
emitted token, that is about 64 emitted tokens per frame, which is the default
token cap (64 in ``TOKEN_CAP``) of the sustained workload. Live compaction
frees the worst links early and gives margin against frames that exceed it.

Probe cost against load
-----------------------

With linear probing in a bank of 64 rows, an insert at table load ``a`` (live
rows over 64) needs about ``(1 + 1/(1-a)^2)/2`` probes for a new state and
``(1 + 1/(1-a))/2`` to find an existing one. Every re-issue takes the lane's
issue slot. At 256 tokens a frame over 16 banks (``a = 0.25``) a new state
needs 1.39 requests and the lane throughput falls to about 72% of arcs for
the inserts that create tokens. At 64 tokens (``a = 0.06``) it needs 1.07.
For the throughput figures a re-issue counts as a bank conflict.

Registers and the crossing
--------------------------

The register file sits in the core domain. The configuration side takes
``cfg_req`` in a register, holds address, write flag and data in registers,
and raises an internal request that crosses into ``clk`` through a
synchroniser; the core samples address and data, which are stable by then,
carries out the access, holds the read data and error, and raises an
acknowledge that crosses back the same way. The configuration side then takes
the read data and error (stable by then), raises ``cfg_ack``, and waits for
``cfg_req`` low, then for the acknowledge low. A signal ``core_in_reset``,
high while the core is in reset, crosses into ``cfg_clk`` through a
synchroniser; the configuration side answers an access that is in flight, or
that arrives while it is high, with ``cfg_err``.

Clocks, resets, modes and test
------------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock, north edge centre
     - 952 ps, setup uncertainty 30 ps, hold 8 ps
   * - ``cfg_clk``
     - configuration clock, south edge
     - 5 ns, asynchronous to ``clk``
   * - ``rst_n``, ``cfg_rst_n``
     - resets, active low, asynchronous at the port
     - synchronised in their own domain, then synchronous
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` held at 0
   * - ``shift``
     - mode
     - both clocks at 10 ns, ``scan_en`` held at 1

Every flop is a scan flop with a synchronous reset, because the kit's scan
flop has no asynchronous reset. Every clock gate is enabled while its domain
is in reset, so no register keeps its power-up value. Clock gates are on
ICGx1_ASAP7_75t_R behind a wrapper, with the test enable on ``scan_en``, for
every lane, every cluster, the backward unit, the spill unit and the streamer.
Synchronisers are two flops behind their own wrapper.

Below these unit gates, synthesis turns every enable that eight register bits
or more share into a clock gate of the same cell, in place of a multiplexer in
front of each bit. Such a gate opens whenever its registers load. A register
with a reset loads in every cycle of the reset, so its gate is open there too.
Registers without a reset are data registers behind a valid bit that has one.
The floorplan stage moves the test enable of these gates onto ``scan_en``.

Sixteen scan chains are stitched by location after the first global
placement. The ``cfg_clk`` flops form chain 8, whose pins are nearest the
register port, and the other fifteen chains hold the ``clk`` flops, balanced
to within one flop, so no chain mixes the two clocks, whose arrival at the
block is not related. Each of those fifteen takes a slice of the die by x,
climbs its west half from ``scan_in[k]`` and comes back down its east half to
``scan_out[k]``. A synchroniser's first stage is always followed in its chain
by its own second stage, so no chain ends on a first stage. ``scan_en`` is
buffered as a tree.

The kit's scan flop has only QN, and SI takes the QN of the flop before it
without an inverter. The chain therefore inverts at every flop. With S(i) the
value held by flop i, counted from 1 at ``scan_in``, one shift clock gives

- S(1) = ``scan_in``, and S(i) = not S(i-1) for i > 1;
- ``scan_out`` = not S(N), for a chain of N flops.

A value v on ``scan_in`` therefore leaves ``scan_out`` N clocks later as v
when N is even and as not v when N is odd. To load S(i) = x(i), the bit
shifted in for flop i must be x(i) inverted i - 1 times. The flow writes the
chains to ``build/flow/scan_chains.txt``, each as a line ``chain K N``
followed by its N flop instance names in shift order, the first one next to
``scan_in[K]``.

Clock tree
^^^^^^^^^^

The ``clk`` tree from the north-centre pin feeds every core flop and all 60
SRAM clock pins, which hang on the register tree. The ``cfg_clk`` tree from the
south pin feeds the flops of the configuration side, which form chain 8. In
each tree every arrival is at most 380 ps and the skew is at most 60 ps, at SS
and at FF.

Every arrival at SS is also at least 320 ps, in both trees, because the
neighbours are balanced to 380 ps and port budgets count from the mean
arrival: a tree that is much earlier would give hold misses at the outputs and
lose setup on the inputs in every instance. The ``cfg_clk`` tree is only two
levels deep, so a chain of buffers between its pin and its root delays it into
this window.

Our own script measures these bounds for each clock from the routed database.
It fails outside them, on fewer than 60 SRAM clock pins on ``clk``, and when
the flops reached by the two clocks are not every flop of the layout.

Budgets and targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Where it is judged
   * - 952 ps setup at SS, hold at SS and FF, both modes
     - sign-off
   * - port budgets (arc and token 380 ps, AXI 520 ps, register port 2.5 ns)
     - sign-off
   * - IR drop at most 3%, routing on M1 to M7
     - sign-off
   * - throughput 100% of offered arcs without bank conflicts, at least 90%
       during a pass
     - sign-off goals on the bench figures
   * - clock arrival at most 380 ps and at least 320 ps at SS for both
       clocks, skew at most 60 ps within each clock, at every flop and all 60
       SRAM clock pins
     - our own script
   * - SLVT at most 35% of cells
     - our own script
   * - 5-cycle access to every bank, one-cycle hazard check
     - bench assertions and our own script
   * - 1.2 x 1 outline at 56% starting utilisation, frozen with the RTL at a
       die of 300.40 x 250.29 um
     - our own script, and a die area goal of at most 75,200 um2 in sign-off
