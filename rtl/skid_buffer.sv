// Two-entry skid buffer behind a registered ready, with a registered output entry.
module skid_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,           // ready may rise only while enabled
  input  logic             in_valid,
  output logic             in_ready,         // register output
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,        // register output
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data          // register output
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;

  assign push = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // SPARE ENTRY
  // The spare takes a transfer only while the output entry waits, and ready is high only
  // while the spare will be empty after this edge, so a transfer in the cycle after ready
  // falls still finds room. The output entry's ready comes late in the cycle from the
  // lane's grant, so it enters last.
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      spare_valid <= ~advance & (spare_valid | push);
      in_ready <= enable & (advance | ~(spare_valid | push));
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~advance) begin
      spare_data <= in_data;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && spare_valid));

endmodule
