`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 8;
  localparam int RESET_CLK_CYCLES = 32;    // core reset, also longer than 4 cfg_clk cycles
  localparam int RESET_CFG_CYCLES = 4;     // configuration reset, also longer than 8 clk cycles
  localparam int QUIET_CYCLES = 400;       // covers the 288 cycles of initialisation
  localparam int TRAFFIC_CYCLES = 1200;

  // PORTS
  logic                clk = 1'b0;
  logic                cfg_clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                cfg_rst_n = 1'b0;
  logic [LANES-1:0]    arc_valid = '0;
  logic [LANES-1:0]    arc_ready;
  logic [96*LANES-1:0] arc_data = '0;
  logic [1:0]          tok_valid;
  logic [1:0]          tok_ready = 2'b00;
  logic [127:0]        tok_data;
  logic [3:0]          axi_awid;
  logic [31:0]         axi_awaddr;
  logic [7:0]          axi_awlen;
  logic [2:0]          axi_awsize;
  logic [1:0]          axi_awburst;
  logic [3:0]          axi_awcache;
  logic [2:0]          axi_awprot;
  logic                axi_awvalid;
  logic                axi_awready = 1'b0;
  logic [255:0]        axi_wdata;
  logic [31:0]         axi_wstrb;
  logic                axi_wlast;
  logic                axi_wvalid;
  logic                axi_wready = 1'b0;
  logic [3:0]          axi_bid = '0;
  logic [1:0]          axi_bresp = '0;
  logic                axi_bvalid = 1'b0;
  logic                axi_bready;
  logic                cfg_req = 1'b0;
  logic                cfg_we = 1'b0;
  logic [11:0]         cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  logic                cfg_ack;
  logic                cfg_err;
  logic [31:0]         cfg_rdata;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  always #0.476 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  pomelo #(
    .LANES (LANES)
  ) dut (.*);

  // UNKNOWN CONTROL OUTPUTS
  // tok_data, axi_awaddr, axi_wdata and cfg_rdata may be unknown while their valid is low.
  int unsigned clk_cycle = 0;
  int unsigned cfg_cycle = 0;
  int unsigned misses = 0;
  int unsigned unknown_cycles [string];
  bit          core_watch = 0;
  bit          cfg_watch = 0;

  task automatic watch(input string name, input bit unknown, input string cycle, input string value);
    if (!unknown) return;
    if (!unknown_cycles.exists(name)) unknown_cycles[name] = 0;
    unknown_cycles[name]++;
    misses++;
    if (unknown_cycles[name] == 1) $display("MISS %s: %s is %s", cycle, name, value);
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      string cycle;
      clk_cycle++;
      cycle = $sformatf("clk cycle %0d", clk_cycle);
      watch("arc_ready", $isunknown(arc_ready), cycle, $sformatf("%b", arc_ready));
      watch("tok_valid", $isunknown(tok_valid), cycle, $sformatf("%b", tok_valid));
      watch("axi_awvalid", $isunknown(axi_awvalid), cycle, $sformatf("%b", axi_awvalid));
      watch("axi_wvalid", $isunknown(axi_wvalid), cycle, $sformatf("%b", axi_wvalid));
      watch("axi_wlast", $isunknown(axi_wlast), cycle, $sformatf("%b", axi_wlast));
      watch("axi_bready", $isunknown(axi_bready), cycle, $sformatf("%b", axi_bready));
      watch("scan_out", $isunknown(scan_out), cycle, $sformatf("%h", scan_out));
      watch("fixed AXI fields", $isunknown({axi_awid, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
                                            axi_wstrb}), cycle, "unknown");
      for (int j = 0; j < 2; j++)
        watch("tok_data with tok_valid", tok_valid[j] === 1'b1 && $isunknown(tok_data[64 * j +: 64]), cycle,
              $sformatf("%h on port %0d", tok_data[64 * j +: 64], j));
      watch("axi_awaddr with axi_awvalid", axi_awvalid === 1'b1 && $isunknown(axi_awaddr), cycle,
            $sformatf("%h", axi_awaddr));
      watch("axi_wdata with axi_wvalid", axi_wvalid === 1'b1 && $isunknown(axi_wdata), cycle, "unknown");
    end
  end

  // TRAFFIC SEEN
  int unsigned arcs_taken = 0;
  int unsigned tokens_taken = 0;
  int unsigned answers = 0;

  always @(posedge clk) begin
    arcs_taken += $countones(arc_valid & arc_ready);
    tokens_taken += $countones(tok_valid & tok_ready);
  end

  always @(negedge cfg_clk) begin
    if (cfg_watch) begin
      string cycle;
      cfg_cycle++;
      cycle = $sformatf("cfg_clk cycle %0d", cfg_cycle);
      watch("cfg_ack", $isunknown(cfg_ack), cycle, $sformatf("%b", cfg_ack));
      watch("cfg_err", $isunknown(cfg_err), cycle, $sformatf("%b", cfg_err));
      watch("cfg_rdata with cfg_ack", cfg_ack === 1'b1 && $isunknown(cfg_rdata), cycle, $sformatf("%h", cfg_rdata));
    end
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    for (int i = 0; i < 200 && cfg_ack !== 1'b1; i++) @(negedge cfg_clk);
    if (cfg_ack !== 1'b1) watch("cfg_ack missing", 1, $sformatf("cfg_clk cycle %0d", cfg_cycle),
                                $sformatf("low for address %h", address));
    if (cfg_ack === 1'b1 && cfg_err === 1'b0) answers++;
    cfg_req = 1'b0;
    for (int i = 0; i < 200 && cfg_ack !== 1'b0; i++) @(negedge cfg_clk);
  endtask

  // ARC TRAFFIC
  // Two arcs and an end-of-frame marker on every lane. The arcs leave slot 0 of frame 0 with
  // small costs, so they survive the lane beam and insert.
  task automatic send_arcs();
    logic [95:0] words [3];
    for (int lane = 0; lane < LANES; lane++) begin
      words[0] = {10'd0, 16'd0, 20'(100 + 2 * lane), 16'd3, 16'd5, 16'(lane), 2'b00};
      words[1] = {10'd0, 16'd0, 20'(101 + 2 * lane), 16'd4, 16'd6, 16'(lane), 2'b00};
      words[2] = 96'd1;
      fork
        automatic int index = lane;
        automatic logic [95:0] word [3] = words;
        begin
          foreach (word[k]) begin
            @(negedge clk);
            arc_valid[index] = 1'b1;
            arc_data[96 * index +: 96] = word[k];
            @(posedge clk);
            while (arc_ready[index] !== 1'b1) @(posedge clk);
            @(negedge clk);
            arc_valid[index] = 1'b0;
          end
        end
      join_none
    end
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_watch = 1;
      end
      begin
        repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_watch = 1;
      end
    join

    repeat (QUIET_CYCLES) @(posedge clk);
    $display("quiet inputs: %0d clk cycles after reset, %0d misses", clk_cycle, misses);

    // A little traffic: registers, a start, one frame of arcs and the token output with
    // tok_ready toggling on port 1. The ready inputs were low while the inputs were quiet, so
    // a valid register that missed its reset would have held its unknown.
    tok_ready = 2'b11;
    axi_awready = 1'b1;
    axi_wready = 1'b1;
    access(0, 12'h000, 32'h0);
    access(1, 12'h028, 32'h0000_0000);
    access(1, 12'h02C, 32'h0000_0800);
    access(1, 12'h004, 32'h1);
    repeat (320) @(posedge clk);
    send_arcs();
    fork
      repeat (TRAFFIC_CYCLES) begin
        @(negedge clk);
        tok_ready[1] = ~tok_ready[1];
      end
      begin
        repeat (TRAFFIC_CYCLES / 10) @(posedge cfg_clk);
        access(0, 12'h008, 32'h0);
        access(0, 12'h00C, 32'h0);
        access(0, 12'h044, 32'h0);
      end
    join
    $display("with traffic: %0d clk cycles after reset, %0d misses, %0d arcs and %0d token words taken, %0d register answers",
             clk_cycle, misses, arcs_taken, tokens_taken, answers);

    if (misses == 0) begin
      $display("CHECK reset_x PASS no unknown control output in %0d clk and %0d cfg_clk cycles after reset",
               clk_cycle, cfg_cycle);
    end else begin
      automatic string outputs = "";
      foreach (unknown_cycles[name]) outputs = {outputs, $sformatf(", %s in %0d", name, unknown_cycles[name])};
      $display("CHECK reset_x FAIL unknown cycles after reset (of %0d clk and %0d cfg_clk)%s",
               clk_cycle, cfg_cycle, outputs);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
