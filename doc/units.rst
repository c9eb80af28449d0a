Pomelo-WFST unit interfaces
===========================

The units of the specification (Pomelo-WFST specification) meet at the ports
of their modules in ``rtl/``. This note gives the timing of each handshake
between units and the formats of the words that pass between them, which the
port lists alone do not show. All units run on ``clk`` with the synchronous
core reset ``rst`` (active high), except ``cfg_port`` on ``cfg_clk``.

Conventions
-----------

- A *pulse* is high for exactly one cycle.
- A *grant* or *ready* is combinational in the cycle of its request, and the
  request is taken at the end of that cycle. A requester holds its request
  stable until it is granted.
- Read data of a link RAM or beta RAM operation granted in cycle ``t`` is
  valid in cycle ``t + 1``.
- A link address inside a cluster is 10 bits ``{ram[1:0], address[7:0]}``. A
  link pointer adds the cluster number in front (13 bits).
- A slot is ``{bank[3:0], row[5:0]}``. The station adds the half: the
  physical row is ``{next_tag[0], row}`` for inserts, hold reads and list
  writes, and ``{cur_tag[0], row}`` for retires.

Token access
------------

Edge ``k`` is the ``k``-th rising edge after the request register was loaded,
and cycle ``k`` is the cycle that ends at edge ``k``. The hub grants lanes, the
streamer and pipes in cycle 1 and gives the crossbar ``bank_valid``,
``bank_id`` and ``bank_lane`` (the granted lane, one-hot); the crossbar loads
the out station at edge 1. In cycle 2 the station drives the token bank's read
port from the out station, so the bank takes the address at edge 2, and the
station keeps the request in its stage 2 register. In cycle 3 the read data is
valid; the station decides and drives the bank's write port, the link bank's
write, the thread and compaction pushes and its result register, all taken at
edge 3. The crossbar loads the return stations at edge 4, and its response
outputs are valid in cycle 5, so the lane takes the outcome into its request
entries at edge 5.

The out station keeps ``os_valid``, ``os_kind``, ``os_id`` and ``os_row`` per
bank. The request word is kept per requester and per pair of clusters (banks
``4p`` to ``4p + 3``, whose stations share a channel), in registers that a
lane or pipe loads whenever its request is valid (``lane_req_valid``,
``pipe_req_valid``), and ``os_word`` is chosen from the pair's copies by
``os_id`` in cycle 2. A lane's word thus has four copies, one beside each pair
of clusters, and no wire in cycle 2 spans the bank field. A pipe's word carries bits 25:0 only, and the other bits reach the
station as 0. There is one return station per requester: the status alone for
a lane, and the result word for each scan engine and each pipe.
``stream_rsp_valid`` stays per bank, while ``stream_rsp_data`` is per scan
engine (banks ``4e`` to ``4e + 3``).

A station also forwards its own result to an access in stage 2 that reads the
same row (the one-deep bypass).

``alloc_want`` is driven from the out station's insert in cycle 2 (the cycle
in which the bank read is addressed). The link bank registers its reservation
at edge 2 and drives ``alloc_valid`` and ``alloc_addr`` in cycle 3.
``link_we`` and ``link_word`` in cycle 3 write the RAM at edge 3.

Result and response words
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - ``res_data`` and the response word
   * - insert
     - the request word as received, which the crossbar does not pass on,
       because a lane re-issues from its own copy; ``res_status`` gives
       created, updated, collision or no free link
   * - retire
     - bit 63 emitted, bit 62 live, bits 61:42 state, bits 41:26 cost
       relative to the frame's best, bits 5:0 row, other bits 0
   * - hold read
     - the token entry as read (tag, state, cost, head, tail), with the head
       rebuilt and the queued bit left out
   * - list write
     - 0; the request word holds the new head in bits 25:13 and the new tail
       in bits 12:0

``res_row`` is the row of the access (6 bits). No unit reads it, since a lane
hashes the slot of a re-issue again from the state and the probe. A pipe has at
most one token access in flight per bank of its pair, and ``pipe_rsp_valid``
marks each response.

Holds
-----

