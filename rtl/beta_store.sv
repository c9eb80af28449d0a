// Beta store: four beta RAMs, each with a min-update stage.
module beta_store
  import pomelo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   clear_start,     // pulse: set every value to infinity
  output logic                   clearing,

  // G READS FOR JUDGING
  input  logic [PIPES-1:0]       read_valid,
  input  logic [PIPES-1:0][9:0]  read_slot,
  input  logic [PIPES-1:0][15:0] read_frame,
  output logic [PIPES-1:0]       read_grant,
  output logic [PIPES-1:0]       read_rvalid,
  output logic [PIPES-1:0][11:0] read_value,

  // G UPDATES
  input  logic [PIPES-1:0]       update_valid,
  input  logic [PIPES-1:0][9:0]  update_slot,
  input  logic [PIPES-1:0][15:0] update_frame,
  input  logic [PIPES-1:0][11:0] update_value,
  output logic [PIPES-1:0]       update_ready,

  output logic                   idle             // no update queued or in flight
);

  // OPERATION OF A RAM PORT IN THE NEXT CYCLE
  typedef enum logic [1:0] {
    OP_NONE,
    OP_READ,
    OP_UPDATE_READ,
    OP_UPDATE_WRITE
  } operation_t;

  localparam logic [31:0] CLEAR_WORD = {4'h0, G_INFINITE, 4'h0, G_INFINITE};

  // ROTATING PRIORITY OF THE PIPES
  function automatic logic [PIPES-1:0] pick_first(input logic [PIPES-1:0] request, input logic [1:0] first);
    logic [PIPES-1:0] pick;
    logic [1:0] pipe;
    pick = '0;
    for (int i = 0; i < PIPES; i++) begin
      pipe = first + i[1:0];
      if (request[pipe] && pick == '0) begin
        pick[pipe] = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // CLEAR
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_address <= '0;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != 8'hff;
      clear_address <= clear_address + 8'd1;
    end
  end

  // RAMS WITH THEIR MIN-UPDATE STAGES
  logic [BETA_RAMS-1:0][PIPES-1:0] read_granted;
  logic [BETA_RAMS-1:0][PIPES-1:0] update_taken;
  logic [BETA_RAMS-1:0][PIPES-1:0] return_pipe_hit;
  logic [BETA_RAMS-1:0][11:0]      return_value;
  logic [BETA_RAMS-1:0]            ram_busy;

  for (genvar r = 0; r < BETA_RAMS; r++) begin : g_ram
    logic [PIPES-1:0] read_request;
    logic [PIPES-1:0] read_pick;
    logic [PIPES-1:0] update_request;
    logic [PIPES-1:0] update_pick;

    operation_t       operation;
    logic [7:0]       operation_addr;
    logic [1:0]       operation_pipe;
    logic             operation_half;
    logic [3:0]       operation_tag;
    logic [1:0]       operation_pending;
    logic [1:0][11:0] operation_value;

    logic             queue_valid;
    logic [7:0]       queue_addr;
    logic [3:0]       queue_tag;
    logic [1:0]       queue_pending;
    logic [1:0][11:0] queue_value;

    logic [7:0]       update_addr;
    logic             update_half;
    logic [3:0]       update_tag;
    logic [11:0]      update_new;
    logic             match_operation;
    logic             match_queue;
    logic             accept;
    logic             launch;
    logic [1:0]       base_pending;
    logic [1:0][11:0] base_value;
    logic [1:0]       merged_pending;
    logic [1:0][11:0] merged_value;

    logic             ram_ce;
    logic             ram_we;
    logic [7:0]       ram_addr;
    logic [31:0]      ram_wdata;
    logic [31:0]      ram_rdata;
    logic [31:0]      write_word;

    logic             return_valid;
    logic [1:0]       return_pipe;
    logic             return_half;
    logic [3:0]       return_tag;
    logic [15:0]      return_word;

    // ARBITRATION
    always_comb begin
      for (int k = 0; k < PIPES; k++) begin
        read_request[k] = read_valid[k] && read_slot[k][1:0] == r;
        update_request[k] = update_valid[k] && update_slot[k][1:0] == r;
      end
    end

    assign read_pick = pick_first(read_request, turn);
    assign update_pick = pick_first(update_request, turn);

    // A read waits only for the write half of an update, which is bound to the read half before it.
    assign read_granted[r] = operation == OP_UPDATE_READ ? '0 : read_pick;

    // UPDATE MERGE
    always_comb begin
      update_addr = '0;
      update_half = 1'b0;
      update_tag = '0;
      update_new = '0;
      for (int k = 0; k < PIPES; k++) begin
        if (update_pick[k]) begin
          update_addr = {update_frame[k][0], update_slot[k][9:3]};
          update_half = update_slot[k][2];
          update_tag = update_frame[k][3:0];
          update_new = update_value[k];
        end
      end
    end

    assign match_operation = operation == OP_UPDATE_READ && operation_addr == update_addr;
    assign match_queue = queue_valid && queue_addr == update_addr;
    assign accept = |update_pick && (match_operation || match_queue || !queue_valid);
    assign update_taken[r] = accept ? update_pick : '0;
    assign launch = operation != OP_UPDATE_READ && read_pick == '0 && queue_valid;

    always_comb begin
      base_pending = '0;
      base_value = queue_value;
      if (match_operation) begin
        base_pending = operation_pending;
        base_value = operation_value;
      end else if (match_queue) begin
        base_pending = queue_pending;
      end
      merged_pending = base_pending;
      merged_value = base_value;
      merged_pending[update_half] = 1'b1;
      if (!base_pending[update_half] || update_new < base_value[update_half]) begin
        merged_value[update_half] = update_new;
      end
    end

    // OPERATION REGISTER
    always_ff @(posedge clk) begin
      if (rst) begin
        operation <= OP_NONE;
      end else if (operation == OP_UPDATE_READ) begin
        operation <= OP_UPDATE_WRITE;
      end else if (read_pick != '0) begin
        operation <= OP_READ;
      end else if (queue_valid) begin
        operation <= OP_UPDATE_READ;
      end else begin
        operation <= OP_NONE;
      end
    end

    always_ff @(posedge clk) begin
      if (operation == OP_UPDATE_READ) begin
        if (accept && match_operation) begin
          operation_pending <= merged_pending;
          operation_value <= merged_value;
        end
      end else if (read_pick != '0) begin
        for (int k = 0; k < PIPES; k++) begin
          if (read_pick[k]) begin
            operation_addr <= {read_frame[k][0], read_slot[k][9:3]};
            operation_pipe <= k[1:0];
            operation_half <= read_slot[k][2];
            operation_tag <= read_frame[k][3:0];
          end
        end
      end else if (queue_valid) begin
        operation_addr <= queue_addr;
        operation_tag <= queue_tag;
        operation_pending <= accept && match_queue ? merged_pending : queue_pending;
        operation_value <= accept && match_queue ? merged_value : queue_value;
      end
    end

    // QUEUED WORD
    always_ff @(posedge clk) begin
      if (rst) begin
        queue_valid <= 1'b0;
      end else if (accept && !match_operation && !launch) begin
        queue_valid <= 1'b1;
      end else if (launch) begin
        queue_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && !match_operation && !launch) begin
        queue_addr <= update_addr;
        queue_tag <= update_tag;
        queue_pending <= merged_pending;
        queue_value <= merged_value;
      end
    end

    // RAM PORT
    always_comb begin
      for (int h = 0; h < 2; h++) begin
        if (operation_pending[h] && !(ram_rdata[16*h+12 +: 4] == operation_tag
                                      && ram_rdata[16*h +: 12] <= operation_value[h])) begin
          write_word[16*h +: 16] = {operation_tag, operation_value[h]};
        end else begin
          write_word[16*h +: 16] = ram_rdata[16*h +: 16];
        end
      end
    end

    assign ram_ce = clearing || operation != OP_NONE;
    assign ram_we = clearing || operation == OP_UPDATE_WRITE;
    assign ram_addr = clearing ? clear_address : operation_addr;
    assign ram_wdata = clearing ? CLEAR_WORD : write_word;

    beta_ram u_ram (
      .clk  (clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata)
    );

    // READ RETURN
    always_ff @(posedge clk) begin
      if (rst) begin
        return_valid <= 1'b0;
      end else begin
        return_valid <= operation == OP_READ;
      end
    end

    always_ff @(posedge clk) begin
      return_pipe <= operation_pipe;
      return_half <= operation_half;
      return_tag <= operation_tag;
    end

    assign return_word = return_half ? ram_rdata[31:16] : ram_rdata[15:0];
    assign return_value[r] = return_word[15:12] == return_tag ? return_word[11:0] : G_INFINITE;

    always_comb begin
      for (int k = 0; k < PIPES; k++) begin
        return_pipe_hit[r][k] = return_valid && return_pipe == k[1:0];
      end
    end

    assign ram_busy[r] = queue_valid || operation == OP_UPDATE_READ || operation == OP_UPDATE_WRITE;

    // RULES
    assert property (@(posedge clk) disable iff (rst) clearing |-> read_request == '0 && update_request == '0);
    assert property (@(posedge clk) disable iff (rst)
                     accept && match_operation |-> operation_tag == update_tag);
    assert property (@(posedge clk) disable iff (rst)
                     accept && match_queue |-> queue_tag == update_tag);
  end

  // GRANTS AND READ DATA OF THE PIPES
  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      read_grant[k] = 1'b0;
      update_ready[k] = 1'b0;
      for (int r = 0; r < BETA_RAMS; r++) begin
        read_grant[k] = read_grant[k] | read_granted[r][k];
        update_ready[k] = update_ready[k] | update_taken[r][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIPES; k++) begin
      if (rst) begin
        read_rvalid[k] <= 1'b0;
      end else begin
        read_rvalid[k] <= 1'b0;
        for (int r = 0; r < BETA_RAMS; r++) begin
          if (return_pipe_hit[r][k]) begin
            read_rvalid[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIPES; k++) begin
      for (int r = 0; r < BETA_RAMS; r++) begin
        if (return_pipe_hit[r][k]) begin
          read_value[k] <= return_value[r];
        end
      end
    end
  end

  assign idle = ram_busy == '0;

endmodule
