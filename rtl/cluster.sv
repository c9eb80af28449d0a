// Cluster: two token banks with their stations, the link bank, threading and the compaction queue.
module cluster
  import pomelo_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,          // clock gate enable besides reset

  // STATIONS OF BANKS 2C AND 2C+1
  input  logic [1:0]          os_valid,
  input  logic [1:0][1:0]     os_kind,
  input  logic [1:0][3:0]     os_id,
  input  logic [1:0][5:0]     os_row,
  input  logic [1:0][63:0]    os_word,
  output logic [1:0]          res_valid,
  output logic [1:0][3:0]     res_id,
  output logic [1:0][1:0]     res_status,
  output logic [1:0][5:0]     res_row,
  output logic [1:0][63:0]    res_data,

  // FRAME BROADCASTS
  input  logic [1:0]          next_tag,
  input  logic [1:0]          cur_tag,
  input  logic [15:0]         cur_best,
  input  logic [15:0]         frame_beam,
  input  logic [4:0]          cap_bin,
  input  logic [3:0]          cap_shift,
  input  logic                pass_running,
  input  logic                swap_clear,

  // INITIALISATION
  input  logic                init_start,      // pulse: build the free lists
  output logic                init_done,       // level: free lists built
  input  logic [1:0]          init_we,
  input  logic [6:0]          init_row,
  input  logic [63:0]         init_data,

  // THREADING AND CHAINS
  output logic                thread_room,     // the thread queue has room for 3
  output logic                thread_idle,     // no thread request queued or in progress
  output logic [12:0]         chain_head,      // chain of the frame being read out
  input  logic                chain_take,      // pulse: start a new chain
  output logic [12:0]         dead_head,       // dead chain of the window being read out
  input  logic                dead_take,       // pulse: start a new dead chain

  // PIPE
  input  logic                pipe_link_valid,
  input  logic                pipe_link_write,
  input  logic [9:0]          pipe_link_addr,
  input  logic [63:0]         pipe_link_word,
  output logic                pipe_link_grant,
  output logic                pipe_link_rvalid,  // cycle after the grant of a read
  output logic [63:0]         pipe_link_rdata,
  input  logic                pipe_free_valid,
  input  logic [9:0]          pipe_free_addr,
  output logic                pipe_free_ready,
  output logic                compact_valid,
  output logic [9:0]          compact_slot,
  output logic [9:0]          compact_list,    // head of the queued slot's list as it was queued
  input  logic                compact_pop,

  // SPILL RELEASE
  input  logic                spill_free_valid,
  input  logic [9:0]          spill_free_addr,
  output logic                spill_free_ready,

  // STATISTICS
  output logic [1:0][15:0][6:0] hist,
  output logic [1:0][15:0]    best_cost,
  output logic [1:0]          lost_link,
  output logic [9:0]          free_count
);

  localparam logic [2:0] CLUSTER_ID = 3'(CLUSTER);
  localparam int THREAD_DEPTH = 4;
  localparam int THREAD_IN_FLIGHT = 3;     // retires that can still push after thread_room was seen

  // THREAD ENGINE STATES
  typedef enum logic [1:0] {
    THREAD_IDLE,
    THREAD_READ,
    THREAD_WAIT,
    THREAD_WRITE
  } thread_state_t;

  logic gclk;

  // STATION SIGNALS
  logic [1:0]       alloc_want;
  logic [1:0]       alloc_valid;
  logic [1:0][9:0]  alloc_addr;
  logic [1:0]       link_we;
  logic [1:0][63:0] link_word;
  logic [1:0]       retiring;
  logic [1:0]       push_thread;
  logic [1:0][12:0] push_head;
  logic [1:0][12:0] push_tail;
  logic [1:0]       push_emit;
  logic [1:0]       push_compact;
  logic [1:0][5:0]  push_row;
  logic [1:0][9:0]  push_list;
  logic [1:0]       bin_add;
  logic [1:0][3:0]  bin_add_index;
  logic [1:0]       bin_remove;
  logic [1:0][3:0]  bin_remove_index;

  // EMISSION LIMITS
  logic [16:0]       beam_limit;
  logic [19:0]       cap_limit;
  logic [3:0]        bin_shift;

  // HISTOGRAM OF THE NEXT HALF
  logic [15:0][7:0]  bin_count;
  logic [15:0][2:0]  bin_change;            // -2 to +2, two's complement

  // THREAD QUEUE
  logic [THREAD_DEPTH-1:0][20:0] thread_queue;  // {emit, head address, tail address}
  logic [1:0]        thread_read;
  logic [2:0]        thread_count;
  logic [2:0]        thread_count_next;
  logic              thread_push;
  logic [20:0]       thread_push_entry;
  logic              thread_pop;
  logic [20:0]       thread_entry;

  // THREAD ENGINE
  thread_state_t     thread_state;
  logic [9:0]        thread_tail;
  logic [12:0]       thread_next;
  logic [50:0]       thread_kept;           // tail link without its next pointer
  logic [63:0]       thread_word;
  logic              thread_valid;
  logic              thread_grant;
  logic              thread_rvalid;
  logic [63:0]       thread_rdata;
  logic [12:0]       frame_chain;
  logic [12:0]       dead_chain;

  // COMPACTION QUEUE
  logic [3:0][16:0]  compact_queue;         // {list head, bank of the pair, row}
  logic [2:0]        compact_count;
  logic [1:0]        compact_take;
  logic [2:0]        compact_count_next;

  // CLOCK GATE
  clock_gate u_gate (
    .clk     (clk),
    .enable  (enable || rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // TOKEN BANKS AND STATIONS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        ram_ren;
    logic [6:0]  ram_raddr;
    logic [63:0] ram_rdata;
    logic        ram_wen;
    logic [6:0]  ram_waddr;
    logic [63:0] ram_wdata;

    token_station #(
      .BANK (2 * CLUSTER + b)
    ) u_station (
      .clk           (gclk),
      .rst           (rst),
      .os_valid      (os_valid[b]),
      .os_kind       (os_kind[b]),
      .os_id         (os_id[b]),
      .os_row        (os_row[b]),
      .os_word       (os_word[b]),
      .res_valid     (res_valid[b]),
      .res_id        (res_id[b]),
      .res_status    (res_status[b]),
      .res_row       (res_row[b]),
      .res_data      (res_data[b]),
      .next_tag      (next_tag),
      .cur_tag       (cur_tag),
      .cur_best      (cur_best),
      .beam_limit    (beam_limit),
      .cap_limit     (cap_limit),
      .bin_shift     (bin_shift),
      .pass_running  (pass_running),
      .swap_clear    (swap_clear),
      .ram_ren       (ram_ren),
      .ram_raddr     (ram_raddr),
      .ram_rdata     (ram_rdata),
      .ram_wen       (ram_wen),
      .ram_waddr     (ram_waddr),
      .ram_wdata     (ram_wdata),
      .init_we       (init_we[b]),
      .init_row      (init_row),
      .init_data     (init_data),
      .alloc_want    (alloc_want[b]),
      .alloc_valid   (alloc_valid[b]),
      .alloc_addr    (alloc_addr[b]),
      .link_we       (link_we[b]),
      .link_word     (link_word[b]),
      .retiring      (retiring[b]),
      .thread_valid  (push_thread[b]),
      .thread_head   (push_head[b]),
      .thread_tail   (push_tail[b]),
      .thread_emit   (push_emit[b]),
      .compact_valid (push_compact[b]),
      .compact_row   (push_row[b]),
      .compact_head  (push_list[b]),
      .compact_taken (compact_take[b]),
      .bin_add          (bin_add[b]),
      .bin_add_index    (bin_add_index[b]),
      .bin_remove       (bin_remove[b]),
      .bin_remove_index (bin_remove_index[b]),
      .best_cost     (best_cost[b]),
      .lost_link     (lost_link[b])
    );

    token_ram u_bank (
      .clk   (gclk),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata)
    );
  end

  // LINK BANK
  link_bank #(
    .CLUSTER (CLUSTER)
  ) u_links (
    .clk              (gclk),
    .rst              (rst),
    .init_start       (init_start),
    .init_done        (init_done),
    .alloc_want       (alloc_want),
    .alloc_valid      (alloc_valid),
    .alloc_addr       (alloc_addr),
    .link_we          (link_we),
    .link_word        (link_word),
    .thread_valid     (thread_valid),
    .thread_write     (thread_state == THREAD_WRITE),
    .thread_addr      (thread_tail),
    .thread_word      (thread_word),
    .thread_grant     (thread_grant),
    .thread_rvalid    (thread_rvalid),
    .thread_rdata     (thread_rdata),
    .pipe_valid       (pipe_link_valid),
    .pipe_write       (pipe_link_write),
    .pipe_addr        (pipe_link_addr),
    .pipe_word        (pipe_link_word),
    .pipe_grant       (pipe_link_grant),
    .pipe_rvalid      (pipe_link_rvalid),
    .pipe_rdata       (pipe_link_rdata),
    .pipe_free_valid  (pipe_free_valid),
    .pipe_free_addr   (pipe_free_addr),
    .pipe_free_ready  (pipe_free_ready),
    .spill_free_valid (spill_free_valid),
    .spill_free_addr  (spill_free_addr),
    .spill_free_ready (spill_free_ready),
    .free_count       (free_count)
  );

  // EMISSION LIMITS
  // The limits and the shift are registered once for both stations, to keep the broadcast wires
  // and the add off cycle 3. They lag the broadcasts by one cycle, which is safe because no
  // retire reaches cycle 3 within three cycles of the readout start that follows a change.
  always_ff @(posedge gclk) begin
    beam_limit <= 17'(cur_best) + 17'(frame_beam);
    cap_limit <= {cap_bin[4], 19'(cap_bin[3:0]) << cap_shift};
    bin_shift <= cap_shift;
  end

  // HISTOGRAM
  // One set of bins counts the tokens of both banks. Frame control only sums the two halves of
  // the hist port, so each bin is given as two 7-bit parts whose sum is its count.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      bin_change[k] = 3'(bin_add[0] && (bin_add_index[0] == 4'(k)))
                    + 3'(bin_add[1] && (bin_add_index[1] == 4'(k)))
                    - 3'(bin_remove[0] && (bin_remove_index[0] == 4'(k)))
                    - 3'(bin_remove[1] && (bin_remove_index[1] == 4'(k)));
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 16; k++) begin
      if (rst | swap_clear) begin
        bin_count[k] <= 8'd0;
      end else begin
        bin_count[k] <= bin_count[k] + {{5{bin_change[k][2]}}, bin_change[k]};
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hist[0][k] = {bin_count[k][7] | bin_count[k][6], bin_count[k][5:0]};
      hist[1][k] = {bin_count[k][7], 6'd0};
    end
  end

  // THREAD QUEUE
  // The streamer retires at most one row of the cluster a cycle, so at most one station pushes.
  // The entry is picked by the second station's registered retire, to keep the late push off the
  // multiplexer. thread_room is seen a cycle after the count that sets it and a retire pushes two
  // cycles after its grant, so three retires can still push once it has fallen.
  assign thread_push = push_thread[0] | push_thread[1];
  assign thread_push_entry = retiring[1] ? {push_emit[1], push_head[1][9:0], push_tail[1][9:0]} :
                                              {push_emit[0], push_head[0][9:0], push_tail[0][9:0]};
  assign thread_entry = thread_queue[thread_read];
  assign thread_pop = (thread_count != 3'd0) &&
                      ((thread_state == THREAD_IDLE) || ((thread_state == THREAD_WRITE) && thread_grant));
  assign thread_count_next = thread_count + {2'd0, thread_push} - {2'd0, thread_pop};

  always_ff @(posedge gclk) begin
    if (rst || init_start) begin
      thread_read <= 2'd0;
      thread_count <= 3'd0;
      thread_room <= 1'b0;
    end else begin
      thread_read <= thread_read + {1'd0, thread_pop};
      thread_count <= thread_count_next;
      thread_room <= thread_count_next <= 3'(THREAD_DEPTH - THREAD_IN_FLIGHT);
    end
  end

  always_ff @(posedge gclk) begin
    if (thread_push) begin
      thread_queue[thread_read + thread_count[1:0]] <= thread_push_entry;
    end
  end

  // THREAD ENGINE
  // The chain head moves to the token's head as the request is taken; the tail's next
  // pointer is then rewritten with the old chain head by a read and a write of its RAM.
  // Pass control takes the chains only while the threading is idle, so a take never meets a
  // request being taken.
  always_ff @(posedge gclk) begin
    if (rst || init_start) begin
      thread_state <= THREAD_IDLE;
    end else begin
      case (thread_state)
        THREAD_IDLE: begin
          if (thread_pop) begin
            thread_state <= THREAD_READ;
          end
        end
        THREAD_READ: begin
          if (thread_grant) begin
            thread_state <= THREAD_WAIT;
          end
        end
        THREAD_WAIT: begin
          thread_state <= THREAD_WRITE;
        end
        default: begin
          if (thread_grant) begin
            thread_state <= thread_pop ? THREAD_READ : THREAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (thread_pop) begin
      thread_tail <= thread_entry[9:0];
      thread_next <= thread_entry[20] ? frame_chain : dead_chain;
    end
    if (thread_rvalid) begin
      thread_kept <= {thread_rdata[63:44], thread_rdata[30:0]};
    end
  end

  assign thread_word = {thread_kept[50:31], thread_next, thread_kept[30:0]};

  assign thread_valid = (thread_state == THREAD_READ) || (thread_state == THREAD_WRITE);
  assign thread_idle = (thread_count == 3'd0) && (thread_state == THREAD_IDLE);

  // CHAINS
  always_ff @(posedge gclk) begin
    if (rst || init_start) begin
      frame_chain <= NULL_PTR;
      dead_chain <= NULL_PTR;
    end else begin
      if (thread_pop && thread_entry[20]) begin
        frame_chain <= {CLUSTER_ID, thread_entry[19:10]};
      end else if (chain_take) begin
        frame_chain <= NULL_PTR;
      end
      if (thread_pop && !thread_entry[20]) begin
        dead_chain <= {CLUSTER_ID, thread_entry[19:10]};
      end else if (dead_take) begin
        dead_chain <= NULL_PTR;
      end
    end
  end

  assign chain_head = frame_chain;
  assign dead_head = dead_chain;

  // COMPACTION QUEUE
  // A slot is queued at most once until the swap: the station pushes only while the queued bit in
  // the token entry is clear and sets it when the push is taken. A push to a full queue is dropped.
  always_comb begin
    compact_take[0] = push_compact[0] && (compact_count != 3'd4);
    compact_take[1] = push_compact[1] && ((compact_count + {2'd0, compact_take[0]}) != 3'd4);
  end

  assign compact_count_next = compact_count + {2'd0, compact_take[0]} + {2'd0, compact_take[1]} -
                              {2'd0, compact_pop};

  always_ff @(posedge gclk) begin
    if (rst || init_start || swap_clear) begin
      compact_count <= 3'd0;
    end else begin
      compact_count <= compact_count_next;
    end
  end

  // The queue shifts towards entry 0 on a pop; pushes land behind the entries that stay.
  always_ff @(posedge gclk) begin
    if (compact_pop) begin
      compact_queue[2:0] <= compact_queue[3:1];
    end
    for (int i = 0; i < 4; i++) begin
      if (compact_take[0] && (3'(i) == compact_count - {2'd0, compact_pop})) begin
        compact_queue[i] <= {push_list[0], 1'b0, push_row[0]};
      end
      if (compact_take[1] && (3'(i) == compact_count - {2'd0, compact_pop} + {2'd0, compact_take[0]})) begin
        compact_queue[i] <= {push_list[1], 1'b1, push_row[1]};
      end
    end
  end

  assign compact_valid = compact_count != 3'd0;
  assign compact_slot = {CLUSTER_ID, compact_queue[0][6:0]};
  assign compact_list = compact_queue[0][16:7];

  // CHECKS
  assert property (@(posedge gclk) disable iff (rst) thread_count_next <= 3'(THREAD_DEPTH));
  assert property (@(posedge gclk) disable iff (rst) !(retiring[0] && retiring[1]));
  assert property (@(posedge gclk) disable iff (rst) !(compact_pop) || (compact_valid));
  assert property (@(posedge gclk) disable iff (rst) !(thread_pop && (chain_take || dead_take)));
  assert property (@(posedge gclk) disable iff (rst)
                   !(push_thread[0]) || ((push_tail[0][12:10] == CLUSTER_ID) && (push_head[0][12:10] == CLUSTER_ID)));
  assert property (@(posedge gclk) disable iff (rst)
                   !(push_thread[1]) || ((push_tail[1][12:10] == CLUSTER_ID) && (push_head[1][12:10] == CLUSTER_ID)));

endmodule
