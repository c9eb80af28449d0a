Pomelo-WFST design review
=========================

The plan was reviewed before design work by working concrete cases through it.
Each row gives the failing case, how much it hurts, what the specification now
does about it, and the test, run or check that covers it. Rows R1 to R13 come
from the first review of the plan; rows S1 to S6 from a second one, which was
done by reading alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A half holds frames 0, 2 and 4 with tags 0, 2 and 0. A slot written in
       frame 0 and left alone in frame 2 reads as live in frame 4, so a ghost
       token is emitted and a stale list is threaded.
     - breaks function
     - Readout rewrites every row with a tag of the other parity;
       initialisation and START write every row so.
     - case ``review_r1`` in run ``test=cases`` (with ``cap``,
       ``review_beams`` and ``reuse``): slots used in frames 4 and 9, empty
       two frames later, hit again four frames later; run ``test=restart``
       (START after a finished utterance, in mid-utterance and during a pass)
   * - R2
     - Two lanes hit both banks of one cluster in one cycle, and cycle 3 needs
       two link writes from a single link bank.
     - breaks function
     - The link bank gives the two stations two of its three RAMs, each with
       its own free list and read-ahead queue.
     - run ``test=burst`` (both banks of clusters 0 to 3 take an insert every
       cycle for 64 cycles in five frames, ``FREE_LINKS`` after the first
       three); ``LOST_LINKS`` and ``FREE_LINKS`` at the end of every case
   * - R3
     - A group L3 (47), L2 (40), L1 (50) with ``G(T)`` = 104 and limit 108: a
       running-minimum walk keeps L3 at 104 where its true ``tot`` is 111.
     - breaks function
     - The pipe buffers a group of up to 8 links, judges it after its last
       link, and walks a longer group twice.
     - model test of a group judged after its last link; case
       ``review_pass`` (frames 7, 14 and 15: newest link not the cheapest,
       groups of 8, 9, 12, 16 and 20 links) in the ``test=cases`` run that
       repeats it
   * - R4
     - Four chains of five-cycle pointer chases give 0.8 links per cycle, so a
       pass of 4,000 links outlasts the frames that fill the store.
     - blocks target
     - Pipes sit in the pair channels and walk their own clusters' chains at
       one hop per cycle; the beta store bounds a pass at about two links per
       cycle, which sets the budget of about 256 links per frame.
     - run ``test=workload`` notes the cycles with ``STATUS.PASS`` set against
       the others; no check yet holds a pass to 8 frames
   * - R5
     - Two pipes read ``G(S)`` as infinity and write 80 and 90; 90 wins, and the
       best link into ``S`` is pruned.
     - breaks function
     - A min-update stage at each beta RAM merges updates to a word in flight.
     - case ``review_pass`` (frames 29 to 31: one source into a token of
       every pipe), lattice compared with the model
   * - R6
     - Two improving inserts queue token X twice, two pipes walk its list, and
       both free one link, so the free list loops.
     - breaks function
     - A queued bit per slot; a hold only if no other pipe holds the slot.
     - protocol models; case ``review_pass`` (improving inserts during a pass
       in frames 17 to 19, 33 and 34); run ``test=holds`` (one compaction per
       pipe in each of frames 17 to 22, head link removed); ``FREE_LINKS``
   * - R7
     - At 600 tokens a frame the store is full by frame 11, every insert of
       frame 12 fails, and decoding stops.
     - breaks function
     - An insert without a free link still creates or updates its token, counts
       the link and sets a sticky flag; the cap and beams bound the links per
       frame.
     - run ``test=overflow``
   * - R8
     - With the drop threshold at the frame's best plus the frame beam, a frame
       whose cheapest increment exceeds the beam loses every arc.
     - breaks function
     - Lanes drop against a wider lane beam fixed per frame; the frame beam and
       cap are applied to the final token set at readout.
     - case ``review_beams`` (frames 6 and 7) in run ``test=cases``; token
       sets compared
   * - R9
     - A core reset of 3.8 ns replays a START that the configuration side still
       requests; the port has no error output; gated registers keep power-up
       values in reset.
     - breaks function
     - ``cfg_err``; the core side waits for the request low after its reset;
       minimum reset lengths; clock gates enabled in reset.
     - run ``test=resets`` (each reset alone at its minimum length, in every
       cycle of a register write, in mid-traffic, both together, an access in
       the first cycle after each); ``check_reset_x``, a four-state simulation
       of the RTL with the clock gate's model from an all-unknown start, in
       which no control output stays unknown after reset
   * - R10
     - With ``tok_ready`` registered, a word taken in cycle ``t`` is presented
       again in ``t + 1``.
     - breaks function
     - Ready inputs drive the enable of a two-entry output buffer directly.
     - run ``test=stalls`` with random ``tok_ready``, single-port holds and
       AXI stalls; every word counted once
   * - R11
     - At 384 tokens a frame a probe re-issue costs 1.25 requests per arc and
       about 80% throughput without a bank conflict.
     - degrades
     - Probes stay in the bank and count as row conflicts; the specification
       gives the cost against load.
     - run ``test=conflicts`` prints the re-issue rate and throughput at its
       load of about 53 tokens a frame
   * - R12
     - Live compaction outside a pass holds a just-improved token for about
       14 cycles while arcs to it keep coming, below the 100% target.
     - blocks target
     - Compaction runs only during a pass and counts against the 90% figure.
       A pipe first scans the queued list without a hold and holds the token
       only if a link lies beyond the lattice beam.
     - ``FIGURE backward_throughput_pct`` of run ``test=workload`` on the
       sustained load, whose random costs make about one insert in four lower
       a token: 99.22%; run ``test=holds`` fails when a lane whose slots no
       pipe holds stalls during live compaction
   * - R13
     - Both clocks of each token bank are tied to ``clk``, so there are 60 SRAM
       clock pins; a check built on 44 misses 16.
     - degrades
     - The clock tree and its check count 60 SRAM clock pins.
     - ``check_clock_tree`` fails on fewer than 60 memory clock pins on
       ``clk`` and finds all 60 on the final layout; ``make checks-bad``
       shows it failing with one memory clock pin cut
   * - S1
     - Frame beam 13 and lattice beam 8: a token at best + 10 at a window end
       gets ``G(T) = alpha(T)``, so all its incoming links are pruned, and when
       its successors become best the host's lattice has no path into them.
     - breaks function
     - ``G(T) = 0`` (the best of the window end) for every emitted token of a
       full window, infinity for the others; ``alpha(T)`` less the offset only
       at the final pass.
     - model test of a late token at a window end; case ``review_beams``
       (frames 15 and 31) in run ``test=cases``
   * - S2
     - Insertion has no lower bound: a tree of 220 to 280 ps passes the block's
       checks, but against neighbours balanced to 380 ps the token outputs miss
       hold by about 70 ps and the arc inputs lose 130 ps of setup.
     - breaks function
     - Every arrival of either clock at SS between 320 and 380 ps, at every
       flop (the port registers too) and memory clock pin. The ``cfg_clk``
       tree is delayed into this window by a chain of buffers at its root.
     - ``check_clock_tree`` on the final layout, which fails on a ``cfg_clk``
       tree 100 ps early (``make checks-bad``)
   * - S3
     - The ring has no read pointer; after 2,048 beats a late host's unread
       links are overwritten while the block frees them.
     - breaks function
     - ``RING_RPTR`` written by the host; a burst is issued only with room for
       it and one free burst.
     - run ``test=spill`` with a slow host and a ring of 2,048 bytes
   * - S4
     - Eight arcs a cycle to both banks of four clusters need two links a
       cycle per cluster, while one free-list read gives one address, so the
       queues run dry and links are lost with the store nearly empty.
     - breaks function
     - Eight free addresses per free-list word, and the read-ahead read first
       when a queue is low.
     - run ``test=burst``: ``LOST_LINKS`` stays 0 and ``FREE_LINKS`` is
       exact after three bursts, lattice compared with the model
   * - S5
     - Chains stitched by location mix ``cfg_clk`` and ``clk`` flops, whose
       relative arrival at the block is not controlled, so a shift can drop a
       bit.
     - breaks function
     - The ``cfg_clk`` flops form their own chain; the other fifteen are
       balanced.
     - ``check_scan_chains`` fails on a chain that mixes the clocks and
       finds the 90 ``cfg_clk`` flops in chain 8 and clk chains of 2,097 to
       2,098 flops; ``check_scan_shift`` shifts a pattern through all 16
       chains of the final netlist
   * - S6
     - A waiting pass lets decoding complete further windows, and a directory
       of unbounded depth overwrites chain heads, so links are neither spilled
       nor freed.
     - breaks function
     - A directory of 32 frames; the swap waits while it is full; windows are
       passed in order.
     - run ``test=spill``: an error held until the swap waits with the
       directory full, and a full ring
