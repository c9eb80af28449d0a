`timescale 1ns/1ps

module cfg_host
  import pomelo_tb_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_err,
  input  logic [31:0] cfg_rdata
);

  int unsigned timeout_cycles  = 2000;
  int unsigned accesses        = 0;
  int unsigned last_ack_cycles = 0;  // request to acknowledge, cfg_clk cycles
  bit          monitor_on      = 0;
  longint unsigned cycle       = 0;

  initial begin
    cfg_req   = 1'b0;
    cfg_we    = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
  end

  // PORT OWNERSHIP
  // Accesses queue for one server process, which keeps the port fair and
  // keeps the handshake code in one place. A test that drives the phases
  // itself takes the port with acquire().
  typedef struct {
    bit          we;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t    requests[$];
  int unsigned requested = 0;
  int unsigned served    = 0;
  bit          serving   = 0;
  bit          raw_owner = 0;
  logic [31:0] answer_data  [int unsigned];
  bit          answer_error [int unsigned];

  task automatic acquire();
    wait (requests.size() == 0 && !serving && !raw_owner);
    raw_owner = 1;
  endtask

  task automatic release_port();
    raw_owner = 0;
  endtask

  // HANDSHAKE PHASES
  task automatic raise(input bit we, input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_req   <= 1'b1;
    cfg_we    <= we;
    cfg_addr  <= address;
    cfg_wdata <= data;
  endtask

  // Drive the request at the current edge, for a request that must rise in
  // the cycle that a reset ends.
  task automatic raise_now(input bit we, input logic [11:0] address, input logic [31:0] data);
    cfg_req   <= 1'b1;
    cfg_we    <= we;
    cfg_addr  <= address;
    cfg_wdata <= data;
  endtask

  task automatic wait_ack(input int unsigned cycles, output bit seen, output logic [31:0] data, output bit error);
    seen  = 0;
    data  = '0;
    error = 0;
    for (int unsigned i = 0; i < cycles && !seen; i++) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        seen  = 1;
        data  = cfg_rdata;
        error = cfg_err;
        last_ack_cycles = i + 1;
      end
    end
  endtask

  task automatic lower();
    cfg_req <= 1'b0;
  endtask

  task automatic wait_ack_low(input int unsigned cycles, output bit seen_low);
    seen_low = 0;
    for (int unsigned i = 0; i < cycles && !seen_low; i++) begin
      @(posedge cfg_clk);
      if (!cfg_ack)
        seen_low = 1;
    end
  endtask

  // COMPLETE ACCESSES
  task automatic access(input bit we, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    int unsigned number;
    number = requested;
    requested++;
    requests.push_back('{we: we, address: address, data: wdata});
    wait (served > number);
    rdata = answer_data[number];
    error = answer_error[number];
    answer_data.delete(number);
    answer_error.delete(number);
  endtask

  initial forever begin
    request_t    request;
    logic [31:0] rdata;
    bit          error;
    bit          seen;
    bit          seen_low;
    wait (requests.size() > 0 && !raw_owner);
    serving = 1;
    request = requests.pop_front();
    raise(request.we, request.address, request.data);
    wait_ack(timeout_cycles, seen, rdata, error);
    if (!seen) begin
      fail($sformatf("register %s of 0x%03h: no cfg_ack in %0d cfg_clk cycles", request.we ? "write" : "read",
                     request.address, timeout_cycles));
      error = 1;
    end
    lower();
    wait_ack_low(timeout_cycles, seen_low);
    if (!seen_low)
      fail($sformatf("register access to 0x%03h: cfg_ack stays high after cfg_req fell", request.address));
    answer_data[served]  = rdata;
    answer_error[served] = error;
    accesses++;
    served++;
    serving = 0;
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h answered with cfg_err", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h answered with cfg_err", address));
  endtask

  // PROTOCOL MONITOR
  logic        ack_seen;
  logic        req_seen;
  logic [31:0] rdata_seen;
  logic        err_seen;

  always @(posedge cfg_clk) begin
    cycle++;
    if (monitor_on && cfg_rst_n) begin
      if (cfg_ack && !ack_seen && !req_seen)
        fail("cfg_ack rose while cfg_req was low");
      if (cfg_ack && ack_seen && (cfg_rdata !== rdata_seen || cfg_err !== err_seen))
        fail($sformatf("cfg_rdata or cfg_err changed while cfg_ack was high (0x%08h/%0b to 0x%08h/%0b)",
                       rdata_seen, err_seen, cfg_rdata, cfg_err));
      if (!cfg_ack && ack_seen && req_seen)
        fail("cfg_ack fell while cfg_req was still high");
    end
    ack_seen   <= cfg_ack;
    req_seen   <= cfg_req;
    rdata_seen <= cfg_rdata;
    err_seen   <= cfg_err;
  end

endmodule
