`timescale 1ns/1ps

package pomelo_tb_pkg;

`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 8;
`endif

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_FRAME          = 12'h00C;
  localparam logic [11:0] REG_START_STATE    = 12'h010;
  localparam logic [11:0] REG_HASH_SEED      = 12'h014;
  localparam logic [11:0] REG_LANE_BEAM      = 12'h018;
  localparam logic [11:0] REG_FRAME_BEAM     = 12'h01C;
  localparam logic [11:0] REG_LATTICE_BEAM   = 12'h020;
  localparam logic [11:0] REG_TOKEN_CAP      = 12'h024;
  localparam logic [11:0] REG_RING_BASE      = 12'h028;
  localparam logic [11:0] REG_RING_SIZE      = 12'h02C;
  localparam logic [11:0] REG_RING_WPTR      = 12'h030;
  localparam logic [11:0] REG_RING_RPTR      = 12'h034;
  localparam logic [11:0] REG_LOST_LINKS     = 12'h038;
  localparam logic [11:0] REG_DROPPED_ARCS   = 12'h03C;
  localparam logic [11:0] REG_SPILL_ERR_ADDR = 12'h040;
  localparam logic [11:0] REG_ARCS           = 12'h044;
  localparam logic [11:0] REG_PASSES         = 12'h048;
  localparam logic [11:0] REG_FREE_LINKS     = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h504D_0100;

  localparam logic [31:0] CTRL_START          = 32'h1;
  localparam logic [31:0] CTRL_FINISH         = 32'h2;
  localparam logic [31:0] CTRL_CLEAR_ERR      = 32'h4;
  localparam logic [31:0] CTRL_CLEAR_OVERFLOW = 32'h8;

  localparam int STATUS_INIT           = 0;
  localparam int STATUS_BUSY           = 1;
  localparam int STATUS_PASS           = 2;
  localparam int STATUS_SPILL_ERR      = 3;
  localparam int STATUS_OVERFLOW       = 4;
  localparam int STATUS_DONE           = 5;
  localparam int STATUS_FINISH_PENDING = 6;
  localparam int STATUS_SWAP_HELD      = 7;

  localparam int LINKS_TOTAL = 6144;
  localparam int INIT_CYCLES = 288;
  localparam int RESTART_CYCLES = 8;    // from the later of START and the last response to arc_ready, past INIT_CYCLES

  // RESET VALUES
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    bit          writable;
  } register_t;

  localparam int REGISTER_COUNT = 18;

  function automatic register_t register_entry(int index);
    register_t table_row[REGISTER_COUNT] = '{
      '{REG_ID,             32'hFFFF_FFFF, ID_VALUE,     1'b0},
      '{REG_STATUS,         32'h0000_00FF, 32'h0,        1'b0},
      '{REG_FRAME,          32'h0000_FFFF, 32'h0,        1'b0},
      '{REG_START_STATE,    32'h000F_FFFF, 32'h0,        1'b1},
      '{REG_HASH_SEED,      32'h03FF_FFFF, 32'h0,        1'b1},
      '{REG_LANE_BEAM,      32'h0000_7FFF, 32'h0800,     1'b1},
      '{REG_FRAME_BEAM,     32'h0000_FFFF, 32'h0200,     1'b1},
      '{REG_LATTICE_BEAM,   32'h0000_07FF, 32'h0100,     1'b1},
      '{REG_TOKEN_CAP,      32'h000F_07FF, 32'h0004_0040, 1'b1},
      '{REG_RING_BASE,      32'hFFFF_FE00, 32'h0,        1'b1},
      '{REG_RING_SIZE,      32'hFFFF_FE00, 32'h0,        1'b1},
      '{REG_RING_WPTR,      32'hFFFF_FFFF, 32'h0,        1'b0},
      '{REG_RING_RPTR,      32'hFFFF_FE00, 32'h0,        1'b1},
      '{REG_LOST_LINKS,     32'hFFFF_FFFF, 32'h0,        1'b0},
      '{REG_DROPPED_ARCS,   32'hFFFF_FFFF, 32'h0,        1'b0},
      '{REG_SPILL_ERR_ADDR, 32'hFFFF_FFFF, 32'h0,        1'b0},
      '{REG_ARCS,           32'hFFFF_FFFF, 32'h0,        1'b0},
      '{REG_PASSES,         32'hFFFF_FFFF, 32'h0,        1'b0}
    };
    return table_row[index];
  endfunction

  // FAILURE REPORTING
  int unsigned failures = 0;
  int unsigned failure_print_limit = 40;

  function automatic void fail(string text);
    failures++;
    if (failures <= failure_print_limit)
      $display("FAIL %t: %s", $realtime, text);
    else if (failures == failure_print_limit + 1)
      $display("FAIL %t: further failures are counted but not printed", $realtime);
  endfunction

  function automatic void note(string text);
    $display("NOTE %t: %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // TOKEN HASH
  function automatic logic [3:0] hash_bank(logic [19:0] state, logic [25:0] seed);
    logic [19:0] x;
    x = state ^ seed[19:0];
    return x[3:0] ^ x[7:4] ^ x[11:8] ^ x[15:12] ^ x[19:16];
  endfunction

  function automatic logic [5:0] hash_row(logic [19:0] state, logic [25:0] seed);
    logic [19:0] x;
    x = state ^ seed[19:0];
    return x[9:4] ^ x[15:10] ^ {2'b00, x[19:16]} ^ seed[25:20];
  endfunction

  // Probe number of a slot within the state's sequence, or -1 outside it.
  function automatic int probe_of(logic [9:0] slot, logic [19:0] state, logic [25:0] seed);
    logic [5:0] row0;
    logic [5:0] distance;
    if (slot[9:6] != hash_bank(state, seed))
      return -1;
    row0 = hash_row(state, seed);
    distance = slot[5:0] - row0;
    return (distance < 8) ? int'(distance) : -1;
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] a, logic [15:0] b, logic [15:0] c);
    logic [17:0] sum;
    sum = a + b + c;
    return (sum > 18'hFFFF) ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic real percent(longint unsigned part, longint unsigned whole);
    return (whole == 0) ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

endpackage
