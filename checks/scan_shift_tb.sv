`timescale 1ns/1ps

module scan_shift_tb;

  // PORTS
  // Both clocks run at the shift period together, because no chain mixes them.
  logic          clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [7:0]    arc_ready;
  logic [1:0]    tok_valid;
  logic [127:0]  tok_data;
  logic [3:0]    axi_awid;
  logic [31:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_awvalid;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_wvalid;
  logic          axi_bready;
  logic          cfg_ack;
  logic          cfg_err;
  logic [31:0]   cfg_rdata;

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  pomelo dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .arc_valid   (8'd0),
    .arc_ready   (arc_ready),
    .arc_data    (768'd0),
    .tok_valid   (tok_valid),
    .tok_ready   (2'b00),
    .tok_data    (tok_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (1'b0),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (1'b0),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .axi_bvalid  (1'b0),
    .axi_bready  (axi_bready),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // A random bit enters every chain each cycle. Each line of the dump holds the scan_out
  // seen after the last edge, then the scan_in that the next edge takes, so a chain of L
  // flops shows a bit L lines after it went in.
  int    cycles;
  int    seed;
  int    dump;
  string path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dump=%s", path)) path = "scan_shift.txt";
    dump = $fopen(path, "w");
    if (dump == 0) $fatal(1, "cannot write %s", path);
    void'($urandom(seed));
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 16'($urandom());
      $fwrite(dump, "%b %b\n", scan_out, scan_in);
    end
    $fclose(dump);
    $finish;
  end

endmodule
