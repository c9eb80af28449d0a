// Pass control: window sequencing, frame directory and the frame barrier of the pipes.
module pass_ctrl
  import pomelo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       start,            // pulse: new utterance, directory emptied

  // RETIREMENT AT THE HALF SWAP
  input  logic                       retire,
  input  logic [15:0]                retire_frame,
  input  logic [15:0]                retire_offset,
  input  logic                       retire_last,
  input  logic [CLUSTERS-1:0][12:0]  chain_head,
  input  logic [CLUSTERS-1:0][12:0]  dead_head,
  output logic                       chain_take,
  output logic                       dead_take,
  output logic                       dir_full,

  // PIPES
  output logic                       dead_start,
  output logic [PIPES-1:0][1:0][12:0] pipe_dead_head,
  output logic                       frame_start,
  output logic [1:0]                 frame_mode,
  output logic                       frame_oldest,
  output logic [15:0]                frame_number,
  output logic [15:0]                frame_offset,
  output logic [PIPES-1:0][1:0][12:0] pipe_chain_head,
  input  logic [PIPES-1:0]           pipe_frame_done,

  // BETA STORE
  output logic                       beta_clear,
  input  logic                       beta_clearing,
  input  logic                       beta_idle,

  // SPILL
  output logic                       marker_valid,
  output logic [15:0]                marker_frame,
  output logic [15:0]                marker_offset,
  input  logic                       marker_ready,
  output logic                       flush,
  input  logic                       spill_records_idle,
  input  logic                       spill_idle,

  // STATUS
  output logic                       pass_running,
  output logic                       pass_done,        // pulse per pass
  output logic                       final_done        // pulse after the final pass
);

  typedef enum logic [3:0] {
    IDLE,
    DEAD,
    DEAD_WAIT,
    FRAME,
    FRAME_WAIT,
    MARKER,
    FLUSH,
    DRAIN,
    CLEAR,
    CLEAR_WAIT
  } state_t;

  state_t state;

  // FRAME DIRECTORY
  // An entry sits at frame mod 32, so the two windows that the directory holds never share an entry.
  // A head keeps only its link address, since a chain stays in its own cluster and no link has
  // address 0x3FF.
  logic [DIR_FRAMES-1:0][CLUSTERS-1:0][9:0] directory_head;
  logic [DIR_FRAMES-1:0][15:0]              directory_offset;
  logic [1:0][CLUSTERS-1:0][9:0]            window_dead;
  logic [1:0][15:0]                          window_newest;
  logic [1:0]                                window_final;
  logic [1:0]                                window_ready;
  logic                                      window_end;

  assign window_end = retire_frame[3:0] == 4'd15 || retire_last;
  assign chain_take = retire;
  assign dead_take = retire && window_end;
  assign dir_full = window_ready == 2'b11;

  always_ff @(posedge clk) begin
    if (retire) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        directory_head[retire_frame[4:0]][c] <= chain_head[c][9:0];
      end
      directory_offset[retire_frame[4:0]] <= retire_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (dead_take) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        window_dead[retire_frame[4]][c] <= dead_head[c][9:0];
      end
      window_newest[retire_frame[4]] <= retire_frame;
      window_final[retire_frame[4]] <= retire_last;
    end
  end

  // PASS SEQUENCE
  // The window's entries are freed at the clear, so the next window may be written into the same half
  // while the clear runs, and the pass keeps its own copy of the final flag.
  logic pass_window;      // directory half of the window being passed or next
  logic first_window;     // frame 0 holds no links, so the first window ends at frame 1
  logic newest;           // the frame being walked is the window's newest
  logic pass_final;       // the window ends the utterance
  logic barrier;

  assign barrier = pipe_frame_done == '1 && beta_idle && spill_records_idle;
  assign frame_oldest = frame_number[3:0] == {3'd0, first_window};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (window_ready[pass_window]) begin
            state <= DEAD;
          end
        end
        DEAD: begin
          state <= DEAD_WAIT;
        end
        DEAD_WAIT: begin
          if (pipe_frame_done == '1) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          state <= FRAME_WAIT;
        end
        FRAME_WAIT: begin
          if (barrier) begin
            state <= MARKER;
          end
        end
        MARKER: begin
          if (marker_ready) begin
            state <= frame_oldest ? FLUSH : FRAME;
          end
        end
        FLUSH: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (spill_idle) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= CLEAR_WAIT;
        end
        default: begin
          if (!beta_clearing) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number <= '0;
      newest <= 1'b0;
      pass_final <= 1'b0;
    end else if (state == IDLE) begin
      frame_number <= window_newest[pass_window];
      newest <= 1'b1;
      pass_final <= window_final[pass_window];
    end else if (state == MARKER && marker_ready) begin
      frame_number <= frame_number - 16'd1;
      newest <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pass_window <= 1'b0;
      first_window <= 1'b1;
    end else if (state == CLEAR_WAIT && !beta_clearing) begin
      pass_window <= !pass_window;
      first_window <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (rst || start) begin
        window_ready[w] <= 1'b0;
      end else if (dead_take && retire_frame[4] == w[0]) begin
        window_ready[w] <= 1'b1;
      end else if (state == CLEAR && pass_window == w[0]) begin
        window_ready[w] <= 1'b0;
      end
    end
  end

  // OUTPUTS TO THE PIPES
  assign dead_start = state == DEAD;
  assign frame_start = state == FRAME;
  assign frame_offset = directory_offset[frame_number[4:0]];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_head
    logic [9:0] chain;
    logic [9:0] dead;

    assign chain = directory_head[frame_number[4:0]][c];
    assign dead = window_dead[pass_window][c];
    assign pipe_chain_head[c / 2][c % 2] = (chain == 10'h3ff) ? NULL_PTR : {3'(c), chain};
    assign pipe_dead_head[c / 2][c % 2] = (dead == 10'h3ff) ? NULL_PTR : {3'(c), dead};
  end

  always_comb begin
    frame_mode = MODE_INNER;
    if (newest) begin
      frame_mode = pass_final ? MODE_FINAL_END : MODE_WINDOW_END;
    end
  end

  // OUTPUTS TO THE SPILL AND THE BETA STORE
  assign marker_valid = state == MARKER;
  assign marker_frame = frame_number;
  assign marker_offset = frame_offset;
  assign flush = state == FLUSH;
  assign beta_clear = state == CLEAR;

  // STATUS
  assign pass_running = state != IDLE;
  assign pass_done = state == CLEAR;
  assign final_done = state == CLEAR_WAIT && !beta_clearing && pass_final;

  // RULES
  assert property (@(posedge clk) disable iff (rst) retire |-> !dir_full);
  assert property (@(posedge clk) disable iff (rst) dead_take |-> !window_ready[retire_frame[4]]);

endmodule
