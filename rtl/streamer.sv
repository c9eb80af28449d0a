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
  input  logic [3:0][63:0]           stream_rsp_data,  // one per scan engine
  input  logic [CLUSTERS-1:0]        thread_room,

  // TOKEN OUTPUT
  output logic [1:0]                 tok_valid,
  input  logic [1:0]                 tok_ready,
  output logic [127:0]               tok_data
);

  localparam int ENGINES = 4;
  localparam int DEPTH = 4;           // reserved tokens per engine, a retire's round trip covers five cycles
  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int POINTER = $clog2(DEPTH);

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
  logic [ENGINES-1:0][COUNT-1:0] occupancy;     // retires granted and not yet released or sent
  logic [ENGINES-1:0]      granted;
  logic [ENGINES-1:0]      nonempty;
  logic [ENGINES-1:0]      pop;
  token_t [ENGINES-1:0]    head;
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
  // retires go to different banks and alternate between the engine's two clusters. A retire
  // reserves a place in the engine's queue when it is granted and gives it back when its
  // row is not emitted or its token is sent, so the queue cannot overflow.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [3:0]           rsp_valid;
    logic                 response;
    logic                 push;
    logic                 release_place;
    logic                 issue;
    token_t [DEPTH-1:0]   queue;
    logic [POINTER-1:0]   write_pointer;
    logic [POINTER-1:0]   read_pointer;
    logic [COUNT-1:0]     fill;
    logic [COUNT-1:0]     kept;          // reservations left after this cycle's releases and sends

    assign issue = ~position[e][8] & (occupancy[e] != COUNT'(DEPTH)) & thread_room[2 * e + position[e][1]];
    assign granted[e] = |stream_grant[4 * e +: 4];

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign stream_req_valid[4 * e + k] = issue & (position[e][1:0] == 2'(k));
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
    assign response = |rsp_valid;
    assign push = response & stream_rsp_data[e][63];
    assign release_place = response & ~stream_rsp_data[e][63];

    // QUEUE
    always_ff @(posedge gclk) begin
      for (int q = 0; q < DEPTH; q++) begin
        if (push & (write_pointer == POINTER'(q))) begin
          queue[q].slot <= {2'(e), rsp_valid[3] | rsp_valid[2], rsp_valid[3] | rsp_valid[1], stream_rsp_data[e][5:0]};
          queue[q].state <= stream_rsp_data[e][61:42];
          queue[q].cost <= stream_rsp_data[e][41:26];
        end
      end
    end

    assign nonempty[e] = fill != '0;
    assign kept = occupancy[e] - COUNT'(release_place) - COUNT'(pop[e]);
    assign head[e] = queue[read_pointer];

    always_ff @(posedge gclk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
        occupancy[e] <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + POINTER'(1);
        end
        if (pop[e]) begin
          read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + POINTER'(1);
        end
        fill <= fill + COUNT'(push) - COUNT'(pop[e]);
        // The grant comes late from the hub, so it only picks between two sums.
        occupancy[e] <= granted[e] ? kept + COUNT'(1) : kept;
      end
    end

    assert property (@(posedge gclk) disable iff (rst) $onehot0(rsp_valid));
    assert property (@(posedge gclk) disable iff (rst) granted[e] |-> issue);
    assert property (@(posedge gclk) disable iff (rst) fill <= occupancy[e]);
  end

  // OUTPUT PORTS
  // Port j carries the tokens of engines 2j and 2j+1, the first engine's queue first.
  for (genvar j = 0; j < 2; j++) begin : g_port
    localparam int A = 2 * j;
    localparam int B = 2 * j + 1;

    logic        marker_due;
    logic [10:0] sent;
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    token_t      token;

    assign pop[A] = in_ready & nonempty[A];
    assign pop[B] = in_ready & ~nonempty[A] & nonempty[B];
    assign token = nonempty[A] ? head[A] : head[B];

    // MARKER
    assign marker_due = active & ~marker_sent[j] & position[A][8] & position[B][8]
                      & (occupancy[A] == '0) & (occupancy[B] == '0);

    always_ff @(posedge gclk) begin
      if (rst) begin
        marker_sent[j] <= 1'b0;
        sent <= '0;
      end else if (readout_start) begin
        marker_sent[j] <= 1'b0;
        sent <= '0;
      end else begin
        marker_sent[j] <= marker_sent[j] | (marker_due & in_ready);
        // The pop comes late from the output buffer, so it only picks the count.
        sent <= (pop[A] | pop[B]) ? sent + 11'd1 : sent;
      end
    end

    // OUTPUT BUFFER
    assign in_valid = nonempty[A] | nonempty[B] | marker_due;
    assign in_data = (nonempty[A] | nonempty[B]) ? {2'b00, frame_number, token.slot, token.state, token.cost}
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
  end

  // RULES
  assert property (@(posedge gclk) disable iff (rst) readout_start |-> ~active);

endmodule
