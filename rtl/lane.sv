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

  // STATISTICS
  output logic        arc_accepted,    // pulse per arc word taken, markers included
  output logic        arc_dropped      // pulse per arc dropped after the eighth probe
);

  localparam int FLIGHT = 4;          // grant to the return station
  localparam int ENTRIES = 5;         // request register and four stages in flight
  localparam int INDEX = $clog2(ENTRIES);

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
  // The skid buffer's output entry is the arc register. Flag bit 1 is not used.
  logic        transfer;
  logic        arc_full;
  logic [94:0] arc_word;
  logic        arc_free;

  assign transfer = arc_valid & arc_ready;
  assign closed_next = ~frame_advance & (closed | (transfer & arc_data[0]));

  skid_buffer #(
    .WIDTH (95)
  ) u_skid (
    .clk       (gclk),
    .rst       (rst),
    .enable    (enable & ~closed_next),
    .in_valid  (arc_valid),
    .in_ready  (arc_ready),
    .in_data   ({arc_data[95:2], arc_data[0]}),
    .out_valid (arc_full),
    .out_ready (arc_free),
    .out_data  (arc_word)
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

  // COST STAGE
  // A sum that passes 16 bits always exceeds the lane beam, so the saturation of the
  // 16-bit add never reaches a request and the 18-bit sum is compared directly.
  logic [9:0]  arc_source;
  logic [15:0] arc_source_cost;
  logic [19:0] arc_state;
  logic [15:0] arc_graph_cost;
  logic [15:0] arc_acoustic;
  logic [15:0] arc_label;
  logic        arc_marker;
  logic [17:0] arc_sum;
  logic        arc_survives;
  logic [61:0] arc_request;        // insert request without the probe bits

  assign {arc_source, arc_source_cost, arc_state, arc_graph_cost, arc_acoustic, arc_label, arc_marker} = arc_word;
  assign arc_sum = 18'(arc_source_cost) + 18'(arc_graph_cost) + 18'(arc_acoustic);
  assign arc_survives = ~arc_marker & (arc_sum <= 18'(lane_beam));
  assign arc_request = {arc_state, arc_sum[15:0], arc_source, arc_label};

  // REQUEST ENTRIES
  // An insert keeps its entry from the cycle it enters the request register until its
  // response is judged, so a collision is re-issued from the lane's own copy. A new arc
  // enters only while no entry waits and no response collides, so at most five entries
  // are taken: the request register and four stages in flight.
  logic [ENTRIES-1:0][61:0] entry_word;
  logic [ENTRIES-1:0][2:0]  entry_probe;
  logic [ENTRIES-1:0]       entry_busy;
  logic [ENTRIES-1:0]       entry_wait;     // collided, waiting for the request register
  logic [ENTRIES-1:0]       entry_open;     // free, or freed at this edge
  logic [INDEX-1:0]         open_index;
  logic [INDEX-1:0]         wait_index;
  logic                     any_wait;
  logic                     request_free;
  logic                     admit;

  // JUDGEMENT
  // The response comes straight from the lane's return station, so it is judged in
  // cycle 5 and its outcome is taken into the entries at edge 5.
  logic [FLIGHT-1:0]            flight_valid;
  logic [FLIGHT-1:0][INDEX-1:0] flight_index;
  logic [INDEX-1:0]             judged_index;
  logic [2:0]                   judged_probe;
  logic                         collision;
  logic                         reissue;
  logic                         retire_entry;

  assign judged_index = flight_index[FLIGHT-1];
  assign judged_probe = entry_probe[judged_index];
  assign collision = rsp_valid & (rsp_status == STATUS_COLLISION);
  assign reissue = collision & (judged_probe != 3'd7);
  assign retire_entry = rsp_valid & ~reissue;
  assign arc_dropped = collision & (judged_probe == 3'd7);

  always_comb begin
    open_index = '0;
    wait_index = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      entry_open[k] = ~entry_busy[k] | (retire_entry & (judged_index == INDEX'(k)));
      if (entry_open[k]) begin
        open_index = INDEX'(k);
      end
      if (entry_wait[k]) begin
        wait_index = INDEX'(k);
      end
    end
  end

  assign any_wait = entry_wait != '0;
  assign admit = request_free & ~any_wait & ~reissue & arc_full & arc_survives;
  assign arc_free = ~arc_full | ~arc_survives | admit;

  // The open entry takes the arc's request in every cycle that an arc waits, so the write
  // does not wait for the grant, and the entry is taken only when the arc is admitted.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (arc_full & ~any_wait & entry_open[k] & (open_index == INDEX'(k))) begin
        entry_word[k] <= arc_request;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (admit & (open_index == INDEX'(k))) begin
        entry_probe[k] <= 3'd0;
      end else if (reissue & (judged_index == INDEX'(k))) begin
        entry_probe[k] <= entry_probe[k] + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (rst) begin
        entry_busy[k] <= 1'b0;
        entry_wait[k] <= 1'b0;
      end else begin
        if (retire_entry & (judged_index == INDEX'(k))) begin
          entry_busy[k] <= 1'b0;
        end
        if (admit & (open_index == INDEX'(k))) begin
          entry_busy[k] <= 1'b1;
        end
        if (reissue & (judged_index == INDEX'(k))) begin
          entry_wait[k] <= 1'b1;
        end
        if (request_free & any_wait & (wait_index == INDEX'(k))) begin
          entry_wait[k] <= 1'b0;
        end
      end
    end
  end

  // REQUEST REGISTER
  // A waiting entry goes first. The slot is hashed without the grant, which only enables
  // the register, and the word is read from the entry for the crossbar's lane station.
  logic [INDEX-1:0] req_index;
  logic [19:0]      next_state;
  logic [2:0]       next_probe;

  assign request_free = ~req_valid | req_grant;
  assign next_state = any_wait ? request_state({entry_word[wait_index], 2'd0}) : arc_state;
  assign next_probe = any_wait ? entry_probe[wait_index] : 3'd0;
  assign req_word = {entry_word[req_index], entry_probe[req_index][1:0]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (request_free) begin
      req_valid <= any_wait | admit;
    end
  end

  always_ff @(posedge gclk) begin
    if (request_free) begin
      req_slot <= hash_slot(next_state, hash_seed, next_probe);
      req_index <= any_wait ? wait_index : open_index;
    end
  end

  // ACCESSES IN FLIGHT
  // One entry per granted request, shifted every cycle, so the entry leaving the last stage
  // belongs to the response on the return station in that cycle.
  always_ff @(posedge gclk) begin
    if (rst) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], req_valid & req_grant};
    end
  end

  always_ff @(posedge gclk) begin
    flight_index <= {flight_index[FLIGHT-2:0], req_index};
  end

  // FRAME END AND CLOCK ENABLE
  assign busy = arc_full | req_valid | (entry_busy != '0);
  assign marker_done = closed & ~busy;
  assign gate_enable = rst | busy | transfer | frame_advance | ((enable & ~closed) ^ arc_ready);

  // CHECKS
  response_at_fifth_edge: assert property (@(posedge clk) disable iff (rst) rsp_valid == flight_valid[FLIGHT-1]);
  entry_for_arc: assert property (@(posedge clk) disable iff (rst) !(admit && entry_open == '0));
  judged_entry_taken: assert property (@(posedge clk) disable iff (rst) !(rsp_valid && !entry_busy[judged_index]));

endmodule
