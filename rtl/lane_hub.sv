// Lane hub: one-cycle bank arbitration, pipe holds and the insert-versus-prune hazard check.
module lane_hub
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // LANES
  input  logic [LANES-1:0]       lane_req_valid,
  input  logic [LANES-1:0][9:0]  lane_req_slot,
  output logic [LANES-1:0]       lane_grant,

  // STREAMER, ONE REQUEST PER BANK
  input  logic [BANKS-1:0]       stream_req_valid,
  output logic [BANKS-1:0]       stream_grant,

  // PIPES, ONE TOKEN REQUEST EACH, WITHIN THE PIPE'S OWN FOUR BANKS
  input  logic [PIPES-1:0]       pipe_req_valid,
  input  logic [PIPES-1:0][9:0]  pipe_req_slot,
  output logic [PIPES-1:0]       pipe_grant,

  // HOLDS
  input  logic [PIPES-1:0]       hold_req_valid,
  input  logic [PIPES-1:0][9:0]  hold_req_slot,
  output logic [PIPES-1:0]       hold_grant,
  input  logic [PIPES-1:0]       hold_release,
  output logic [PIPES-1:0]       hold_active,

  // GRANT PER BANK, TO THE CROSSBAR
  output logic [BANKS-1:0]       bank_valid,
  output logic [BANKS-1:0][3:0]  bank_id,         // lane number, ID_STREAMER or ID_PIPE
  output logic [BANKS-1:0][LANES-1:0] bank_lane   // the granted lane, one-hot, zero for the others
);

  // HELD SLOTS
  // A pipe holds slots of its own four banks only, so two pipes can never hold one slot and
  // a hold request is granted at once.
  logic [PIPES-1:0]      held_valid;
  logic [PIPES-1:0][9:0] held_slot;
  logic [PIPES-1:0][3:0] release_tail;   // cycles since a release, while the list write passes

  assign hold_grant = hold_req_valid;

  // The swap must see a hold in the cycle of its grant, and for four cycles after its
  // release, until the pipe's list write has passed its station.
  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      hold_active[p] = held_valid[p] | hold_req_valid[p] | (|release_tail[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst) begin
        release_tail[p] <= 4'd0;
      end else begin
        release_tail[p] <= {release_tail[p][2:0], hold_release[p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (rst) begin
        held_valid[p] <= 1'b0;
      end else if (hold_req_valid[p]) begin
        held_valid[p] <= 1'b1;
      end else if (hold_release[p]) begin
        held_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIPES; p++) begin
      if (hold_req_valid[p]) begin
        held_slot[p] <= hold_req_slot[p];
      end
    end
  end

  // HAZARD CHECK
  logic [LANES-1:0] lane_blocked;
  logic [LANES-1:0] lane_ask;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_blocked[i] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        lane_blocked[i] = lane_blocked[i] | (held_valid[p] & (held_slot[p] == lane_req_slot[i]));
      end
      lane_ask[i] = lane_req_valid[i] & ~lane_blocked[i];
    end
  end

  // ROTATING LANE ORDER
  // The order is kept as a mask of the lanes at or after the first lane of this cycle, so no
  // decode of a lane number sits before the arbitration.
  logic [LANES-1:0] turn_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_mask <= '1;
    end else if (turn_mask[LANES-2:0] == '0) begin
      turn_mask <= '1;
    end else begin
      turn_mask <= {turn_mask[LANES-2:0], 1'b0};
    end
  end

  // WAITING STREAMER AND PIPE REQUESTS
  // A wait count stops at 8, where the request wins over the lanes.
  logic [BANKS-1:0][3:0] stream_wait;
  logic [PIPES-1:0][3:0] pipe_wait;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst | ~stream_req_valid[b] | stream_grant[b]) begin
        stream_wait[b] <= 4'd0;
      end else begin
        stream_wait[b] <= stream_wait[b] + {3'd0, ~stream_wait[b][3]};
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      if (rst | ~pipe_req_valid[p] | pipe_grant[p]) begin
        pipe_wait[p] <= 4'd0;
      end else begin
        pipe_wait[p] <= pipe_wait[p] + {3'd0, ~pipe_wait[p][3]};
      end
    end
  end

  // BANK ARBITRATION
  // Per bank: a pipe that has waited 8 cycles, then a streamer that has waited 8, then the
  // lanes in rotating order, then the pipe, then the streamer.
  logic [BANKS-1:0][LANES-1:0] lane_want;
  logic [BANKS-1:0][LANES-1:0] lane_first;
  logic [BANKS-1:0][LANES-1:0] lane_order;
  logic [BANKS-1:0][LANES-1:0] lane_seen;       // an earlier lane in the order wants the bank
  logic [BANKS-1:0][LANES-1:0] lane_pick;
  logic [BANKS-1:0]            lane_any;
  logic [BANKS-1:0]            pipe_want;
  logic [BANKS-1:0]            pipe_urgent;
  logic [BANKS-1:0]            stream_urgent;
  logic [BANKS-1:0]            lane_take;
  logic [BANKS-1:0]            stream_take;
  logic [BANKS-1:0]            pipe_take;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        lane_want[b][i] = lane_ask[i] & (lane_req_slot[i][9:6] == 4'(b));
      end
      lane_first[b] = lane_want[b] & turn_mask;
      lane_order[b] = (lane_first[b] != '0) ? lane_first[b] : lane_want[b];
      lane_seen[b][0] = 1'b0;
      for (int i = 1; i < LANES; i++) begin
        lane_seen[b][i] = lane_seen[b][i-1] | lane_order[b][i-1];
      end
      lane_pick[b] = lane_order[b] & ~lane_seen[b];
      lane_any[b] = lane_want[b] != '0;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pipe_want[b] = pipe_req_valid[b / 4] & (pipe_req_slot[b / 4][7:6] == 2'(b % 4));
      pipe_urgent[b] = pipe_wait[b / 4][3];
      stream_urgent[b] = stream_req_valid[b] & stream_wait[b][3];
      pipe_take[b] = pipe_want[b] & (pipe_urgent[b] | ~(stream_urgent[b] | lane_any[b]));
      stream_take[b] = stream_req_valid[b] & ~pipe_take[b] & (stream_urgent[b] | ~lane_any[b]);
      lane_take[b] = lane_any[b] & ~pipe_take[b] & ~stream_take[b];
    end
  end

  // GRANTS
  logic [BANKS-1:0][3:0] lane_number;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_grant[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        lane_grant[i] = lane_grant[i] | (lane_take[b] & lane_pick[b][i]);
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_grant[p] = pipe_take[4 * p] | pipe_take[4 * p + 1] | pipe_take[4 * p + 2] | pipe_take[4 * p + 3];
    end
    for (int b = 0; b < BANKS; b++) begin
      lane_number[b] = 4'd0;
      for (int i = 0; i < LANES; i++) begin
        lane_number[b] = lane_number[b] | ({4{lane_pick[b][i]}} & 4'(i));
      end
      bank_lane[b] = {LANES{lane_take[b]}} & lane_pick[b];
      bank_valid[b] = lane_take[b] | stream_take[b] | pipe_take[b];
      bank_id[b] = pipe_take[b] ? ID_PIPE : (stream_take[b] ? ID_STREAMER : lane_number[b]);
    end
  end

  assign stream_grant = stream_take;

  // CHECKS
  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    for (genvar p = 0; p < PIPES; p++) begin : g_pipe
      held_slot_refused: assert property (@(posedge clk) disable iff (rst)
        !(lane_grant[i] && held_valid[p] && held_slot[p] == lane_req_slot[i]));
    end
    grant_needs_request: assert property (@(posedge clk) disable iff (rst) !(lane_grant[i] && !lane_req_valid[i]));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    logic [LANES+1:0] granted;
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign granted[i] = lane_grant[i] && lane_req_slot[i][9:6] == 4'(b);
    end
    assign granted[LANES] = stream_grant[b];
    assign granted[LANES+1] = pipe_grant[b / 4] && pipe_req_slot[b / 4][7:6] == 2'(b % 4);
    one_grant_per_bank: assert property (@(posedge clk) disable iff (rst) $onehot0(granted));
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_check
    pipe_own_banks: assert property (@(posedge clk) disable iff (rst)
      !(pipe_req_valid[p] && pipe_req_slot[p][9:8] != 2'(p)));
    hold_own_banks: assert property (@(posedge clk) disable iff (rst)
      !(hold_req_valid[p] && hold_req_slot[p][9:8] != 2'(p)));
    one_hold_per_pipe: assert property (@(posedge clk) disable iff (rst) !(hold_req_valid[p] && held_valid[p]));
  end

endmodule
