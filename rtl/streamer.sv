// Streamer: readout of the current half and the two token output ports.
module streamer
  import pomelo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // FRAME CONTROL
  input  logic                       readout_start,    // pulse
  input  logic [15:0]                readout_frame,
  input  logic                       readout_last,
  output logic                       readout_done,     // level, until the next start

  // HUB AND CROSSBAR
  output logic [BANKS-1:0]           stream_req_valid,
  output logic [BANKS-1:0][5:0]      stream_req_row,
  input  logic [BANKS-1:0]           stream_grant,
  input  logic [BANKS-1:0]           stream_rsp_valid,
  input  logic [BANKS-1:0][63:0]     stream_rsp_data,
  input  logic [CLUSTERS-1:0]        thread_room,

  // TOKEN OUTPUT
  output logic [1:0]                 tok_valid,
  input  logic [1:0]                 tok_ready,
  output logic [127:0]               tok_data
);

  localparam int ENGINES = 4;
  localparam int QUEUE_DEPTH = 8;

  // A queued token: slot, state and cost relative to the frame's best
  typedef struct packed {
    logic [9:0]  slot;
    logic [19:0] state;
    logic [15:0] cost;
  } token_t;

  logic        gclk;
  logic        active;              // from readout_start until both markers are queued
  logic [15:0] frame_number;
  logic        last_frame;

  logic [ENGINES-1:0][8:0] position;      // bit 8: every row of the engine issued
  logic [ENGINES-1:0]      issue;
  logic [ENGINES-1:0]      granted;
  logic [ENGINES-1:0]      response_valid;
  logic [ENGINES-1:0]      response_emit;
  token_t [ENGINES-1:0]    response;

  logic [1:0]              room;          // a port's queue can take both engines' next retires
  logic [1:0]              marker_sent;

  // CLOCK GATE
  clock_gate u_gate (
    .clk     (clk),
    .enable  (rst | readout_start | active | (|tok_valid)),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // READOUT
  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (readout_start) begin
      active <= 1'b1;
    end else if (&marker_sent) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (readout_start) begin
      frame_number <= readout_frame;
      last_frame <= readout_last;
    end
  end

  assign readout_done = ~active;

  // SCAN ENGINES
  // Engine e reads banks 4e to 4e+3, a row of each bank in turn, so that consecutive
  // retires go to different banks and alternate between the engine's two clusters.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [63:0] data;
    logic [3:0]  rsp_valid;

    assign issue[e] = ~position[e][8] & room[e / 2] & thread_room[2 * e + position[e][1]];
    assign granted[e] = |stream_grant[4 * e +: 4];

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign stream_req_valid[4 * e + k] = issue[e] & (position[e][1:0] == 2'(k));
      assign stream_req_row[4 * e + k] = position[e][7:2];
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        position[e] <= 9'h100;
      end else if (readout_start) begin
        position[e] <= '0;
      end else if (granted[e]) begin
        position[e] <= position[e] + 9'd1;
      end
    end

    // An engine has at most one retire in each cycle, so at most one of its banks answers.
    assign rsp_valid = stream_rsp_valid[4 * e +: 4];

    always_ff @(posedge gclk) begin
      if (rst) begin
        response_valid[e] <= 1'b0;
      end else begin
        response_valid[e] <= |rsp_valid;
      end
    end

    always_comb begin
      data = '0;
      for (int k = 0; k < 4; k++) begin
        data = data | (stream_rsp_data[4 * e + k] & {64{rsp_valid[k]}});
      end
    end

    always_ff @(posedge gclk) begin
      if (|rsp_valid) begin
        response_emit[e] <= data[63];
        response[e].slot <= {2'(e), rsp_valid[3] | rsp_valid[2], rsp_valid[3] | rsp_valid[1], data[5:0]};
        response[e].state <= data[61:42];
        response[e].cost <= data[41:26];
      end
    end

    assert property (@(posedge gclk) disable iff (rst) $onehot0(rsp_valid));
    assert property (@(posedge gclk) disable iff (rst) granted[e] |-> issue[e]);
  end

  // OUTPUT PORTS
  // Port j carries the tokens of engines 2j and 2j+1. A retire reserves a place in the
  // port's queue when it is granted and gives it back when its row is not emitted or
  // its token leaves the queue, so the queue cannot overflow.
  for (genvar j = 0; j < 2; j++) begin : g_port
    localparam int A = 2 * j;
    localparam int B = 2 * j + 1;

    token_t [QUEUE_DEPTH-1:0] queue;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  occupancy;
    logic [2:0]  second_index;
    logic        push_a;
    logic        push_b;
    logic        release_a;
    logic        release_b;
    logic        nonempty;
    logic        pop;
    logic        marker_due;
    logic [10:0] sent;
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    token_t      head;

    assign push_a = response_valid[A] & response_emit[A];
    assign push_b = response_valid[B] & response_emit[B];
    assign release_a = response_valid[A] & ~response_emit[A];
    assign release_b = response_valid[B] & ~response_emit[B];
    assign second_index = write_pointer[2:0] + 3'(push_a);
    assign nonempty = write_pointer != read_pointer;
    assign pop = nonempty & in_ready;
    assign head = queue[read_pointer[2:0]];

    // QUEUE
    always_ff @(posedge gclk) begin
      if (push_a) begin
        queue[write_pointer[2:0]] <= response[A];
      end
      if (push_b) begin
        queue[second_index] <= response[B];
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + 4'(push_a) + 4'(push_b);
        read_pointer <= read_pointer + 4'(pop);
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        occupancy <= '0;
      end else begin
        occupancy <= occupancy + 4'(granted[A]) + 4'(granted[B])
                   - 4'(release_a) - 4'(release_b) - 4'(pop);
      end
    end

    assign room[j] = occupancy <= 4'(QUEUE_DEPTH - 2);

    // MARKER
    assign marker_due = active & ~marker_sent[j] & position[A][8] & position[B][8]
                      & (occupancy == 4'd0);

    always_ff @(posedge gclk) begin
      if (rst) begin
        marker_sent[j] <= 1'b0;
        sent <= '0;
      end else if (readout_start) begin
        marker_sent[j] <= 1'b0;
        sent <= '0;
      end else begin
        marker_sent[j] <= marker_sent[j] | (marker_due & in_ready);
        sent <= sent + 11'(pop);
      end
    end

    // OUTPUT BUFFER
    assign in_valid = nonempty | marker_due;
    assign in_data = nonempty ? {2'b00, frame_number, head.slot, head.state, head.cost}
                              : {1'b1, last_frame, frame_number, sent, 35'd0};

    out_buffer #(
      .WIDTH (64)
    ) u_buffer (
      .clk       (gclk),
      .rst       (rst),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (tok_valid[j]),
      .out_ready (tok_ready[j]),
      .out_data  (tok_data[64 * j +: 64])
    );

    assert property (@(posedge gclk) disable iff (rst) occupancy <= 4'(QUEUE_DEPTH));
    assert property (@(posedge gclk) disable iff (rst) 4'(write_pointer - read_pointer) <= occupancy);
  end

  // RULES
  assert property (@(posedge gclk) disable iff (rst) readout_start |-> ~active);

endmodule
