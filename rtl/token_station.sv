// Token station: the read-modify-write of one token bank in cycle 3 of the access.
module token_station
  import pomelo_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst,

  // OUT STATION
  input  logic            os_valid,
  input  logic [1:0]      os_kind,
  input  logic [3:0]      os_id,
  input  logic [5:0]      os_row,
  input  logic [63:0]     os_word,

  // RESULT REGISTER
  output logic            res_valid,
  output logic [3:0]      res_id,
  output logic [1:0]      res_status,
  output logic [5:0]      res_row,
  output logic [63:0]     res_data,

  // FRAME BROADCASTS
  input  logic [1:0]      next_tag,        // tag of the next frame; its parity selects the half
  input  logic [1:0]      cur_tag,         // tag of the current frame
  input  logic [15:0]     cur_best,
  input  logic [16:0]     beam_limit,      // registered in the cluster for both stations
  input  logic [19:0]     cap_limit,
  input  logic [3:0]      bin_shift,
  input  logic            pass_running,
  input  logic            swap_clear,      // pulse at the half swap

  // TOKEN BANK
  output logic            ram_ren,
  output logic [6:0]      ram_raddr,
  input  logic [63:0]     ram_rdata,
  output logic            ram_wen,
  output logic [6:0]      ram_waddr,
  output logic [63:0]     ram_wdata,

  // INITIALISATION WRITES
  input  logic            init_we,
  input  logic [6:0]      init_row,
  input  logic [63:0]     init_data,

  // LINK BANK
  output logic            alloc_want,      // an insert is in stage 2
  input  logic            alloc_valid,     // cycle 3: a free address is reserved
  input  logic [9:0]      alloc_addr,
  output logic            link_we,
  output logic [63:0]     link_word,

  // THREADING AND COMPACTION
  output logic            retiring,        // a retire is in cycle 3, from a register
  output logic            thread_valid,
  output logic [12:0]     thread_head,
  output logic [12:0]     thread_tail,
  output logic            thread_emit,
  output logic            compact_valid,   // the slot is live, lowered, not yet queued
  output logic [5:0]      compact_row,
  output logic [9:0]      compact_head,    // head of the list after the insert
  input  logic            compact_taken,   // the cluster queues it in this cycle

  // HISTOGRAM EVENTS AND BEST COST OF THE NEXT HALF
  output logic            bin_add,         // a token joins bin_add_index
  output logic [3:0]      bin_add_index,
  output logic            bin_remove,      // a token leaves bin_remove_index
  output logic [3:0]      bin_remove_index,
  output logic [15:0]     best_cost,
  output logic            lost_link
);

  localparam logic [3:0] BANK_NUMBER = 4'(BANK);
  localparam logic [2:0] CLUSTER = 3'(BANK / 2);

  // COST BIN
  function automatic logic [3:0] cost_bin(input logic [15:0] cost, input logic [3:0] shift);
    logic [15:0] scaled;
    scaled = cost >> shift;
    return (scaled[15:4] != 12'd0) ? 4'd15 : scaled[3:0];
  endfunction

  // STAGE 2
  logic        stage_valid;
  logic [3:0]  stage_id;
  logic [5:0]  stage_row;
  logic [6:0]  stage_addr;
  logic [63:0] stage_word;
  logic [6:0]  read_addr;
  logic        bypass;          // the access in stage 2 writes the row that this one reads
  logic [63:0] last_entry;      // row written at the last edge

  assign read_addr = {(os_kind == KIND_RETIRE) ? cur_tag[0] : next_tag[0], os_row};
  assign ram_ren = os_valid;
  assign ram_raddr = read_addr;
  assign alloc_want = os_valid & (os_kind == KIND_INSERT);

  // The kinds are decoded into registers that are low while the stage is empty, so no decode
  // in cycle 3 waits for stage_valid.
  logic is_insert;
  logic is_retire;
  logic is_list_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      is_insert <= 1'b0;
      is_retire <= 1'b0;
      is_list_write <= 1'b0;
    end else begin
      stage_valid <= os_valid;
      is_insert <= os_valid & (os_kind == KIND_INSERT);
      is_retire <= os_valid & (os_kind == KIND_RETIRE);
      is_list_write <= os_valid & (os_kind == KIND_LIST_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (os_valid) begin
      stage_id <= os_id;
      stage_addr <= read_addr;
      stage_word <= os_word;
    end
  end

  assign stage_row = stage_addr[5:0];

  always_ff @(posedge clk) begin
    bypass <= os_valid & stage_valid & (read_addr == stage_addr);
  end

  // REQUEST FIELDS
  logic [19:0] request_state_value;
  logic [15:0] request_cost_value;

  assign request_state_value = request_state(stage_word);
  assign request_cost_value = request_cost(stage_word);

  // ROW AS READ, WITH THE BYPASS
  logic [63:0] row;
  logic [1:0]  old_tag;
  logic [19:0] old_state;
  logic [15:0] old_cost;
  logic [12:0] old_head;
  logic [12:0] old_tail;
  logic [3:0]  old_bin;
  logic        head_empty;

  assign row = bypass ? last_entry : ram_rdata;
  assign old_tag = entry_tag(row);
  assign old_state = entry_state(row);
  assign old_cost = entry_cost(row);
  // Bit 25 of a stored entry holds the slot's queued bit, inverted so that a created entry with a
  // null head is not queued, in place of bit 12 of the head. The head is rebuilt on every read:
  // its links lie in this cluster, and ram 3 does not exist, so only the null pointer has both
  // RAM bits set.
  assign old_head = {(row[22:21] == 2'b11) | CLUSTER[2], row[24:13]};
  assign old_tail = entry_tail(row);
  assign old_bin = cost_bin(old_cost, bin_shift);
  assign head_empty = old_head == NULL_PTR;

  // INSERT DECISION
  logic        live_next;
  logic        live_cur;
  logic        same_state;
  logic        create;
  logic        match;
  logic        collide;
  logic        lower;
  logic        got_link;
  logic [12:0] link_ptr;

  // The state and cost compares are made against the bank's read data and against the last row
  // apart, and the bypass picks the result, so the bypass mux stays off the compare paths.
  logic same_read;
  logic same_last;
  logic cheaper_read;
  logic cheaper_last;

  assign same_read = entry_state(ram_rdata) == request_state_value;
  assign same_last = entry_state(last_entry) == request_state_value;
  assign cheaper_read = request_cost_value < entry_cost(ram_rdata);
  assign cheaper_last = request_cost_value < entry_cost(last_entry);
  assign live_next = old_tag == next_tag;
  assign live_cur = old_tag == cur_tag;
  assign same_state = bypass ? same_last : same_read;
  assign create = is_insert & ~live_next;
  assign match = is_insert & live_next & same_state;
  assign collide = is_insert & live_next & ~same_state;
  assign lower = match & (bypass ? cheaper_last : cheaper_read);
  assign got_link = alloc_valid & ~collide;
  assign link_ptr = {CLUSTER, alloc_addr};

  // NEW ROW
  logic [63:0] new_entry;

  always_comb begin
    new_entry = row;
    if (is_retire) begin
      new_entry[63:62] = cur_tag ^ 2'b01;
    end
    if (create) begin
      new_entry = {next_tag, request_state_value, request_cost_value, NULL_PTR, NULL_PTR};
    end
    if (lower) begin
      new_entry[41:26] = request_cost_value;
    end
    if (got_link) begin
      new_entry[25:13] = link_ptr;
    end
    if (got_link & (create | head_empty)) begin
      new_entry[12:0] = link_ptr;
    end
    if (is_list_write) begin
      new_entry[25:0] = stage_word[25:0];
    end
    new_entry[25] = create | (row[25] & ~compact_taken);
  end

  // TOKEN BANK WRITE
  // Every access writes its row back, unchanged where nothing is to change, so the write
  // enable and address come straight from the stage 2 register and the bypass needs no
  // write decision.
  assign ram_wen = stage_valid | init_we;
  assign ram_waddr = init_we ? init_row : stage_addr;
  assign ram_wdata = init_we ? init_data : new_entry;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      last_entry <= new_entry;
    end
  end

  // LINK WRITE
  assign link_we = got_link;
  assign link_word = {request_source(stage_word), BANK_NUMBER, stage_row, create ? NULL_PTR : old_head,
                      request_cost_value[14:0], request_label(stage_word)};

  // EMISSION, THREADING AND COMPACTION
  logic emit;

  assign emit = live_cur & (17'(old_cost) <= beam_limit) & (20'(old_cost) < cap_limit);
  assign retiring = is_retire;
  assign thread_valid = is_retire & live_cur & ~head_empty;
  assign thread_head = old_head;
  assign thread_tail = old_tail;
  assign thread_emit = emit;
  assign compact_valid = pass_running & lower & ~head_empty & row[25];
  assign compact_row = stage_row;
  assign compact_head = alloc_valid ? alloc_addr : row[22:13];

  // RESULT REGISTER
  logic [1:0]  status;
  logic [63:0] result_word;
  logic [15:0] relative_cost;

  assign status = collide ? STATUS_COLLISION : (~alloc_valid ? STATUS_NO_LINK : (live_next ? STATUS_UPDATED : STATUS_CREATED));
  assign relative_cost = old_cost - cur_best;

  always_comb begin
    if (is_insert) begin
      result_word = stage_word;
    end else if (is_retire) begin
      result_word = {emit, live_cur, old_state, relative_cost, 20'd0, stage_row};
    end else if (is_list_write) begin
      result_word = 64'd0;
    end else begin
      result_word = {row[63:26], old_head, row[12:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      res_id <= stage_id;
      res_status <= status;
      res_row <= stage_row;
      res_data <= result_word;
    end
  end

  // HISTOGRAM EVENTS AND BEST COST
  // The cluster's bins take an update at the edge after the row write, from registered
  // decisions, to keep the bin decode off cycle 3. Frame control reads them only at the swap,
  // which waits for every response, so the extra cycle is never seen.
  logic        count_up;
  logic        bin_create;
  logic        bin_lower;
  logic [3:0]  bin_new;
  logic [3:0]  bin_old;

  assign count_up = create | lower;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_create <= 1'b0;
      bin_lower <= 1'b0;
    end else begin
      bin_create <= create;
      bin_lower <= lower;
    end
  end

  always_ff @(posedge clk) begin
    bin_new <= cost_bin(request_cost_value, bin_shift);
    bin_old <= old_bin;
  end

  assign bin_remove = bin_lower & (bin_new != bin_old);
  assign bin_add = bin_create | bin_remove;
  assign bin_add_index = bin_new;
  assign bin_remove_index = bin_old;

  always_ff @(posedge clk) begin
    if (rst | swap_clear) begin
      best_cost <= 16'hffff;
    end else if (count_up & (request_cost_value < best_cost)) begin
      best_cost <= request_cost_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_link <= 1'b0;
    end else begin
      lost_link <= is_insert & ~collide & ~alloc_valid;
    end
  end

  // CHECKS
  init_write_alone: assert property (@(posedge clk) disable iff (rst) !(init_we && (os_valid || stage_valid)));
  link_only_for_insert: assert property (@(posedge clk) disable iff (rst) !(alloc_valid && !is_insert));

endmodule
