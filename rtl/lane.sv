// Arc lane: cost add, lane-beam drop, hash, bank request and probe re-issue.
module lane
  import pomelo_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FRAME CONTROL
  input  logic        enable,          // lane may take arcs (decoding, not initialising)
  input  logic        frame_advance,   // pulse at the half swap
  input  logic [14:0] lane_beam,
  input  logic [25:0] hash_seed,
  output logic        marker_done,     // marker passed, nothing in flight or waiting

  // ARC PORT
  input  logic        arc_valid,
  output logic        arc_ready,
  input  logic [95:0] arc_data,

  // REQUEST TO THE HUB AND CROSSBAR
  output logic        req_valid,
  output logic [9:0]  req_slot,
  output logic [63:0] req_word,
  input  logic        req_grant,

  // RESPONSE FROM THE RETURN STATIONS
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_status,
  input  logic [9:0]  rsp_slot,
  input  logic [63:0] rsp_word,

  // STATISTICS
  output logic        arc_accepted,    // pulse per arc word taken, markers included
  output logic        arc_dropped      // pulse per arc dropped after the eighth probe
);

  localparam int FLIGHT = 4;          // grant to the return station; the compare register is the fifth
  localparam int QUEUE = 5;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic busy;
  logic closed;
  logic closed_next;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ARC PORT
  logic        transfer;
  logic        skid_valid;
  logic [95:0] skid_data;
  logic        arc_free;

  assign transfer = arc_valid & arc_ready;
  assign closed_next = ~frame_advance & (closed | (transfer & arc_data[0]));

  skid_buffer #(
    .WIDTH (96)
  ) u_skid (
    .clk       (gclk),
    .rst       (rst),
    .enable    (enable & ~closed_next),
    .in_valid  (arc_valid),
    .in_ready  (arc_ready),
    .in_data   (arc_data),
    .out_valid (skid_valid),
    .out_ready (arc_free),
    .out_data  (skid_data)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      closed <= 1'b0;
      arc_accepted <= 1'b0;
    end else begin
      closed <= closed_next;
      arc_accepted <= transfer;
    end
  end

  // ARC REGISTER
  logic        arc_full;
  logic        arc_marker;
  logic [9:0]  arc_source;
  logic [15:0] arc_source_cost;
  logic [19:0] arc_state;
  logic [15:0] arc_graph_cost;
  logic [15:0] arc_acoustic;
  logic [15:0] arc_label;
  logic        cost_free;

  assign arc_free = ~arc_full | cost_free;

  always_ff @(posedge gclk) begin
    if (rst) begin
      arc_full <= 1'b0;
    end else if (arc_free) begin
      arc_full <= skid_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (arc_free & skid_valid) begin
      arc_source <= skid_data[95:86];
      arc_source_cost <= skid_data[85:70];
      arc_state <= skid_data[69:50];
      arc_graph_cost <= skid_data[49:34];
      arc_acoustic <= skid_data[33:18];
      arc_label <= skid_data[17:2];
      arc_marker <= skid_data[0];
    end
  end

  // COST STAGE
  // A sum that passes 16 bits always exceeds the lane beam, so the saturation of the
  // 16-bit add never reaches a request and the 18-bit sum is compared directly.
  logic [17:0] arc_sum;
  logic        arc_survives;
  logic [9:0]  arc_slot;
  logic        cost_valid;
  logic [9:0]  cost_slot;
  logic [63:0] cost_word;
  logic        admit;

  assign arc_sum = 18'(arc_source_cost) + 18'(arc_graph_cost) + 18'(arc_acoustic);
  assign arc_survives = ~arc_marker & (arc_sum <= 18'(lane_beam));
  assign arc_slot = hash_slot(arc_state, hash_seed, 3'd0);
  assign cost_free = ~cost_valid | admit;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else if (cost_free) begin
      cost_valid <= arc_full & arc_survives;
    end
  end

  always_ff @(posedge gclk) begin
    if (cost_free & arc_full) begin
      cost_slot <= arc_slot;
      cost_word <= {arc_state, arc_sum[15:0], arc_source, arc_label, 2'd0};
    end
  end

  // RE-ISSUE QUEUE
  logic [QUEUE-1:0][9:0]  queue_slot;
  logic [QUEUE-1:0][61:0] queue_word;    // request word without the probe bits
  logic [QUEUE-1:0][2:0]  queue_probe;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  logic [2:0]             queue_count;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;
  logic                   request_free;

  // COMPARE REGISTER
  logic        compare_valid;
  logic [1:0]  compare_status;
  logic [9:0]  compare_slot;
  logic [63:0] compare_word;
  logic [2:0]  compare_probe;
  logic        compare_collision;

  assign compare_collision = compare_valid & (compare_status == STATUS_COLLISION);
  assign queue_push = compare_collision & (compare_probe != 3'd7);
  assign arc_dropped = compare_collision & (compare_probe == 3'd7);
  assign queue_empty = queue_count == 3'd0;
  assign queue_pop = request_free & ~queue_empty;
  assign admit = request_free & queue_empty & ~queue_push;

  always_ff @(posedge gclk) begin
    if (queue_push) begin
      queue_slot[queue_tail] <= {compare_slot[9:6], compare_slot[5:0] + 6'd1};
      queue_word[queue_tail] <= compare_word[63:2];
      queue_probe[queue_tail] <= compare_probe + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(QUEUE - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // REQUEST REGISTER
  logic [2:0] req_probe;

  assign request_free = ~req_valid | req_grant;

  always_ff @(posedge gclk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (request_free) begin
      req_valid <= ~queue_empty | (~queue_push & cost_valid);
    end
  end

  always_ff @(posedge gclk) begin
    if (queue_pop) begin
      req_slot <= queue_slot[queue_head];
      req_word <= {queue_word[queue_head], queue_probe[queue_head][1:0]};
      req_probe <= queue_probe[queue_head];
    end else if (admit) begin
      req_slot <= cost_slot;
      req_word <= cost_word;
      req_probe <= 3'd0;
    end
  end

  // ACCESSES IN FLIGHT
  // One entry per granted request, shifted every cycle, so the entry leaving the last stage
  // belongs to the response on the return stations in that cycle.
  logic [FLIGHT-1:0]      flight_valid;
  logic [FLIGHT-1:0][2:0] flight_probe;

  always_ff @(posedge gclk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], req_valid & req_grant};
    end
  end

  always_ff @(posedge gclk) begin
    flight_probe <= {flight_probe[FLIGHT-2:0], req_probe};
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= rsp_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rsp_valid) begin
      compare_status <= rsp_status;
      compare_slot <= rsp_slot;
      compare_word <= rsp_word;
      compare_probe <= flight_probe[FLIGHT-1];
    end
  end

  // FRAME END AND CLOCK ENABLE
  assign busy = skid_valid | arc_full | cost_valid | req_valid | (flight_valid != '0) | compare_valid | ~queue_empty;
  assign marker_done = closed & ~busy;
  assign gate_enable = rst | busy | transfer | frame_advance | ((enable & ~closed) ^ arc_ready);

  // CHECKS
  response_at_fifth_edge: assert property (@(posedge clk) disable iff (rst) rsp_valid == flight_valid[FLIGHT-1]);
  queue_room: assert property (@(posedge clk) disable iff (rst) !(queue_push && !queue_pop && queue_count == 3'(QUEUE)));

endmodule
