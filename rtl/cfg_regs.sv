// Core-side register file, counters and the core half of the register crossing.
module cfg_regs
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // CROSSING FROM THE CONFIGURATION SIDE
  input  logic                 req_x,            // raw, synchronised here
  input  logic                 we_x,
  input  logic [9:0]           addr_x,           // word address
  input  logic [31:0]          wdata_x,
  output logic                 ack_x,
  output logic [31:0]          rdata_x,
  output logic                 err_x,

  // CONFIGURATION
  output logic [19:0]          start_state,
  output logic [25:0]          hash_seed,
  output logic [14:0]          lane_beam,
  output logic [15:0]          frame_beam,
  output logic [10:0]          lattice_beam,
  output logic [10:0]          token_cap,
  output logic [3:0]           cap_shift,
  output logic [31:0]          ring_base,
  output logic [31:0]          ring_size,
  output logic [31:0]          ring_rptr,
  output logic                 start,
  output logic                 finish,
  output logic                 clear_error,

  // STATUS
  input  logic                 init_busy,
  input  logic                 busy,
  input  logic                 pass_running,
  input  logic                 spill_error,
  input  logic                 done,
  input  logic                 finish_pending,
  input  logic                 swap_held,
  input  logic [15:0]          frame,
  input  logic [31:0]          ring_wptr,
  input  logic [31:0]          spill_error_addr,
  input  logic [12:0]          free_links,

  // COUNTER EVENTS
  input  logic [LANES-1:0]     arc_accepted,
  input  logic [LANES-1:0]     arc_dropped,
  input  logic [BANKS-1:0]     station_lost_link,
  input  logic                 spill_lost_link,
  input  logic                 pass_done
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_FRAME = 10'd3;
  localparam logic [9:0] ADDR_START_STATE = 10'd4;
  localparam logic [9:0] ADDR_HASH_SEED = 10'd5;
  localparam logic [9:0] ADDR_LANE_BEAM = 10'd6;
  localparam logic [9:0] ADDR_FRAME_BEAM = 10'd7;
  localparam logic [9:0] ADDR_LATTICE_BEAM = 10'd8;
  localparam logic [9:0] ADDR_TOKEN_CAP = 10'd9;
  localparam logic [9:0] ADDR_RING_BASE = 10'd10;
  localparam logic [9:0] ADDR_RING_SIZE = 10'd11;
  localparam logic [9:0] ADDR_RING_WPTR = 10'd12;
  localparam logic [9:0] ADDR_RING_RPTR = 10'd13;
  localparam logic [9:0] ADDR_LOST_LINKS = 10'd14;
  localparam logic [9:0] ADDR_DROPPED_ARCS = 10'd15;
  localparam logic [9:0] ADDR_SPILL_ERR_ADDR = 10'd16;
  localparam logic [9:0] ADDR_ARCS = 10'd17;
  localparam logic [9:0] ADDR_PASSES = 10'd18;
  localparam logic [9:0] ADDR_FREE_LINKS = 10'd19;

  localparam logic [31:0] BLOCK_ID = 32'h504d_0100;

  logic        request;             // req_x in the core domain
  logic        armed;               // request seen low since reset
  logic        capture;
  logic        access;              // the held access acts in this cycle
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        writing;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_word;

  logic [22:0] ring_base_field;
  logic [22:0] ring_size_field;
  logic [22:0] ring_rptr_field;
  logic        overflow;

  logic [LANES-1:0] accepted_events;
  logic [LANES-1:0] dropped_events;
  logic [BANKS:0]   lost_events;
  logic             pass_event;
  logic [31:0]      arcs;
  logic [31:0]      dropped_arcs;
  logic [31:0]      lost_links;
  logic [31:0]      passes;
  logic [4:0]       accepted_total;
  logic [4:0]       dropped_total;
  logic [5:0]       lost_total;
  logic [32:0]      dropped_sum;
  logic [32:0]      lost_sum;

  // REQUEST SYNCHRONISER
  sync_cell u_sync_request (
    .clk (clk),
    .d   (req_x),
    .q   (request)
  );

  // HANDSHAKE
  // After a core reset the request must be seen low once, so an access that was in
  // flight across the reset is not carried out a second time.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (~request) begin
      armed <= 1'b1;
    end
  end

  assign capture = armed & request & ~ack_x & ~access;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_x <= 1'b0;
    end else if (access) begin
      ack_x <= 1'b1;
    end else if (~request) begin
      ack_x <= 1'b0;
    end
  end

  // Write flag, address and data are stable while the request is high, and only the
  // synchronised request enables their capture.
  always_ff @(posedge clk) begin
    if (capture) begin
      held_we <= we_x;
      held_addr <= addr_x;
      held_wdata <= wdata_x;
    end
  end

  // DECODE
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_word = '0;
    case (held_addr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_word = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_word = '0;
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_word = {24'd0, swap_held, finish_pending, done, overflow, spill_error, pass_running,
                     busy, init_busy};
      end
      ADDR_FRAME: begin
        read_only = 1'b1;
        read_word = {16'd0, frame};
      end
      ADDR_START_STATE: begin
        read_word = {12'd0, start_state};
      end
      ADDR_HASH_SEED: begin
        read_word = {6'd0, hash_seed};
      end
      ADDR_LANE_BEAM: begin
        read_word = {17'd0, lane_beam};
      end
      ADDR_FRAME_BEAM: begin
        read_word = {16'd0, frame_beam};
      end
      ADDR_LATTICE_BEAM: begin
        read_word = {21'd0, lattice_beam};
      end
      ADDR_TOKEN_CAP: begin
        read_word = {12'd0, cap_shift, 5'd0, token_cap};
      end
      ADDR_RING_BASE: begin
        read_word = ring_base;
      end
      ADDR_RING_SIZE: begin
        read_word = ring_size;
      end
      ADDR_RING_WPTR: begin
        read_only = 1'b1;
        read_word = ring_wptr;
      end
      ADDR_RING_RPTR: begin
        read_word = ring_rptr;
      end
      ADDR_LOST_LINKS: begin
        read_only = 1'b1;
        read_word = lost_links;
      end
      ADDR_DROPPED_ARCS: begin
        read_only = 1'b1;
        read_word = dropped_arcs;
      end
      ADDR_SPILL_ERR_ADDR: begin
        read_only = 1'b1;
        read_word = spill_error_addr;
      end
      ADDR_ARCS: begin
        read_only = 1'b1;
        read_word = arcs;
      end
      ADDR_PASSES: begin
        read_only = 1'b1;
        read_word = passes;
      end
      ADDR_FREE_LINKS: begin
        read_only = 1'b1;
        read_word = {19'd0, free_links};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign writing = access & held_we & mapped & ~read_only;

  // ANSWER
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_x <= read_word;
      err_x <= ~mapped | (held_we & read_only);
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      start_state <= '0;
      hash_seed <= '0;
      lane_beam <= 15'h0800;
      frame_beam <= 16'h0200;
      lattice_beam <= 11'h100;
      token_cap <= 11'h040;
      cap_shift <= 4'd4;
      ring_base_field <= '0;
      ring_size_field <= '0;
      ring_rptr_field <= '0;
    end else if (writing) begin
      case (held_addr)
        ADDR_START_STATE: start_state <= held_wdata[19:0];
        ADDR_HASH_SEED: hash_seed <= held_wdata[25:0];
        ADDR_LANE_BEAM: lane_beam <= held_wdata[14:0];
        ADDR_FRAME_BEAM: frame_beam <= held_wdata[15:0];
        ADDR_LATTICE_BEAM: lattice_beam <= held_wdata[10:0];
        ADDR_TOKEN_CAP: begin
          token_cap <= held_wdata[10:0];
          cap_shift <= held_wdata[19:16];
        end
        ADDR_RING_BASE: ring_base_field <= held_wdata[31:9];
        ADDR_RING_SIZE: ring_size_field <= held_wdata[31:9];
        ADDR_RING_RPTR: ring_rptr_field <= held_wdata[31:9];
        default: begin
        end
      endcase
    end
  end

  assign ring_base = {ring_base_field, 9'd0};
  assign ring_size = {ring_size_field, 9'd0};
  assign ring_rptr = {ring_rptr_field, 9'd0};

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      finish <= 1'b0;
      clear_error <= 1'b0;
    end else begin
      start <= writing & (held_addr == ADDR_CTRL) & held_wdata[0];
      finish <= writing & (held_addr == ADDR_CTRL) & held_wdata[1];
      clear_error <= writing & (held_addr == ADDR_CTRL) & held_wdata[2];
    end
  end

  // STICKY OVERFLOW
  // A lost link in the cycle of CLEAR_OVERFLOW sets the flag again.
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (|lost_events[BANKS-1:0]) begin
      overflow <= 1'b1;
    end else if (writing & (held_addr == ADDR_CTRL) & held_wdata[3]) begin
      overflow <= 1'b0;
    end
  end

  // COUNTER EVENTS
  // The events come from all over the block, so they are registered before they are counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_events <= '0;
      dropped_events <= '0;
      lost_events <= '0;
      pass_event <= 1'b0;
    end else begin
      accepted_events <= arc_accepted;
      dropped_events <= arc_dropped;
      lost_events <= {spill_lost_link, station_lost_link};
      pass_event <= pass_done;
    end
  end

  always_comb begin
    accepted_total = '0;
    dropped_total = '0;
    for (int i = 0; i < LANES; i++) begin
      accepted_total = accepted_total + 5'(accepted_events[i]);
      dropped_total = dropped_total + 5'(dropped_events[i]);
    end
  end

  always_comb begin
    lost_total = '0;
    for (int i = 0; i <= BANKS; i++) begin
      lost_total = lost_total + 6'(lost_events[i]);
    end
  end

  assign dropped_sum = {1'b0, dropped_arcs} + 33'(dropped_total);
  assign lost_sum = {1'b0, lost_links} + 33'(lost_total);

  // COUNTERS
  // A carry out of a saturating counter sets every bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      arcs <= '0;
      dropped_arcs <= '0;
      lost_links <= '0;
      passes <= '0;
    end else begin
      arcs <= arcs + 32'(accepted_total);
      dropped_arcs <= dropped_sum[31:0] | {32{dropped_sum[32]}};
      lost_links <= lost_sum[31:0] | {32{lost_sum[32]}};
      passes <= passes + 32'(pass_event);
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (rst) ack_x & request |=> ack_x);
  assert property (@(posedge clk) disable iff (rst) capture |-> ~access);

endmodule
