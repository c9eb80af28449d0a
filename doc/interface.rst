Pomelo-WFST interface
=====================

Pomelo is a lattice-generating WFST decoder block. It takes arcs from the
graph-fetch block on eight lanes, keeps the tokens of two frames in a token
table, emits the surviving tokens of each frame back to graph fetch, and writes
the pruned lattice through an AXI4 write port to a ring in host memory. This
document gives what is seen at the ports and registers. The internal design is
in the specification (Pomelo-WFST specification).

All data ports are synchronous to ``clk``. The register port is synchronous to
``cfg_clk``. Bit 0 is the least significant bit of every field. ``LANES`` is 8.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 10 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 952 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - south
     - configuration clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``arc_valid``
     - in
     - LANES
     - clk
     - west
     - arc word valid, one bit a lane
   * - ``arc_ready``
     - out
     - LANES
     - clk
     - west
     - lane can take an arc
   * - ``arc_data``
     - in
     - 96 x LANES
     - clk
     - west
     - arc words, lane ``i`` in bits ``96*i+95 : 96*i``
   * - ``tok_valid``
     - out
     - 2
     - clk
     - west
     - token word valid, one bit a port
   * - ``tok_ready``
     - in
     - 2
     - clk
     - west
     - graph fetch takes the word
   * - ``tok_data``
     - out
     - 2 x 64
     - clk
     - west
     - token or marker words, port ``j`` in bits ``64*j+63 : 64*j``
   * - ``axi_awid``
     - out
     - 4
     - clk
     - east
     - always 0
   * - ``axi_awaddr``
     - out
     - 32
     - clk
     - east
     - burst byte address in the ring
   * - ``axi_awlen``
     - out
     - 8
     - clk
     - east
     - always 15 (16 beats)
   * - ``axi_awsize``
     - out
     - 3
     - clk
     - east
     - always 5 (32 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - clk
     - east
     - always 1 (INCR)
   * - ``axi_awcache``
     - out
     - 4
     - clk
     - east
     - always 4'b0011
   * - ``axi_awprot``
     - out
     - 3
     - clk
     - east
     - always 0
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - clk
     - east
     - write address handshake
   * - ``axi_wdata``
     - out
     - 256
     - clk
     - east
     - spill beat
   * - ``axi_wstrb``
     - out
     - 32
     - clk
     - east
     - always all ones
   * - ``axi_wlast``
     - out
     - 1
     - clk
     - east
     - last beat of a burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - clk
     - east
     - write data handshake
   * - ``axi_bid``
     - in
     - 4
     - clk
     - east
     - ignored
   * - ``axi_bresp``
     - in
     - 2
     - clk
     - east
     - write response, 0 is OKAY
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - clk
     - east
     - write response handshake
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - south
     - register request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - south
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - cfg_clk
     - south
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - south
     - register acknowledge
   * - ``cfg_err``
     - out
     - 1
     - cfg_clk
     - south
     - error, valid while ``cfg_ack`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk, bit 8 cfg_clk
     - south
     - scan chains, with the ``cfg_clk`` flops in chain 8

Every output is driven by a register. Every ready input drives the enable of
a two-entry output buffer directly, so a word is presented until it is taken
and is never presented twice. The scan ports carry no function. In the RTL
``scan_out`` is tied to 0, and the layout stitches the sixteen chains after
placement (Pomelo-WFST specification, "Clocks, resets, modes and test").

Valid/ready transfers
---------------------

A transfer happens on a rising edge of ``clk`` at which both valid and ready
are high. A valid output, once high, stays high with its data unchanged until
the transfer. A START withdraws a word that a token port still presents. The
block never waits for a ready input before it raises a valid output. On the
arc port, ``arc_ready`` may fall while ``arc_valid`` is low or high; graph
fetch must keep ``arc_valid`` and ``arc_data`` until the transfer.

Arc word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:86
     - source slot
     - slot of the token of the current frame that the arc leaves
   * - 85:70
     - source cost
     - cost of that token, as emitted on ``tok_data``
   * - 69:50
     - destination state
     - WFST state that the arc enters
   * - 49:34
     - graph cost
     - weight of the arc
   * - 33:18
     - acoustic score
     - acoustic cost of the arc's input label in this frame
   * - 17:2
     - output label
     - the arc's output label
   * - 1
     - reserved
     - 0
   * - 0
     - marker
     - 1 for the end-of-frame marker; the other fields are then ignored

Graph fetch sends one marker on every lane after the last arc of a frame, and
the first arc of the next frame only after that marker. A lane never holds more
than one frame's arcs.

Token output words
------------------

A token word carries one emitted token of the current frame. Graph fetch uses
its slot and cost as the source slot and source cost of the arcs that leave it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Token word
     - Marker word
   * - 63
     - 0
     - 1
   * - 62
     - 0
     - 1 for the last frame, after a finish command
   * - 61:46
     - frame number, bits 15:0
     - frame number, bits 15:0
   * - 45:36
     - slot
     - bits 45:35: tokens sent on this port in this frame (11 bits)
   * - 35:16
     - state
     - bits 34:0: 0
   * - 15:0
     - cost, relative to the frame's best
     - 

Each port ends each frame with one marker word, after its last token of that
frame. The two ports are independent. Which port carries a token, and the
order of tokens within a frame, are not specified. Graph fetch sends the
markers of the next frame on the lanes only after it has taken both markers
of the current frame and sent the arcs of every token before them.

Costs
-----

Costs are 16-bit unsigned and saturate at 65,535. A token's cost is held
relative to the best cost of the frame before it, and is emitted relative to
the best cost of its own frame, so the best token of every frame is emitted
with cost 0. The lane adds the source cost, the graph cost and the acoustic
score, and drops the arc if the sum exceeds ``LANE_BEAM``. The frame's best
cost relative to the frame before it is its offset; offsets are spilled in the
marker beats, so the host can rebuild absolute costs.

Token slots and the hash
------------------------

A slot is ``{bank[3:0], row[5:0]}``. The lane places destination state ``s``
with seed ``q = HASH_SEED`` as follows, where ``^`` is XOR::

    x     = s ^ q[19:0]
    bank  = x[3:0] ^ x[7:4] ^ x[11:8] ^ x[15:12] ^ x[19:16]
    row0  = x[9:4] ^ x[15:10] ^ {2'b00, x[19:16]} ^ q[25:20]
    row_p = (row0 + p) mod 64,  probe p = 0 to 7

An insert at probe ``p`` that finds the row taken by another state of the same
frame moves to probe ``p + 1``. An arc whose eighth probe (``p = 7``) also
collides is dropped and counted in ``DROPPED_ARCS``. Within one frame a state
has at most one token, and its slot is the first row of its probe sequence
that was free or held that state when the insert reached it.

Frame sequence
--------------

A start command initialises the block, places the start token (state
``START_STATE``, cost 0) as frame 0 and reads it out. Each frame ``f`` is then
read out as the current frame while graph fetch sends the arcs that leave its
tokens, which build frame ``f + 1``. The block moves to frame ``f + 1`` (the
half swap) once every lane has passed its marker, every insert has completed,
every token of frame ``f`` has been read out and threaded, and the frame
directory has room. The tokens of a frame are emitted when their frame is read
out.

A token of frame ``f`` is emitted if and only if its cost relative to the
frame's best is at most ``FRAME_BEAM`` and its cost lies below the frame's cap
threshold (see "Token cap"). Both rules use only the frame's final token set, so
the emitted set does not depend on the order in which arcs arrive.

A finish command marks the frame that becomes current at the next half swap as
the last frame. The host must give it before graph fetch sends the markers of
the arcs that build the last frame. The last frame is read out like any other,
its tokens are emitted, and its markers have bit 62 set; graph fetch sends no
arcs and no lane markers for it. The block then runs the final pass and goes idle
(``STATUS.DONE``). FINISH has no effect while BUSY is low or once the last
frame is current.

Token cap
---------

As tokens are inserted, the block keeps a histogram of their costs (relative to
the best of the frame before) in 16 bins. Bin ``k`` counts tokens with
``min(cost >> CAP_SHIFT, 15) = k``. At the half swap the cap bin ``K`` is the
lowest bin at which the running sum of bins 0 to ``K`` exceeds ``TOKEN_CAP``,
raised to one more than the bin of the frame's best token if it lies below
that. A token is under the cap if its bin is below ``K``. When no running sum
exceeds ``TOKEN_CAP``, or ``TOKEN_CAP`` is 0, there is no cap. The bin of a
token is that of its final cost.

Lattice spill
-------------

Every 16 frames, once frame ``c`` with ``c mod 16 = 15`` has been read out, the
window of frames ``c - 15`` to ``c`` is passed backward. Frame 0 holds only the
start token, so the first window has frames 1 to 15. A pass writes every
surviving link of the window to the ring, newest frame first, with a marker beat
after each frame. The final pass covers the frames after the last full window,
and a window that the last frame ends is passed as the final pass.

A link leads from a source token of frame ``f - 1`` to a destination token of
frame ``f`` and has the cost of the arc's path (the lane's sum, relative to the
best of frame ``f - 1``). For each destination token ``T``, ``alpha(T)`` is the
lowest cost among its links. The backward score ``G(X)`` is held relative to
the best cost of frame ``c``:

- at frame ``c`` of a full window, ``G(T) = 0`` for every emitted token and
  infinity for the others;
- at the last frame of the final pass, ``G(T)`` is ``alpha(T)`` less the
  frame's offset for every emitted token (its emitted cost, unless one of its
  links was lost) and infinity for the others;
- a link ``L`` from ``S`` to ``T`` has ``tot(L) = cost(L) - alpha(T) + G(T)``;
  it survives if ``tot(L) <= LATTICE_BEAM``, and then
  ``G(S) = min(G(S), tot(L))``, starting from infinity.

Links of a token that was not emitted, and links that do not survive, are
freed without being written. Links that were lost when the link store was full
are not part of the lattice.

Spill beats
^^^^^^^^^^^

A beat holds four 64-bit records; record ``i`` is in bits ``64*i+63 : 64*i``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Link record
   * - 63:62
     - 2'b10 (2'b00 for an empty record, all other bits 0)
   * - 61:52
     - destination slot
   * - 51:42
     - source slot
   * - 41:27
     - cost (15 bits)
   * - 26:11
     - output label
   * - 10:0
     - ``tot`` (11 bits)

.. list-table::
   :header-rows: 1

   * - Bits
     - Marker record
   * - 63:62
     - 2'b11
   * - 61:46
     - frame number
   * - 45:33
     - surviving links of the frame (13 bits)
   * - 32:17
     - the frame's offset (0xFFFF for a frame without tokens)
   * - 16:0
     - 0

A marker beat holds the marker record in record 0 and empty records in 1 to 3.
The frame of a link record is that of the next marker beat in the ring.
Records before a skipped place belong to the frame one below that of the last
marker of their pass before them, or to the pass's newest frame when there is
none. The links of one frame fill the records of its beats in any order, with
empty records in the last beat before the marker; the lattice is compared as
a set.

Ring
^^^^

Bursts are 16 beats (512 bytes) at ``RING_BASE + offset``. ``RING_BASE`` and
``RING_SIZE`` are multiples of 512 and ``RING_SIZE`` is at least 1,024, so no
burst crosses a 4 KB boundary. The last burst of a pass is padded with empty
beats (all records empty). A burst is issued only when the ring has room for
it while one burst of space stays free::

    used  = (issue_offset - RING_RPTR) mod RING_SIZE
    issue only if used <= RING_SIZE - 1024

``RING_WPTR`` is the offset after the last burst answered OKAY. At most two
bursts are outstanding, an offered address counting as one. The host
advances ``RING_RPTR`` as it reads. When the ring is full the pass waits, and
decoding goes on until the frame directory is full (32 frames not yet
passed), when the half swap waits too.

A write response other than OKAY stops the spill after the bursts already
issued, sets ``STATUS.SPILL_ERR`` and records the burst's address in
``SPILL_ERR_ADDR``. If the other outstanding burst then fails too, before
``CTRL.CLEAR_ERR``, its address is recorded instead and bit 0 is set. The
failed places are therefore the recorded one and, when bit 0 is set, the
place before it in the ring. A burst that fails between the host's read of
``SPILL_ERR_ADDR`` and its ``CLEAR_ERR`` shows only in that register, so the
host reads it again after ``CLEAR_ERR`` and skips a place that has changed
too. The links of a failed burst are held until the host writes
``CTRL.CLEAR_ERR`` or ``CTRL.START``. ``CLEAR_ERR`` frees them, counts them in
``LOST_LINKS`` and lets the pass go on. START drops the pass, and the links
that CLEAR_ERR has not yet released, also when both come in one write, go
back to the free lists with the initialisation without being counted.
START also clears ``SPILL_ERR`` as the initialisation begins, and
``SPILL_ERR_ADDR`` keeps the failed places. ``CLEAR_ERR`` with no error set
has no effect, so a host may write ``CLEAR_ERR``, START, or both, in one
write or in either order.

A failed place is skipped. The spill goes on at the ring position after the
last burst issued, with or without a START in between, and the host moves
``RING_RPTR`` past the failed places in every case. A START does not move the
ring position back. The bursts that it completes with empty beats take their
places like any other, so the first burst after the START goes to
``RING_WPTR``, or to the place after the failed places when the last burst
issued failed. A burst that the START completes can fail too, so the host
reads ``SPILL_ERR_ADDR`` again once ``STATUS.INIT`` is low.

Registers
---------

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, the block
raises ``cfg_ack`` with ``cfg_rdata`` and ``cfg_err`` valid, the host lowers
``cfg_req``, and the block lowers ``cfg_ack``. The host raises ``cfg_req``
again only after ``cfg_ack`` is low. ``cfg_err`` is set for an address that is
not in the table, a write to a read-only register, and an access that the core
could not carry out because it was in reset. Reads of write-only fields give 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 8 60

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504D0100
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 START, bit 1 FINISH, bit 2 CLEAR_ERR, bit 3 CLEAR_OVERFLOW; each
       acts when written as 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 INIT, bit 1 BUSY, bit 2 PASS, bit 3 SPILL_ERR, bit 4 OVERFLOW
       (sticky), bit 5 DONE, bit 6 FINISH_PENDING, bit 7 SWAP_HELD. INIT
       while the core initialises. BUSY from a START to DONE. PASS from the
       swap that completes a window, or the end of the pass before, until the
       beta store is cleared after the pass's last response. DONE from the
       end of the final pass to the next START.
   * - 0x00C
     - ``FRAME``
     - RO
     - 0
     - bits 15:0 current frame number, kept during INIT, 0 from the start
       token on, the last frame after DONE
   * - 0x010
     - ``START_STATE``
     - RW
     - 0
     - bits 19:0 start state
   * - 0x014
     - ``HASH_SEED``
     - RW
     - 0
     - bits 25:0 hash seed
   * - 0x018
     - ``LANE_BEAM``
     - RW
     - 0x0800
     - bits 14:0 lane beam
   * - 0x01C
     - ``FRAME_BEAM``
     - RW
     - 0x0200
     - bits 15:0 frame beam
   * - 0x020
     - ``LATTICE_BEAM``
     - RW
     - 0x0100
     - bits 10:0 lattice beam, at most 2,046
   * - 0x024
     - ``TOKEN_CAP``
     - RW
     - 0x00040040
     - bits 10:0 token cap (0: none), bits 19:16 ``CAP_SHIFT``
   * - 0x028
     - ``RING_BASE``
     - RW
     - 0
     - bits 31:9 ring base address
   * - 0x02C
     - ``RING_SIZE``
     - RW
     - 0
     - bits 31:9 ring size in bytes
   * - 0x030
     - ``RING_WPTR``
     - RO
     - 0
     - byte offset after the last burst answered OKAY
   * - 0x034
     - ``RING_RPTR``
     - RW
     - 0
     - byte offset up to which the host has read, bits 31:9
   * - 0x038
     - ``LOST_LINKS``
     - RO
     - 0
     - links lost to a full link store or a failed burst, saturating
   * - 0x03C
     - ``DROPPED_ARCS``
     - RO
     - 0
     - arcs dropped after eight probes, saturating
   * - 0x040
     - ``SPILL_ERR_ADDR``
     - RO
     - 0
     - bits 31:9 address of the last burst answered with an error, bit 0 set
       when the burst before it failed too before ``CLEAR_ERR``
   * - 0x044
     - ``ARCS``
     - RO
     - 0
     - arcs accepted, including markers, wrapping
   * - 0x048
     - ``PASSES``
     - RO
     - 0
     - passes completed, wrapping
   * - 0x04C
     - ``FREE_LINKS``
     - RO
     - 6144
     - free links of the link store, bits 12:0; 6,144 when idle after a final
       pass

START while ``BUSY`` is set restarts the block: it drops the frames in
progress, initialises the token table, the link store and the backward store,
and begins frame 0. From the START on, ``arc_ready`` is low and no token word,
write address or link record of the dropped utterance leaves the block. A pass
in progress stops, also one that waits for ``CLEAR_ERR``. A burst whose address
has been issued is completed, with empty beats in place of the records that it
still lacked, and its write response is taken. The initialisation begins
within 8 ``clk`` cycles of the START reaching the core or of the last of those
responses, whichever is later. How START leaves a failed burst and where the
next burst goes is given under "Ring".

START while the ring or beams are being changed takes the
values that have been written. START_STATE, HASH_SEED, LANE_BEAM,
FRAME_BEAM, LATTICE_BEAM and TOKEN_CAP are read as they are used, so the host
writes them only while BUSY is low, or before a START. START does not reset
the registers; a host that wants the reset values of the beams writes them.
RING_BASE, RING_RPTR and RING_SIZE are read when a burst is issued, except
that its offset wraps to 0 by the RING_SIZE held when the burst before it
was issued. The ring offset carries on across START (see "Ring"). ``CTRL``
bits written together act in the order CLEAR_ERR, CLEAR_OVERFLOW, START,
FINISH. CLEAR_OVERFLOW clears ``STATUS.OVERFLOW`` and leaves ``LOST_LINKS``
as it is. The counters are cleared by a core reset only.

Resets
------

Both resets are active low and asynchronous at the port. Each is synchronised
in its own domain by two registers and then acts synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``cfg_clk`` cycles
     - the core: lanes, token table, link store, backward unit, spill,
       registers in the core domain and the core side of the register crossing
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles and 8 ``clk`` cycles
     - the configuration side of the register crossing

After the core's reset ends (three ``clk`` cycles after ``rst_n`` rises), and
after the core takes a START, the core initialises for exactly 288 ``clk``
cycles: it writes every token row with a dead tag, builds the free lists of
the link store, and clears the backward store. After a START that meets a
pass, the initialisation waits for the bursts already issued (see
"Registers"). ``STATUS.INIT`` is set from the START to the end of the
initialisation. While the core is in reset or in those 288 cycles,
``arc_ready``, ``tok_valid``, ``axi_awvalid`` and ``axi_wvalid`` are low. ``axi_bready``
is low in reset only; a write response that arrives for a burst issued before
a reset is not expected, since the host must not reset the block with bursts
outstanding.

A reset of one domain alone:

- ``rst_n`` alone: the core returns to its reset state and the registers in
  the core domain take their reset values. The configuration side answers an
  access that is in flight, or that arrives while the core is in reset, with
  ``cfg_ack`` and ``cfg_err`` both high. An access up to four ``clk`` and
  three ``cfg_clk`` cycles after ``rst_n`` rises may still be answered with
  ``cfg_err``. After reset the core side waits to see the request low before
  it accepts a new one, so no access is carried out twice.
- ``cfg_rst_n`` alone: ``cfg_ack`` and ``cfg_err`` are low and the
  configuration side returns to idle. An access that the core had already
  accepted is completed in the core, and its answer is discarded. After reset
  the configuration side waits to see ``cfg_req`` low before it accepts a
  request, so a request held high across the reset is not answered; the host
  lowers it and asks again. The configuration side leaves reset three
  ``cfg_clk`` cycles after ``cfg_rst_n`` rises, so a request that is low at
  either of the last two ``cfg_clk`` edges before ``cfg_rst_n`` rises, or at
  a later edge, counts as new. One high at all of those edges is not
  answered.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two lanes insert to one token bank in one cycle
     - one is granted, the other holds its request and stalls its lane; lanes
       win in rotating order
   * - two lanes insert the same state in one cycle or in adjacent cycles
     - both inserts act in grant order; the first creates the token, the
       second updates it; the result is the same in either order
   * - two lanes insert different states that hash to one row
     - the later one finds the row taken and moves to the next probe; which
       state keeps the row is not specified
   * - an insert and a backward pipe's hold on one slot
     - a lane whose request names a held slot is not granted until the hold
       ends; an insert granted before the hold completes before the pipe reads
       the token
   * - two backward pipes lowering one ``G`` word
     - both updates act; the word ends at the lower value
   * - a free-list push and pop on one link RAM in one cycle
     - both act; a freed link can be given out again in a later cycle only
   * - a register access during a core reset
     - answered with ``cfg_err``; no register changes
   * - a register access during a configuration reset
     - not answered
   * - START and FINISH in one write
     - START acts, and FINISH applies to the new utterance
   * - tok_ready low on one port
     - the other port goes on; the frame ends when both markers are taken