``hold_req_valid`` with ``hold_req_slot`` is granted by ``hold_grant`` in the
same cycle when no other pipe holds the slot. From the next cycle the hub
refuses every lane whose request slot equals it, until the cycle after the
pipe's ``hold_release`` pulse. ``hold_active`` is high while a pipe holds a
slot. A pipe issues its hold read in a cycle after the hold grant.

Threading and chains
--------------------

The station pushes a thread request in cycle 3 of a retire of a live row whose
head is not null: ``thread_emit`` selects the frame chain (1) or the dead chain
(0). The cluster rewrites the tail link's next pointer with the chain's head
and sets the chain's head to the token's head. ``chain_head`` and
``dead_head`` are null when the chain is empty. ``chain_take`` and ``dead_take``
empty the chains in the cycle after the pulse; pass control takes the heads in
the cycle of the pulse.

``thread_room`` is a register output and is high when the thread queue has at
least 3 free entries. A streamer scan engine issues at most one retire per
cycle to a cluster, and issues only while ``thread_room`` is high.

Compaction queue
----------------

``compact_valid``, ``compact_slot`` and ``compact_list`` show the head of the
cluster's compaction queue; ``compact_pop`` removes it. The station pushes
``compact_valid``, ``compact_row`` and ``compact_head`` in cycle 3 of an insert
that lowered the cost of a live token whose head was not null and whose queued
bit is clear, while ``pass_running`` is high. ``compact_head`` is the link
address that the insert took, or the old head when it found no free link. The
cluster drops the push if the queue is full and otherwise returns
``compact_taken`` in the same cycle, so the station sets the queued bit in the
row that it writes. ``swap_clear`` empties the queue.

A pipe pops a slot as it starts to scan the slot's list, and raises
``list_scan`` from that cycle until the scan ends or asks for the hold. Frame
control sees ``list_scan`` together with ``hold_active``, so the swap waits for
both.

Pass control and pipes
----------------------

``dead_start`` and ``frame_start`` are pulses with their data valid in the same
cycle. A pipe lowers ``frame_done`` in the cycle after a start and raises it
when both chains are walked, every group judged, and every record, free and G
update it made has been accepted. Pass control starts the next frame when every
pipe's ``frame_done`` is high, ``beta_idle`` is high and
``spill_records_idle`` is high, after it has sent that frame's marker. A chain
head of 0x1FFF is an empty chain.

``frame_mode`` is ``MODE_WINDOW_END`` for the newest frame of a full window
(``G(T) = 0``), ``MODE_FINAL_END`` for the newest frame of the final pass
(``G(T) = alpha(T) - frame_offset``, floored at 0), and ``MODE_INNER``
otherwise (``G(T)`` from the beta store). ``frame_oldest`` marks the oldest
frame of the window, which makes no G updates.

Spill records
-------------

A pipe's ``rec_data`` is the link record of the interface (bits 63:62 = 2'b10,
destination slot, source slot, cost, label, ``tot``). ``rec_ptr`` is the link's
13-bit pointer, released by the spill after the burst's response.

Beta store
----------

``read_frame`` and ``update_frame`` give the frame of the slot: its bit 0
selects the half and bits 3:0 are the tag. ``read_grant`` takes a read in the
cycle of the request and ``read_rvalid`` gives its value (0xFFF for infinity)
in order, a fixed three cycles later. ``update_ready`` takes an update; the
store merges it as the specification says. ``idle`` is high when no update is
queued or in flight. ``clear_start`` sets every value to infinity in 256
cycles, with ``clearing`` high meanwhile.

Frame control
-------------

Frame control drives ``next_tag``, ``cur_tag``, ``cur_best`` and ``cap_bin``
from registers that change only at the half swap. A cluster counts both of its
banks in one histogram, and its ``hist`` port gives each bin as two 7-bit parts
(``hist[0]`` and ``hist[1]``) whose sum is the bin's count, so frame control
only sums them. ``best_cost`` is still given per bank. ``swap_clear``,
``frame_advance`` and ``retire`` are pulses in the same cycle of the swap.
``readout_start`` follows the swap once the cap and best cost of the new
current frame are known. ``init_we`` writes ``init_data`` into row
``init_row`` of each selected bank through the station's write port.
