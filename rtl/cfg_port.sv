// Configuration side of the register port on cfg_clk.
module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // CROSSING TO THE CORE
  output logic        req_x,
  output logic        we_x,
  output logic [9:0]  addr_x,
  output logic [31:0] wdata_x,
  input  logic        ack_x,              // raw, synchronised here
  input  logic [31:0] rdata_x,
  input  logic        err_x,
  input  logic        core_in_reset_x     // raw, synchronised here
);

  logic request;          // cfg_req at the port register
  logic [2:0] low_history; // cfg_req low in the last reset cycles
  logic armed;            // cfg_req seen low since the reset ended
  logic acknowledge;      // ack_x in the cfg_clk domain
  logic core_in_reset;    // core_in_reset_x in the cfg_clk domain
  logic begin_access;

  // SYNCHRONISERS
  sync_cell u_sync_ack (
    .clk (cfg_clk),
    .d   (ack_x),
    .q   (acknowledge)
  );

  sync_cell u_sync_core_reset (
    .clk (cfg_clk),
    .d   (core_in_reset_x),
    .q   (core_in_reset)
  );

  // PORT REQUEST
  // The request is sampled in reset too. The reset synchroniser ends the reset
  // three cycles after the port, so a request that was low in any of the last
  // four reset cycles counts as raised after the reset; one high through all of
  // them was held across the reset and is not answered.
  always_ff @(posedge cfg_clk) begin
    request <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      low_history <= {low_history[1:0], ~request};
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      armed <= ~request | (|low_history);
    end else if (~request) begin
      armed <= 1'b1;
    end
  end

  // A new access waits for the acknowledge of the previous one to fall.
  assign begin_access = armed & request & ~req_x & ~cfg_ack & ~acknowledge;

  // REQUEST TO THE CORE
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      req_x <= 1'b0;
    end else if (begin_access & ~core_in_reset) begin
      req_x <= 1'b1;
    end else if (core_in_reset | acknowledge) begin
      req_x <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (begin_access) begin
      we_x <= cfg_we;
      addr_x <= cfg_addr[11:2];
      wdata_x <= cfg_wdata;
    end
  end

  // ANSWER
  // An access that meets a core reset, waiting or new, is answered with an error.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else if ((begin_access | req_x) & core_in_reset) begin
      cfg_ack <= 1'b1;
      cfg_err <= 1'b1;
    end else if (req_x & acknowledge) begin
      cfg_ack <= 1'b1;
      cfg_err <= err_x;
    end else if (~request) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if ((begin_access | req_x) & core_in_reset) begin
      cfg_rdata <= '0;
    end else if (req_x & acknowledge) begin
      cfg_rdata <= rdata_x;
    end
  end

  // RULES
  assert property (@(posedge cfg_clk) disable iff (cfg_rst) ~(cfg_ack & req_x));
  assert property (@(posedge cfg_clk) disable iff (cfg_rst) cfg_ack & request |=> cfg_ack);

endmodule
