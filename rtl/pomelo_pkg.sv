// Shared sizes, field positions and codes of the Pomelo-WFST decoder.
package pomelo_pkg;

  // SIZES
  localparam int BANKS = 16;
  localparam int CLUSTERS = 8;
  localparam int PIPES = 4;
  localparam int ROWS = 64;
  localparam int LINK_RAMS = 3;
  localparam int BETA_RAMS = 4;
  localparam int DIR_FRAMES = 32;

  // POINTERS
  localparam logic [12:0] NULL_PTR = 13'h1fff;
  localparam logic [9:0] NULL_ADDR = 10'h3ff;

  // REQUEST KINDS
  localparam logic [1:0] KIND_INSERT = 2'd0;
  localparam logic [1:0] KIND_RETIRE = 2'd1;
  localparam logic [1:0] KIND_HOLD_READ = 2'd2;
  localparam logic [1:0] KIND_LIST_WRITE = 2'd3;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_CREATED = 2'd0;
  localparam logic [1:0] STATUS_UPDATED = 2'd1;
  localparam logic [1:0] STATUS_COLLISION = 2'd2;
  localparam logic [1:0] STATUS_NO_LINK = 2'd3;

  // REQUESTER IDS
  localparam logic [3:0] ID_STREAMER = 4'd8;
  localparam logic [3:0] ID_PIPE = 4'd9;

  // PASS FRAME MODES
  localparam logic [1:0] MODE_INNER = 2'd0;
  localparam logic [1:0] MODE_WINDOW_END = 2'd1;
  localparam logic [1:0] MODE_FINAL_END = 2'd2;

  // G VALUES
  localparam logic [11:0] G_INFINITE = 12'hfff;

  // TOKEN ENTRY FIELDS
  function automatic logic [1:0] entry_tag(input logic [63:0] entry);
    return entry[63:62];
  endfunction

  function automatic logic [19:0] entry_state(input logic [63:0] entry);
    return entry[61:42];
  endfunction

  function automatic logic [15:0] entry_cost(input logic [63:0] entry);
    return entry[41:26];
  endfunction

  function automatic logic [12:0] entry_head(input logic [63:0] entry);
    return entry[25:13];
  endfunction

  function automatic logic [12:0] entry_tail(input logic [63:0] entry);
    return entry[12:0];
  endfunction

  // LINK WORD FIELDS
  function automatic logic [9:0] link_source(input logic [63:0] link);
    return link[63:54];
  endfunction

  function automatic logic [9:0] link_destination(input logic [63:0] link);
    return link[53:44];
  endfunction

  function automatic logic [12:0] link_next(input logic [63:0] link);
    return link[43:31];
  endfunction

  function automatic logic [14:0] link_cost(input logic [63:0] link);
    return link[30:16];
  endfunction

  function automatic logic [15:0] link_label(input logic [63:0] link);
    return link[15:0];
  endfunction

  // INSERT REQUEST FIELDS
  function automatic logic [19:0] request_state(input logic [63:0] request);
    return request[63:44];
  endfunction

  function automatic logic [15:0] request_cost(input logic [63:0] request);
    return request[43:28];
  endfunction

  function automatic logic [9:0] request_source(input logic [63:0] request);
    return request[27:18];
  endfunction

  function automatic logic [15:0] request_label(input logic [63:0] request);
    return request[17:2];
  endfunction

  // STATE HASH
  function automatic logic [9:0] hash_slot(input logic [19:0] state, input logic [25:0] seed,
                                           input logic [2:0] probe);
    logic [19:0] x;
    logic [3:0] bank;
    logic [5:0] row;
    x = state ^ seed[19:0];
    bank = x[3:0] ^ x[7:4] ^ x[11:8] ^ x[15:12] ^ x[19:16];
    row = x[9:4] ^ x[15:10] ^ {2'b00, x[19:16]} ^ seed[25:20];
    row = row + {3'b000, probe};
    return {bank, row};
  endfunction

endpackage
