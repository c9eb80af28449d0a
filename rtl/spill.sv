// Spill unit: packs surviving links into beats and writes them to the ring over AXI4.
module spill
  import pomelo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // RECORDS FROM THE PIPES
  input  logic [PIPES-1:0]           rec_valid,
  input  logic [PIPES-1:0][63:0]     rec_data,
  input  logic [PIPES-1:0][12:0]     rec_ptr,
  output logic [PIPES-1:0]           rec_ready,

  // PASS CONTROL
  input  logic                       marker_valid,
  input  logic [15:0]                marker_frame,
  input  logic [15:0]                marker_offset,
  output logic                       marker_ready,
  input  logic                       flush,
  output logic                       records_idle,     // every record taken into a beat
  output logic                       idle,             // nothing buffered, every burst answered and released

  // RESTART
  input  logic                       stop,             // level: no new burst, no release
  input  logic                       clear,            // pulse: drop what is held, keep the ring pointer
  output logic                       quiet,            // no burst open or waiting for its response

  // RING
  input  logic [31:0]                ring_base,
  input  logic [31:0]                ring_size,
  input  logic [31:0]                ring_rptr,
  output logic [31:0]                ring_wptr,
  output logic                       error,
  output logic [31:0]                error_addr,
  input  logic                       clear_error,
  output logic                       lost_link,        // pulse per link of a failed burst released

  // LINK RELEASE
  output logic [CLUSTERS-1:0]        free_valid,
  output logic [CLUSTERS-1:0][9:0]   free_addr,
  input  logic [CLUSTERS-1:0]        free_ready,

  // AXI4 WRITE
  output logic                       axi_awvalid,
  input  logic                       axi_awready,
  output logic [31:0]                axi_awaddr,
  output logic                       axi_wvalid,
  input  logic                       axi_wready,
  output logic [255:0]               axi_wdata,
  output logic                       axi_wlast,
  input  logic                       axi_bvalid,
  output logic                       axi_bready,
  input  logic [1:0]                 axi_bresp
);

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic flush_pending;

  assign gate_enable = rst || stop || !axi_bready || !idle || rec_valid != '0 || marker_valid;

  clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // A clear resets all but the ring pointer, the error flag and address, and bready.
  logic reset;

  assign reset = rst || clear;

  // INPUT REGISTERS
  logic [PIPES-1:0]       in_valid;
  logic [PIPES-1:0][63:0] in_data;
  logic [PIPES-1:0][12:0] in_ptr;
  logic                   pack_take;
  logic                   beat_free;

  assign rec_ready = (error || stop) ? '0 : ~in_valid | {PIPES{beat_free}};

  always_ff @(posedge gclk) begin
    for (int k = 0; k < PIPES; k++) begin
      if (reset) begin
        in_valid[k] <= 1'b0;
      end else if (rec_ready[k]) begin
        in_valid[k] <= rec_valid[k];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < PIPES; k++) begin
      if (rec_valid[k] && rec_ready[k]) begin
        in_data[k] <= rec_data[k];
        in_ptr[k] <= rec_ptr[k];
      end
    end
  end

  assign records_idle = in_valid == '0;

  // PACKING
  // The records taken in one cycle go behind the ones already held, so a beat is full before the next one starts.
  // A beat goes straight to the write buffer, so records are taken only while they fit in the held
  // registers or a beat can leave.
  logic [1:0]       fill;
  logic [2:0][63:0] held_data;
  logic [2:0][12:0] held_ptr;
  logic [6:0][63:0] slot_data;
  logic [6:0][12:0] slot_ptr;
  logic [2:0]       total;
  logic [2:0]       waiting;                 // held and input records
  logic [2:0]       waiting_next;
  logic             waiting_full;            // registered waiting[2]
  logic [12:0]      link_count;
  logic [63:0]      marker_record;
  logic [3:0]       emit_count;
  logic             pad;
  logic             beat_want;
  logic             beat_move;
  logic             burst_open;
  logic             burst_slot;
  logic             w_in_ready;
  logic             can_move;

  always_comb begin
    waiting = {1'b0, fill};
    for (int k = 0; k < PIPES; k++) begin
      waiting = waiting + {2'd0, in_valid[k]};
    end
  end

  assign can_move = burst_open && w_in_ready;
  assign beat_free = can_move || !waiting_full;
  assign pack_take = beat_free && !error && !stop;

  always_comb begin
    slot_data = '0;
    slot_ptr = {7{NULL_PTR}};
    for (int j = 0; j < 3; j++) begin
      if (j < fill) begin
        slot_data[j] = held_data[j];
        slot_ptr[j] = held_ptr[j];
      end
    end
    total = {1'b0, fill};
    for (int k = 0; k < PIPES; k++) begin
      if (pack_take && in_valid[k]) begin
        slot_data[total] = in_data[k];
        slot_ptr[total] = in_ptr[k];
        total = total + 3'd1;
      end
    end
  end

  // A stop pads the open burst with empty beats, so the burst still ends after sixteen.
  assign pad = (flush_pending && emit_count != 4'd0) || (stop && burst_open);
  assign beat_want = waiting_full || marker_valid || pad;
  assign beat_move = can_move && (total[2] || marker_valid || pad);
  assign marker_ready = can_move && marker_valid && fill == 2'd0;
  assign marker_record = {2'b11, marker_frame, link_count, marker_offset, 17'd0};

  always_ff @(posedge gclk) begin
    if (reset) begin
      fill <= '0;
    end else if (total[2]) begin
      fill <= total[1:0];
    end else if (beat_move) begin
      fill <= '0;
    end else begin
      fill <= total[1:0];
    end
  end

  // The record count is kept ahead in a register to keep the adder off the packing enables.
  always_comb begin
    waiting_next = (beat_move && !total[2]) ? 3'd0 : {1'b0, total[1:0]};
    for (int k = 0; k < PIPES; k++) begin
      waiting_next = waiting_next + {2'd0, rec_ready[k] ? rec_valid[k] : in_valid[k]};
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      waiting_full <= 1'b0;
    end else begin
      waiting_full <= waiting_next[2];
    end
  end

  always_ff @(posedge gclk) begin
    if (pack_take) begin
      for (int j = 0; j < 3; j++) begin
        held_data[j] <= total[2] ? slot_data[j+4] : slot_data[j];
        held_ptr[j] <= total[2] ? slot_ptr[j+4] : slot_ptr[j];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      link_count <= '0;
    end else if (marker_ready) begin
      link_count <= '0;
    end else begin
      link_count <= link_count + 13'(total - {1'b0, fill});
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      emit_count <= '0;
    end else if (beat_move) begin
      emit_count <= emit_count + 4'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      flush_pending <= 1'b0;
    end else if (flush) begin
      flush_pending <= 1'b1;
    end else if (emit_count == 4'd0) begin
      flush_pending <= 1'b0;
    end
  end

  // RING ROOM
  // Room is judged from the offset and the host's pointers of the cycle before, since the next burst
  // is issued at least sixteen beats after the offset moves.
  logic [22:0] issue_offset;
  logic [22:0] next_offset;
  logic [24:0] ring_need;
  logic        ring_room;
  logic        aw_push;
  logic        aw_in_ready;
  logic [22:0] burst_addr;

  assign ring_need = {2'b00, issue_offset} - {2'b00, ring_rptr[31:9]} + 25'd2;

  always_ff @(posedge gclk) begin
    if (reset) begin
      ring_room <= 1'b0;
    end else if (issue_offset >= ring_rptr[31:9]) begin
      ring_room <= ring_need <= {2'b00, ring_size[31:9]};
    end else begin
      ring_room <= ring_need[24] || ring_need == '0;
    end
  end

  assign next_offset = issue_offset + 23'd1 >= ring_size[31:9] ? '0 : issue_offset + 23'd1;
  assign burst_addr = ring_base[31:9] + issue_offset;

  // BURSTS
  logic              release_slot;
  logic [1:0]        slot_held;
  logic [1:0]        slot_answered;
  logic [1:0]        slot_failed;
  logic [1:0][22:0]  slot_addr;
  logic [1:0][22:0]  slot_end;
  logic              answer_slot;
  logic              b_take;
  logic              b_fail;
  logic [22:0]       wptr_offset;
  logic [22:0]       error_offset;
  logic              error_pair;               // the burst before the recorded one failed too

  // A failed response stops the next address in its own cycle too, so no address follows it.
  assign aw_push = beat_want && !burst_open && !slot_held[burst_slot] && ring_room && aw_in_ready && !error &&
                   !b_fail && !stop;

  always_ff @(posedge gclk) begin
    if (rst) begin
      issue_offset <= '0;
    end else if (aw_push) begin
      issue_offset <= next_offset;
    end
  end

  always_ff @(posedge gclk) begin
    if (aw_push) begin
      slot_addr[burst_slot] <= burst_addr;
      slot_end[burst_slot] <= next_offset;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      burst_open <= 1'b0;
      burst_slot <= 1'b0;
    end else if (aw_push) begin
      burst_open <= 1'b1;
    end else if (beat_move && emit_count == 4'd15) begin
      burst_open <= 1'b0;
      burst_slot <= !burst_slot;
    end
  end

  logic [22:0]  aw_offset;
  logic [255:0] beat_data;

  assign beat_data = stop ? '0 : {slot_data[3], slot_data[2], slot_data[1],
                                  marker_ready ? marker_record : slot_data[0]};

  out_buffer #(
    .WIDTH(23)
  ) u_aw_buffer (
    .clk      (gclk),
    .rst      (rst),
    .in_valid (aw_push),
    .in_ready (aw_in_ready),
    .in_data  (burst_addr),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data (aw_offset)
  );

  assign axi_awaddr = {aw_offset, 9'd0};

  out_buffer #(
    .WIDTH(257)
  ) u_w_buffer (
    .clk      (gclk),
    .rst      (rst),
    .in_valid (beat_move),
    .in_ready (w_in_ready),
    .in_data  ({emit_count == 4'd15, beat_data}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data ({axi_wlast, axi_wdata})
  );

  // POINTERS OF THE BURSTS IN FLIGHT
  // Each burst slot is a shift register. A slot is filled while its burst is written and emptied
  // only after the burst's response, so both use the same shift, and its first beat is read at
  // the far end. A beat's pointers are shifted in a cycle after the beat leaves, and the release
  // shifts a cycle after it takes a row, so that the shift enables start at registers. A row taken
  // in the cycle of a release shift comes from one place nearer. Every place holds the
  // complement of the one before, so that each flop takes the inverted output of its neighbour
  // without an inverter. A place without a link holds the null pointer.
  logic [1:0][3:0][12:0] store_ptr;        // next row of each slot
  logic                  row_load;
  logic                  release_shift;
  logic                  shift_slot;
  logic                  write_shift;
  logic                  write_slot;
  logic [3:0][12:0]      write_ptr;

  always_ff @(posedge gclk) begin
    if (reset) begin
      write_shift <= 1'b0;
    end else begin
      write_shift <= beat_move;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_move) begin
      write_slot <= burst_slot;
      write_ptr <= slot_ptr[3:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      release_shift <= 1'b0;
    end else begin
      release_shift <= row_load;
    end
  end

  always_ff @(posedge gclk) begin
    shift_slot <= release_slot;
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic                   shift;
    logic                   behind;
    logic [15:0][3:0][12:0] ptr;

    assign shift = (write_shift && write_slot == s) || (release_shift && shift_slot == s);
    assign behind = release_shift && shift_slot == s;

    always_ff @(posedge gclk) begin
      if (shift) begin
        ptr <= ~{ptr[14:0], ~write_ptr};
      end
    end

    assign store_ptr[s] = behind ? ptr[14] : ~ptr[15];
  end

  // WRITE RESPONSES
  assign b_take = axi_bvalid && axi_bready;
  assign b_fail = b_take && axi_bresp != 2'b00;

  always_ff @(posedge gclk) begin
    if (rst) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      answer_slot <= 1'b0;
    end else if (b_take) begin
      answer_slot <= !answer_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      wptr_offset <= '0;
    end else if (b_take && !b_fail) begin
      wptr_offset <= slot_end[answer_slot];
    end
  end

  // A failure while the error is held can only be that of the burst issued after the recorded one,
  // because no address is issued meanwhile. It takes the record and sets bit 0.
  always_ff @(posedge gclk) begin
    if (rst) begin
      error <= 1'b0;
      error_offset <= '0;
      error_pair <= 1'b0;
    end else if (b_fail) begin
      error <= 1'b1;
      error_offset <= slot_addr[answer_slot];
      error_pair <= error && !clear_error;
    end else if (clear_error) begin
      error <= 1'b0;
    end
  end

  assign ring_wptr = {wptr_offset, 9'd0};
  assign error_addr = {error_offset, 8'd0, error_pair};

  // RELEASE
  // A failed burst is released one link a cycle, so that every lost link gives its own pulse.
  logic [3:0]       release_row;
  logic [3:0]       release_mask;
  logic [3:0][12:0] release_ptr;
  logic             release_lost;
  logic [3:0]       candidate;
  logic [3:0]       first_of_cluster;
  logic [3:0]       freed;
  logic             row_ready;
  logic             slot_done;

  always_comb begin
    candidate = release_mask;
    if (release_lost) begin
      candidate = release_mask & (~release_mask + 4'd1);
    end
    for (int i = 0; i < 4; i++) begin
      first_of_cluster[i] = candidate[i];
      for (int j = 0; j < i; j++) begin
        if (candidate[j] && release_ptr[j][12:10] == release_ptr[i][12:10]) begin
          first_of_cluster[i] = 1'b0;
        end
      end
      freed[i] = first_of_cluster[i] && free_ready[release_ptr[i][12:10]] && !stop;
    end
  end

  always_comb begin
    free_valid = '0;
    free_addr = '0;
    for (int i = 0; i < 4; i++) begin
      if (first_of_cluster[i] && !stop) begin
        free_valid[release_ptr[i][12:10]] = 1'b1;
        free_addr[release_ptr[i][12:10]] = release_ptr[i][9:0];
      end
    end
  end

  assign lost_link = release_lost && freed != '0;
  assign row_ready = slot_answered[release_slot] && !(slot_failed[release_slot] && error) && !stop;
  assign row_load = row_ready && (release_mask & ~freed) == '0;
  assign slot_done = row_load && release_row == 4'd15;

  always_ff @(posedge gclk) begin
    if (reset) begin
      release_mask <= '0;
      release_row <= '0;
      release_slot <= 1'b0;
    end else if (row_load) begin
      for (int i = 0; i < 4; i++) begin
        release_mask[i] <= store_ptr[release_slot][i] != NULL_PTR;
      end
      release_row <= release_row + 4'd1;
      release_slot <= release_slot ^ slot_done;
    end else begin
      release_mask <= release_mask & ~freed;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_load) begin
      release_ptr <= store_ptr[release_slot];
      release_lost <= slot_failed[release_slot];
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        slot_held[s] <= 1'b0;
        slot_answered[s] <= 1'b0;
      end else begin
        if (aw_push && burst_slot == s[0]) begin
          slot_held[s] <= 1'b1;
        end else if (slot_done && release_slot == s[0]) begin
          slot_held[s] <= 1'b0;
        end
        if (b_take && answer_slot == s[0]) begin
          slot_answered[s] <= 1'b1;
        end else if (slot_done && release_slot == s[0]) begin
          slot_answered[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (b_take) begin
      slot_failed[answer_slot] <= b_fail;
    end
  end

  assign idle = in_valid == '0 && fill == 2'd0 && slot_held == '0 && release_mask == '0;
  assign quiet = !burst_open && !axi_awvalid && !axi_wvalid && (slot_held & ~slot_answered) == '0;

  // RULES
  assert property (@(posedge gclk) disable iff (rst) waiting_full == waiting[2]);
  assert property (@(posedge gclk) disable iff (rst) marker_valid |-> in_valid == '0);
  assert property (@(posedge gclk) disable iff (rst) flush |-> fill == 2'd0 && !marker_valid);
  assert property (@(posedge gclk) disable iff (rst) b_take |-> slot_held[answer_slot] && !slot_answered[answer_slot]);

endmodule
