// Frame control: initialisation, start and finish, the half swap, best cost and cap.
module frame_ctrl
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                         clk,
  input  logic                         rst,

  // REGISTERS
  input  logic                         start,
  input  logic                         finish,
  input  logic                         spill_quiet,    // no burst open or waiting for its response
  input  logic [19:0]                  start_state,
  input  logic [25:0]                  hash_seed,
  input  logic [10:0]                  token_cap,
  input  logic [3:0]                   cap_shift,
  output logic                         init_busy,
  output logic                         busy,
  output logic                         done,
  output logic                         finish_pending,
  output logic                         swap_held,
  output logic [15:0]                  frame,

  // LANES
  output logic                         lanes_enable,
  output logic                         frame_advance,
  input  logic [LANES-1:0]             lane_marker_done,

  // STATIONS
  output logic [1:0]                   next_tag,
  output logic [1:0]                   cur_tag,
  output logic [15:0]                  cur_best,
  output logic [4:0]                   cap_bin,
  output logic                         swap_clear,
  input  logic [BANKS-1:0][15:0][6:0]  hist,
  input  logic [BANKS-1:0][15:0]       best_cost,
  output logic [BANKS-1:0]             init_we,
  output logic [6:0]                   init_row,
  output logic [63:0]                  init_data,

  // CLUSTERS AND BETA STORE
  output logic                         link_init,
  input  logic [CLUSTERS-1:0]          link_init_done,
  output logic                         beta_clear,
  input  logic                         beta_clearing,
  input  logic [CLUSTERS-1:0]          thread_idle,
  input  logic [PIPES-1:0]             hold_active,

  // STREAMER
  output logic                         readout_start,
  output logic [15:0]                  readout_frame,
  output logic                         readout_last,
  input  logic                         readout_done,

  // PASS CONTROL
  output logic                         pass_start,       // pulse: new utterance
  output logic                         retire,
  output logic [15:0]                  retire_frame,
  output logic [15:0]                  retire_offset,
  output logic                         retire_last,
  input  logic                         dir_full,
  input  logic                         final_done
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_INIT,       // drain, token rows, free lists and beta store
    STATE_TOKEN,      // start token written, frame 0 made current
    STATE_DECODE,     // current frame read out while the next one is built
    STATE_SUM,        // histograms of the next half summed
    STATE_SWAP,       // waiting for the holds and the frame directory
    STATE_FINAL       // last frame retired, final pass running
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        start_take;
  logic        utterance;       // the initialisation belongs to a START
  logic        last_current;    // the current frame is the last
  logic [8:0]  init_count;      // from -8: the drain, rows 0 to 127, then the wait to 288 cycles
  logic        row_write;
  logic        init_finished;
  logic        drained;
  logic        swap_free;
  logic        swap_fire;
  logic        final_fire;
  logic        sum_begin;
  logic [9:0]  start_slot;
  logic [63:0] start_entry;
  logic [63:0] dead_entry;

  // Histogram sum, one bin a cycle in three stages
  logic             sweep_active;
  logic [3:0]       sweep_index;
  logic             stage1_valid;
  logic [3:0]       stage1_index;
  logic [3:0][8:0]  partial;
  logic [15:0]      best_pick;
  logic             stage2_valid;
  logic [3:0]       stage2_index;
  logic [10:0]      bin_total;
  logic [15:0]      best_run;
  logic [10:0]      running;
  logic [11:0]      running_next;
  logic             cap_found;
  logic [3:0]       cap_index;
  logic [15:0]      best_shifted;
  logic [4:0]       best_floor;
  logic [4:0]       cap_value;

  assign start_take = start;

  // CONDITIONS
  assign row_write = (state == STATE_INIT) & (init_count[8:7] == 2'b00);
  assign init_finished = (init_count == 9'd280) & (&link_init_done) & ~beta_clearing;

  // readout_done still shows the previous frame in the cycle of readout_start.
  assign drained = (last_current | (&lane_marker_done)) & readout_done & ~readout_start
                 & (&thread_idle);
  assign swap_free = ~(|hold_active) & ~dir_full;
  assign swap_fire = (state == STATE_SWAP) & swap_free & ~last_current;
  assign final_fire = (state == STATE_SWAP) & swap_free & last_current;
  assign sum_begin = (state == STATE_DECODE) & drained & ~last_current;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if (init_finished) begin
          state_next = utterance ? STATE_TOKEN : STATE_IDLE;
        end
      end
      STATE_TOKEN: begin
        state_next = STATE_DECODE;
      end
      STATE_DECODE: begin
        if (drained) begin
          state_next = last_current ? STATE_SWAP : STATE_SUM;
        end
      end
      STATE_SUM: begin
        if (stage2_valid & (stage2_index == 4'd15)) begin
          state_next = STATE_SWAP;
        end
      end
      STATE_SWAP: begin
        if (swap_free) begin
          state_next = last_current ? STATE_FINAL : STATE_DECODE;
        end
      end
      STATE_FINAL: begin
        if (final_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
      end
    endcase
    if (start_take) begin
      state_next = STATE_INIT;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_INIT;
      utterance <= 1'b0;
    end else begin
      state <= state_next;
      utterance <= utterance | start_take;
    end
  end

  // INITIALISATION
  // The count waits at its first value until the spill has finished the bursts already
  // issued and taken their responses. The first eight cycles after that let accesses
  // already in flight pass their stations before any row is written and before the free
  // lists are rebuilt. The count then runs on to a fixed 288 cycles, so the quiet time
  // at the ports does not follow the stores.
  always_ff @(posedge clk) begin
    if (rst | start_take) begin
      init_count <= 9'h1f8;
    end else if ((state == STATE_INIT) & (init_count != 9'd280) & ((init_count != 9'h1f8) | spill_quiet)) begin
      init_count <= init_count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_init <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      link_init <= (state == STATE_INIT) & (init_count == 9'h1ff);
      pass_start <= start_take;
    end
  end

  assign beta_clear = link_init;

  assign start_slot = hash_slot(start_state, hash_seed, 3'd0);
  assign start_entry = {2'd0, start_state, 16'd0, NULL_PTR, NULL_PTR};
  assign dead_entry = {1'b0, ~init_count[6], 20'd0, 16'd0, NULL_PTR, NULL_PTR};

  always_ff @(posedge clk) begin
    if (rst) begin
      init_we <= '0;
    end else if (row_write) begin
      init_we <= '1;
    end else if (state_next == STATE_TOKEN) begin
      init_we <= BANKS'(1) << start_slot[9:6];
    end else begin
      init_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      init_row <= init_count[6:0];
      init_data <= dead_entry;
    end else begin
      init_row <= {1'b0, start_slot[5:0]};
      init_data <= start_entry;
    end
  end

  // HISTOGRAM SUM AND BEST COST
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      sweep_active <= sum_begin | (sweep_active & (sweep_index != 4'd15));
      sweep_index <= sweep_active ? sweep_index + 4'd1 : 4'd0;
      stage1_valid <= sweep_active;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= sweep_index;
    stage2_index <= stage1_index;
    for (int group = 0; group < 4; group++) begin
      partial[group] <= 9'(hist[4 * group][sweep_index]) + 9'(hist[4 * group + 1][sweep_index])
                      + 9'(hist[4 * group + 2][sweep_index]) + 9'(hist[4 * group + 3][sweep_index]);
    end
    best_pick <= best_cost[sweep_index];
    bin_total <= 11'(partial[0]) + 11'(partial[1]) + 11'(partial[2]) + 11'(partial[3]);
  end

  assign running_next = {1'b0, running} + {1'b0, bin_total};

  always_ff @(posedge clk) begin
    if (sum_begin) begin
      best_run <= 16'hffff;
      running <= '0;
      cap_found <= 1'b0;
    end else begin
      if (stage1_valid & (best_pick < best_run)) begin
        best_run <= best_pick;
      end
      if (stage2_valid) begin
        running <= running_next[10:0];
      end
      if (stage2_valid & ~cap_found & (running_next > {1'b0, token_cap})) begin
        cap_found <= 1'b1;
        cap_index <= stage2_index;
      end
    end
  end

  // CAP BIN
  // The cap is raised to one bin above the best token, and 16 means no cap.
  assign best_shifted = best_run >> cap_shift;
  assign best_floor = (|best_shifted[15:4]) ? 5'd16 : 5'({1'b0, best_shifted[3:0]} + 5'd1);

  always_comb begin
    cap_value = 5'd16;
    if (cap_found & (token_cap != 11'd0)) begin
      cap_value = ({1'b0, cap_index} < best_floor) ? best_floor : {1'b0, cap_index};
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
      cur_tag <= 2'd0;
      next_tag <= 2'd1;
      cur_best <= '0;
      cap_bin <= 5'd16;
      last_current <= 1'b0;
    end else if (state_next == STATE_TOKEN) begin
      frame <= '0;
      cur_tag <= 2'd0;
      next_tag <= 2'd1;
      cur_best <= '0;
      cap_bin <= 5'd16;
      last_current <= 1'b0;
    end else if (swap_fire) begin
      frame <= frame + 16'd1;
      cur_tag <= next_tag;
      next_tag <= next_tag + 2'd1;
      cur_best <= best_run;
      cap_bin <= cap_value;
      last_current <= finish_pending;
    end
  end

  assign readout_frame = frame;
  assign readout_last = last_current;

  // PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_clear <= 1'b0;
      readout_start <= 1'b0;
      retire <= 1'b0;
    end else begin
      swap_clear <= swap_fire | (state_next == STATE_TOKEN);
      readout_start <= (state != STATE_DECODE) & (state_next == STATE_DECODE);
      retire <= swap_fire | final_fire;
    end
  end

  assign frame_advance = swap_clear;

  always_ff @(posedge clk) begin
    if (swap_fire | final_fire) begin
      retire_frame <= frame;
      retire_offset <= cur_best;
      retire_last <= last_current;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      swap_held <= 1'b0;
      lanes_enable <= 1'b0;
    end else begin
      init_busy <= (state_next == STATE_INIT) | (state_next == STATE_TOKEN);
      busy <= start_take | (busy & ~((state == STATE_FINAL) & final_done));
      done <= ~start_take & (done | ((state == STATE_FINAL) & final_done));
      swap_held <= (state == STATE_SWAP) & ~swap_free;
      lanes_enable <= ~start_take & ((state == STATE_TOKEN) | (lanes_enable & ~(swap_fire & finish_pending)));
    end
  end

  // FINISH
  // START and FINISH in one write start_take a new utterance whose first swap makes the last frame
  // current. A FINISH in the cycle of a swap applies to the swap after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      finish_pending <= 1'b0;
    end else if (start_take | swap_fire) begin
      finish_pending <= finish;
    end else if (finish & busy & ~last_current) begin
      finish_pending <= 1'b1;
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (rst) retire |-> readout_done & (&thread_idle));

endmodule
