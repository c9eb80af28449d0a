// Backward pipe: walks the chains of one cluster pair, judges links and compacts lists.
module backward_pipe
  import pomelo_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [10:0]         lattice_beam,
  input  logic                pass_running,

  // PASS CONTROL
  input  logic                dead_start,      // pulse: free the two dead chains
  input  logic [1:0][12:0]    dead_head,
  input  logic                frame_start,     // pulse: walk the two chains of a frame
  input  logic [1:0]          frame_mode,
  input  logic                frame_oldest,    // no G updates for this frame
  input  logic [15:0]         frame_number,
  input  logic [15:0]         frame_offset,
  input  logic [1:0][12:0]    chain_head,
  output logic                frame_done,      // level, until the next start
  output logic                busy,

  // SPILL
  output logic                rec_valid,
  output logic [63:0]         rec_data,
  output logic [12:0]         rec_ptr,
  input  logic                rec_ready,

  // BETA STORE
  output logic                g_read_valid,
  output logic [9:0]          g_read_slot,
  output logic [15:0]         g_read_frame,
  input  logic                g_read_grant,
  input  logic                g_read_rvalid,
  input  logic [11:0]         g_read_value,
  output logic                g_update_valid,
  output logic [9:0]          g_update_slot,
  output logic [15:0]         g_update_frame,
  output logic [11:0]         g_update_value,
  input  logic                g_update_ready,

  // LANE HUB
  output logic                hold_req_valid,
  output logic [9:0]          hold_req_slot,
  input  logic                hold_grant,
  output logic                hold_release,
  output logic                list_scan,       // a queued list is scanned, or the scan starts
  output logic                tok_req_valid,
  output logic [9:0]          tok_req_slot,
  output logic [1:0]          tok_req_kind,
  output logic [63:0]         tok_req_word,
  input  logic                tok_grant,
  input  logic                tok_rsp_valid,
  input  logic [63:0]         tok_rsp_data,

  // CLUSTERS 2P AND 2P+1
  output logic [1:0]          link_valid,
  output logic [1:0]          link_write,
  output logic [1:0][9:0]     link_addr,
  output logic [1:0][63:0]    link_word,
  input  logic [1:0]          link_grant,
  input  logic [1:0]          link_rvalid,
  input  logic [1:0][63:0]    link_rdata,
  output logic [1:0]          free_valid,
  output logic [1:0][9:0]     free_addr,
  input  logic [1:0]          free_ready,
  input  logic [1:0]          compact_valid,
  input  logic [1:0][9:0]     compact_slot,
  input  logic [1:0][9:0]     compact_list,
  output logic [1:0]          compact_pop
);

  localparam logic [2:0] FIRST_CLUSTER = 3'(2 * PIPE);

  // SIDE PHASES
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DEAD,
    PHASE_COLLECT,
    PHASE_SETUP,
    PHASE_JUDGE,
    PHASE_FLUSH
  } phase_t;

  // GROUP END
  typedef enum logic [1:0] {
    END_BOUNDARY,                          // next link has another destination
    END_CHAIN,                             // last link of the chain
    END_CHUNK                              // eight links buffered in the second walk
  } group_end_t;

  // COMPACTION STATES
  typedef enum logic [3:0] {
    COMPACT_IDLE,
    COMPACT_HOLD,
    COMPACT_TOKEN,
    COMPACT_TOKEN_WAIT,
    COMPACT_READ,
    COMPACT_WAIT,
    COMPACT_FIX,
    COMPACT_LIST,
    COMPACT_RELEASE
  } compact_state_t;

  // ARRIVED LINK
  typedef struct packed {
    logic        last;                     // next pointer is null
    logic [9:0]  addr;
    logic [9:0]  destination;
    logic [14:0] cost;
  } walk_link_t;

  // JUDGED LINK
  typedef struct packed {
    logic [9:0]  addr;
    logic [9:0]  source;
    logic [14:0] cost;
    logic [15:0] label;
  } group_link_t;

  logic gclk;

  // FRAME
  logic [1:0]  mode;
  logic        oldest;
  logic [15:0] number;
  logic [15:0] offset;
  logic        start;
  logic        work_idle;

  // SIDES
  phase_t          [1:0] phase;
  logic            [1:0] walk_on;
  logic            [1:0][9:0] walk_ptr;
  logic            [1:0] inflight;
  logic            [1:0][9:0] inflight_addr;
  logic            [1:0] arrival;
  walk_link_t      [1:0] arrived;
  logic            [1:0] walk_want;
  logic            [1:0][9:0] walk_addr;
  logic            [1:0] walk_grant;
  logic            [1:0] drop;
  logic            [1:0] walk_hold;
  logic            [1:0] reject;
  logic            [1:0] in_valid;
  walk_link_t      [1:0] in_link;
  logic            [1:0] in_take;
  logic            [1:0] same;
  logic            [1:0][7:0][9:0] group;
  logic            [1:0][3:0] group_count;
  logic            [1:0][2:0] judge_index;
  logic            [1:0][3:0] read_index;
  logic            [1:0] read_want;
  logic            [1:0] read_grant;
  logic            [1:0] reread;
  logic            [1:0] read_hold;
  logic            [1:0][2:0] reread_index;
  logic            [1:0] reread_match;
  logic            [1:0] judge_load;
  logic            [1:0][9:0] group_destination;
  logic            [1:0][14:0] alpha;
  logic            [1:0] long_group;
  logic            [1:0][9:0] restart;
  logic            [1:0] rewalk;
  group_end_t      [1:0] group_end;
  logic            [1:0] g_request;
  logic            [1:0] g_wait;
  logic            [1:0] g_have;
  logic            [1:0][11:0] g_value;
  logic            [1:0][16:0] base;
  logic            [1:0] g_infinite;
  logic            [1:0][11:0] g_effective;
  logic            [1:0][16:0] final_g;

  // JUDGE REGISTERS
  logic            [1:0] judge_valid;
  logic            [1:0] judge_dead;
  logic            [1:0] judge_infinite;
  group_link_t     [1:0] judge_link;
  logic            [1:0][9:0] judge_destination;
  logic            [1:0][16:0] judge_tot;
  logic            [1:0] judge_prune;
  logic            [1:0] judge_done;
  logic            [1:0] judge_free;
  logic            [1:0] judge_load_ok;
  logic            [1:0] record_want;
  logic            [1:0] record_grant;
  logic                  record_turn;
  logic                  out_ok;
  logic                  g_first;
  logic                  g_read_side;
  logic                  g_target;

  // OUTPUT REGISTERS
  logic        rec_full;
  logic        update_full;
  logic        update_top;                 // bit 11 of the update value
  logic [61:0] rec_body;
  logic        rec_side;
  logic [9:0]  rec_addr;

  // COMPACTION
  compact_state_t compact_state;
  logic        compact_side;
  logic        compact_turn;
  logic        compact_pick;
  logic        compact_start;
  logic        compact_scan;
  logic        compact_first;
  logic        compact_over;
  logic [9:0]  compact_token;
  logic [16:0] compact_limit;
  logic [12:0] compact_cur;
  logic [12:0] compact_head;
  logic        compact_prev_valid;
  logic [9:0]  compact_prev_addr;
  logic [63:0] compact_prev_word;
  logic        compact_removed;
  logic        compact_skip;
  logic        compact_free_valid;
  logic [9:0]  compact_free_addr;
  logic [1:0]  compact_link_req;
  logic [1:0]  compact_free_side;
  logic [63:0] compact_word;
  logic [12:0] compact_next;

  // CLOCK GATE
  clock_gate u_gate (
    .clk     (clk),
    .enable  (rst || dead_start || frame_start || pass_running || busy || !frame_done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // FRAME START
  assign start = dead_start || frame_start;

  always_ff @(posedge gclk) begin
    if (frame_start) begin
      mode <= frame_mode;
      oldest <= frame_oldest;
      number <= frame_number;
      offset <= frame_offset;
    end
  end

  // SIDES
  for (genvar k = 0; k < 2; k++) begin : g_side
    logic [12:0] head;
    logic [12:0] next;

    assign head = dead_start ? dead_head[k] : chain_head[k];
    assign next = link_next(link_rdata[k]);

    // WALKER
    // The next read is issued from the read data in the cycle it arrives, so a chain is walked
    // at one link per cycle. A link that the collector does not take is dropped and read again
    // later, so the read issued beside it is dropped too. After a drop in the dead phase the
    // walker waits for the judge register, because a free may need a cycle of the same RAM.
    assign arrival[k] = inflight[k] && !drop[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD));
    assign arrived[k] = '{last: next == NULL_PTR, addr: inflight_addr[k],
                          destination: link_destination(link_rdata[k]), cost: link_cost(link_rdata[k])};
    assign reject[k] = arrival[k] && !in_take[k];
    assign walk_addr[k] = arrival[k] ? next[9:0] : walk_ptr[k];
    assign walk_want[k] = walk_on[k] && ((phase[k] == PHASE_COLLECT) || (phase[k] == PHASE_DEAD)) &&
                          !(arrival[k] && (next == NULL_PTR)) && !(walk_hold[k] && judge_valid[k]);
    assign walk_grant[k] = link_grant[k] && !compact_link_req[k] && !read_want[k];

    always_ff @(posedge gclk) begin
      if (rst) begin
        walk_on[k] <= 1'b0;
        inflight[k] <= 1'b0;
        drop[k] <= 1'b0;
        walk_hold[k] <= 1'b0;
      end else if (start) begin
        walk_on[k] <= head != NULL_PTR;
        inflight[k] <= 1'b0;
        drop[k] <= 1'b0;
        walk_hold[k] <= 1'b0;
      end else if (phase[k] == PHASE_FLUSH) begin
        walk_on[k] <= 1'b1;
        inflight[k] <= 1'b0;
      end else begin
        inflight[k] <= walk_want[k] && walk_grant[k];
        drop[k] <= reject[k];
        if (in_take[k] && in_link[k].last) begin
          walk_on[k] <= 1'b0;
        end
        if (reject[k] && (phase[k] == PHASE_DEAD)) begin
          walk_hold[k] <= 1'b1;
        end else if (!judge_valid[k]) begin
          walk_hold[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (start) begin
        walk_ptr[k] <= head[9:0];
      end else if (phase[k] == PHASE_FLUSH) begin
        walk_ptr[k] <= restart[k];
      end else if (reject[k]) begin
        walk_ptr[k] <= inflight_addr[k];
      end else begin
        walk_ptr[k] <= walk_addr[k];
      end
      inflight_addr[k] <= walk_addr[k];
    end

    assign in_valid[k] = arrival[k];
    assign in_link[k] = arrived[k];

    // COLLECTOR
    assign same[k] = in_link[k].destination == group_destination[k];

    always_comb begin
      in_take[k] = 1'b0;
      case (phase[k])
        PHASE_DEAD: begin
          in_take[k] = in_valid[k] && judge_load_ok[k];
        end
        PHASE_COLLECT: begin
          if (rewalk[k]) begin
            in_take[k] = in_valid[k] && same[k] && !group_count[k][3];
          end else begin
            in_take[k] = in_valid[k] && ((group_count[k] == 4'd0) || same[k]);
          end
        end
        default: begin
          in_take[k] = 1'b0;
        end
      endcase
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        phase[k] <= PHASE_IDLE;
        group_count[k] <= 4'd0;
        rewalk[k] <= 1'b0;
        g_request[k] <= 1'b0;
        g_have[k] <= 1'b0;
      end else if (start) begin
        phase[k] <= (head == NULL_PTR) ? PHASE_IDLE : (dead_start ? PHASE_DEAD : PHASE_COLLECT);
        group_count[k] <= 4'd0;
        rewalk[k] <= 1'b0;
      end else begin
        case (phase[k])
          PHASE_DEAD: begin
            if (!walk_on[k] && !inflight[k]) begin
              phase[k] <= PHASE_IDLE;
            end
          end
          PHASE_COLLECT: begin
            if (in_valid[k] && !in_take[k]) begin
              phase[k] <= rewalk[k] ? PHASE_JUDGE : PHASE_SETUP;
              group_end[k] <= (rewalk[k] && same[k]) ? END_CHUNK : END_BOUNDARY;
            end else if (in_take[k] && in_link[k].last) begin
              phase[k] <= rewalk[k] ? PHASE_JUDGE : PHASE_SETUP;
              group_end[k] <= END_CHAIN;
            end
            if (in_take[k]) begin
              if (!group_count[k][3]) begin
                group[k][group_count[k][2:0]] <= in_link[k].addr;
                group_count[k] <= group_count[k] + 4'd1;
              end
              if ((group_count[k] == 4'd0) && !rewalk[k]) begin
                group_destination[k] <= in_link[k].destination;
                alpha[k] <= in_link[k].cost;
                long_group[k] <= 1'b0;
                g_request[k] <= mode == MODE_INNER;
                g_have[k] <= mode != MODE_INNER;
              end else if (!rewalk[k]) begin
                if (in_link[k].cost < alpha[k]) begin
                  alpha[k] <= in_link[k].cost;
                end
                if (group_count[k][3] && !long_group[k]) begin
                  long_group[k] <= 1'b1;
                  restart[k] <= in_link[k].addr;
                end
              end
            end
            judge_index[k] <= 3'd0;
          end
          PHASE_SETUP: begin
            if (g_have[k]) begin
              phase[k] <= PHASE_JUDGE;
              base[k] <= {5'd0, g_effective[k]} - {2'd0, alpha[k]};
              g_infinite[k] <= g_effective[k] == G_INFINITE;
            end
          end
          PHASE_JUDGE: begin
            if (judge_load[k]) begin
              judge_index[k] <= judge_index[k] + 3'd1;
              if ({1'b0, judge_index[k]} == group_count[k] - 4'd1) begin
                group_count[k] <= 4'd0;
                if (long_group[k] && !rewalk[k]) begin
                  phase[k] <= PHASE_FLUSH;
                  rewalk[k] <= 1'b1;
                end else if (group_end[k] == END_CHAIN) begin
                  phase[k] <= PHASE_IDLE;
                  rewalk[k] <= 1'b0;
                end else begin
                  phase[k] <= PHASE_COLLECT;
                  rewalk[k] <= group_end[k] == END_CHUNK;
                end
              end
            end
          end
          PHASE_FLUSH: begin
            phase[k] <= PHASE_COLLECT;
          end
          default: begin
            phase[k] <= PHASE_IDLE;
          end
        endcase

        // G READ OF THE GROUP
        if (g_read_grant && (g_read_side == 1'(k)) && g_request[k]) begin
          g_request[k] <= 1'b0;
        end
        if (g_read_rvalid && (g_target == 1'(k))) begin
          g_have[k] <= 1'b1;
          g_value[k] <= g_read_value;
        end
      end
    end

    // G OF THE DESTINATION
    // At the final pass's newest frame G is alpha less the offset, floored at 0 and held
    // to 12 bits, since any value above the lattice beam prunes the link anyway.
    assign final_g[k] = {2'd0, alpha[k]} - {1'b0, offset};

    always_comb begin
      case (mode)
        MODE_INNER: begin
          g_effective[k] = g_value[k];
        end
        MODE_WINDOW_END: begin
          g_effective[k] = 12'd0;
        end
        default: begin
          g_effective[k] = (final_g[k][11:0] | {12{|final_g[k][15:12]}}) & {12{!final_g[k][16]}};
        end
      endcase
    end

    // GROUP REREAD
    // The group buffer keeps only link addresses, and each link is read again for its judgement.
    // Read data that the judge register cannot take is dropped, and the reads go back to the
    // first link not yet judged. They wait until the judge register is empty, because a free
    // may need a cycle of the same RAM before it is accepted.
    assign read_want[k] = (phase[k] == PHASE_JUDGE) && (read_index[k] != group_count[k]) &&
                          (!read_hold[k] || !judge_valid[k]);
    assign read_grant[k] = read_want[k] && link_grant[k] && !compact_link_req[k];
    assign reread_match[k] = reread[k] && (reread_index[k] == judge_index[k]);
    assign judge_load[k] = reread_match[k] && judge_load_ok[k];

    always_ff @(posedge gclk) begin
      if (rst) begin
        reread[k] <= 1'b0;
        read_hold[k] <= 1'b0;
        read_index[k] <= 4'd0;
      end else begin
        reread[k] <= read_grant[k];
        if (reread_match[k] && !judge_load_ok[k]) begin
          read_hold[k] <= 1'b1;
        end else if (!judge_valid[k]) begin
          read_hold[k] <= 1'b0;
        end
        if (phase[k] != PHASE_JUDGE) begin
          read_index[k] <= 4'd0;
        end else if (reread_match[k] && !judge_load_ok[k]) begin
          read_index[k] <= {1'b0, judge_index[k]};
        end else if (read_grant[k]) begin
          read_index[k] <= read_index[k] + 4'd1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      reread_index[k] <= read_index[k][2:0];
    end

    // JUDGE REGISTER
    assign judge_prune[k] = judge_dead[k] || judge_infinite[k] || (judge_tot[k] > {6'd0, lattice_beam});
    assign judge_free[k] = judge_valid[k] && judge_prune[k] && !compact_free_side[k];
    assign record_want[k] = judge_valid[k] && !judge_prune[k];
    assign judge_done[k] = judge_free[k] ? free_ready[k] : record_grant[k];
    assign judge_load_ok[k] = !judge_valid[k] || judge_done[k];

    always_ff @(posedge gclk) begin
      if (rst) begin
        judge_valid[k] <= 1'b0;
      end else if ((phase[k] == PHASE_DEAD) && in_take[k]) begin
        judge_valid[k] <= 1'b1;
      end else if (judge_load[k]) begin
        judge_valid[k] <= 1'b1;
      end else if (judge_done[k]) begin
        judge_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if ((phase[k] == PHASE_DEAD) && in_take[k]) begin
        judge_dead[k] <= 1'b1;
        judge_link[k].addr <= in_link[k].addr;
      end else if (judge_load[k]) begin
        judge_dead[k] <= 1'b0;
        judge_infinite[k] <= g_infinite[k];
        judge_link[k] <= '{addr: group[k][judge_index[k]], source: link_source(link_rdata[k]),
                           cost: link_cost(link_rdata[k]), label: link_label(link_rdata[k])};
        judge_destination[k] <= group_destination[k];
        judge_tot[k] <= {2'd0, link_cost(link_rdata[k])} + base[k];
      end
    end

    // FREE PORT, COMPACTION FIRST
    assign free_valid[k] = compact_free_side[k] || (judge_valid[k] && judge_prune[k]);
    assign free_addr[k] = compact_free_side[k] ? compact_free_addr : judge_link[k].addr;

    // LINK PORT, COMPACTION FIRST
    assign link_valid[k] = compact_link_req[k] || read_want[k] || walk_want[k];
    assign link_write[k] = compact_link_req[k] && (compact_state == COMPACT_FIX);
    assign link_addr[k] = compact_link_req[k] ? ((compact_state == COMPACT_FIX) ? compact_prev_addr :
                                                 compact_cur[9:0]) :
                          read_want[k] ? group[k][read_index[k][2:0]] : walk_addr[k];
    assign link_word[k] = compact_word;
  end

  // G READ PORT
  // Each side has at most one read outstanding; the values come back in grant order.
  assign g_read_side = !g_request[0];
  assign g_read_valid = g_request[0] || g_request[1];
  assign g_read_slot = group_destination[g_read_side];
  assign g_read_frame = number;
  assign g_target = (g_wait[0] && g_wait[1]) ? g_first : g_wait[1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      g_wait <= 2'b00;
      g_first <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (g_read_valid && g_read_grant && (g_read_side == 1'(k))) begin
          g_wait[k] <= 1'b1;
        end else if (g_read_rvalid && (g_target == 1'(k))) begin
          g_wait[k] <= 1'b0;
        end
      end
      if (g_read_valid && g_read_grant) begin
        g_first <= !g_read_side;
      end
    end
  end

  // RECORDS AND G UPDATES
  // A surviving link moves to the output registers only when both can take it, so the
  // record and the update leave as one.
  assign out_ok = (!rec_full || rec_ready) && (oldest || !update_full || g_update_ready);
  assign record_grant[0] = out_ok && record_want[0] && (!record_want[1] || !record_turn);
  assign record_grant[1] = out_ok && record_want[1] && (!record_want[0] || record_turn);

  always_ff @(posedge gclk) begin
    if (rst) begin
      rec_full <= 1'b0;
      update_full <= 1'b0;
      record_turn <= 1'b0;
    end else begin
      if (|record_grant) begin
        rec_full <= 1'b1;
        record_turn <= record_grant[0];
      end else if (rec_ready) begin
        rec_full <= 1'b0;
      end
      if (|record_grant && !oldest) begin
        update_full <= 1'b1;
      end else if (g_update_ready) begin
        update_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      if (record_grant[k]) begin
        rec_body <= {judge_destination[k], judge_link[k].source, judge_link[k].cost, judge_link[k].label,
                     judge_tot[k][10:0]};
        rec_side <= 1'(k);
        rec_addr <= judge_link[k].addr;
        update_top <= judge_tot[k][11];
      end
    end
  end

  // The update leaves with its record, so it shares the record's source and tot bits.
  assign rec_data = {2'b10, rec_body};
  assign rec_ptr = {FIRST_CLUSTER[2:1], rec_side, rec_addr};
  assign g_update_slot = rec_data[51:42];
  assign g_update_value = {update_top, rec_data[10:0]};

  assign rec_valid = rec_full;
  assign g_update_valid = update_full;
  assign g_update_frame = number - 16'd1;

  // FRAME DONE
  assign work_idle = (phase[0] == PHASE_IDLE) && (phase[1] == PHASE_IDLE) && !judge_valid[0] &&
                     !judge_valid[1] && !rec_full && !update_full;

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_done <= 1'b1;
    end else begin
      frame_done <= !start && work_idle;
    end
  end

  assign busy = !work_idle || (compact_state != COMPACT_IDLE) || compact_skip || compact_free_valid;

  // LIVE COMPACTION
  // A queued slot is popped as its list is scanned without a hold, from the head it was queued
  // with. That head is the link of the lowering insert, so its cost is the token's cost then, and
  // the hold is asked only at a link beyond it by more than the lattice beam. Such a link stays in
  // the list while the token's cost can only fall, so every hold frees a link. The last free of a
  // compaction can still wait in idle, and compact_side steers it, so idle starts no scan until
  // it is taken.
  assign compact_pick = compact_valid[compact_turn] ? compact_turn : !compact_turn;
  assign compact_start = (compact_state == COMPACT_IDLE) && !compact_free_valid && pass_running &&
                         (|compact_valid);
  assign compact_pop[0] = compact_start && !compact_pick;
  assign compact_pop[1] = compact_start && compact_pick;
  assign compact_over = {2'b0, link_cost(link_rdata[compact_side])} > compact_limit;
  assign list_scan = compact_start || compact_scan;
  assign hold_req_valid = compact_state == COMPACT_HOLD;
  assign hold_req_slot = compact_token;
  assign hold_release = compact_state == COMPACT_RELEASE;

  assign tok_req_valid = ((compact_state == COMPACT_TOKEN) && !compact_skip) ||
                         ((compact_state == COMPACT_LIST) && compact_removed);
  assign tok_req_slot = compact_token;
  assign tok_req_kind = (compact_state == COMPACT_LIST) ? KIND_LIST_WRITE : KIND_HOLD_READ;
  assign tok_req_word = {38'd0, compact_head, compact_prev_valid ? {FIRST_CLUSTER + 3'(compact_side),
                                                                   compact_prev_addr} : NULL_PTR};

  assign compact_word = compact_prev_word;
  assign compact_next = link_next(link_rdata[compact_side]);

  assign compact_free_side = {compact_free_valid && compact_side, compact_free_valid && !compact_side};

  always_comb begin
    compact_link_req = 2'b00;
    compact_link_req[compact_side] = ((compact_state == COMPACT_READ) && !compact_free_valid) ||
                                     (compact_state == COMPACT_FIX);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      compact_state <= COMPACT_IDLE;
      compact_turn <= 1'b0;
      compact_scan <= 1'b0;
      compact_skip <= 1'b0;
      compact_free_valid <= 1'b0;
    end else begin
      case (compact_state)
        COMPACT_IDLE: begin
          if (compact_start) begin
            compact_state <= COMPACT_READ;
            compact_scan <= 1'b1;
            compact_turn <= !compact_pick;
          end
        end
        COMPACT_HOLD: begin
          if (hold_grant) begin
            compact_state <= COMPACT_TOKEN;
          end
        end
        COMPACT_TOKEN: begin
          if (tok_req_valid && tok_grant) begin
            compact_state <= COMPACT_TOKEN_WAIT;
          end
        end
        COMPACT_TOKEN_WAIT: begin
          if (tok_rsp_valid) begin
            compact_state <= (entry_head(tok_rsp_data) == NULL_PTR) ? COMPACT_RELEASE : COMPACT_READ;
          end
        end
        COMPACT_READ: begin
          if (compact_link_req[compact_side] && link_grant[compact_side]) begin
            compact_state <= COMPACT_WAIT;
          end
        end
        COMPACT_WAIT: begin
          if (compact_scan) begin
            if (compact_over && !compact_first) begin
              compact_state <= COMPACT_HOLD;
              compact_scan <= 1'b0;
            end else if (compact_next == NULL_PTR) begin
              compact_state <= COMPACT_IDLE;
              compact_scan <= 1'b0;
            end else begin
              compact_state <= COMPACT_READ;
            end
          end else if (compact_over) begin
            compact_free_valid <= 1'b1;
            compact_state <= compact_prev_valid ? COMPACT_FIX :
                             ((compact_next == NULL_PTR) ? COMPACT_LIST : COMPACT_READ);
          end else begin
            compact_state <= (compact_next == NULL_PTR) ? COMPACT_LIST : COMPACT_READ;
          end
        end
        COMPACT_FIX: begin
          if (link_grant[compact_side]) begin
            compact_state <= (compact_cur == NULL_PTR) ? COMPACT_LIST : COMPACT_READ;
          end
        end
        COMPACT_LIST: begin
          if (!compact_removed || tok_grant) begin
            compact_state <= COMPACT_RELEASE;
            compact_skip <= compact_removed;
          end
        end
        default: begin
          compact_state <= COMPACT_IDLE;
        end
      endcase
      if (compact_free_valid && free_ready[compact_side]) begin
        compact_free_valid <= 1'b0;
      end
      if ((compact_state != COMPACT_LIST) && compact_skip && tok_rsp_valid) begin
        compact_skip <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    case (compact_state)
      COMPACT_IDLE: begin
        if (!compact_free_valid) begin
          compact_token <= compact_slot[compact_pick];
          compact_side <= compact_pick;
          compact_cur <= {FIRST_CLUSTER + 3'(compact_pick), compact_list[compact_pick]};
          compact_first <= 1'b1;
        end
      end
      COMPACT_TOKEN_WAIT: begin
        compact_limit <= {1'b0, entry_cost(tok_rsp_data)} + {6'd0, lattice_beam};
        compact_cur <= entry_head(tok_rsp_data);
        compact_head <= entry_head(tok_rsp_data);
        compact_prev_valid <= 1'b0;
        compact_removed <= 1'b0;
      end
      COMPACT_WAIT: begin
        compact_cur <= compact_next;
        compact_first <= 1'b0;
        if (compact_scan) begin
          if (compact_first) begin
            compact_limit <= {2'b0, link_cost(link_rdata[compact_side])} + {6'd0, lattice_beam};
          end
        end else if (compact_over) begin
          compact_free_addr <= compact_cur[9:0];
          compact_removed <= 1'b1;
          compact_prev_word[43:31] <= compact_next;
          if (!compact_prev_valid) begin
            compact_head <= compact_next;
          end
        end else begin
          compact_prev_valid <= 1'b1;
          compact_prev_addr <= compact_cur[9:0];
          compact_prev_word <= link_rdata[compact_side];
        end
      end
      default: begin
      end
    endcase
  end

  // CHECKS
  assert property (@(posedge gclk) disable iff (rst) (link_rvalid[0] == $past(link_valid[0] && link_grant[0] && !link_write[0])));
  assert property (@(posedge gclk) disable iff (rst) (link_rvalid[1] == $past(link_valid[1] && link_grant[1] && !link_write[1])));
  assert property (@(posedge gclk) disable iff (rst) !(start) || (work_idle));
  assert property (@(posedge gclk) disable iff (rst) !(g_read_rvalid) || ((g_wait != 2'b00)));
  hold_frees_link: assert property (@(posedge gclk) disable iff (rst)
    !(compact_state == COMPACT_LIST) || compact_removed);
  compact_own_list: assert property (@(posedge gclk) disable iff (rst)
    !(compact_state == COMPACT_WAIT) || (link_destination(link_rdata[compact_side]) == compact_token));

endmodule
