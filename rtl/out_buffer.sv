// Two-entry output buffer: registered valid and data, ready drives the enable directly.
module out_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,         // registered: room for one more word
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;

  // The second entry is filled only while the first waits, so it is empty whenever the
  // buffer can take a word, and in_ready is its inverted valid register.
  assign in_ready = ~spare_valid;
  assign push = in_valid & in_ready;
  assign advance = ~out_valid | out_ready;

  // PRESENTED WORD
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

  // SPARE WORD
  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else if (advance) begin
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push & ~advance) begin
      spare_data <= in_data;
    end
  end

  // RULES
  assert property (@(posedge clk) disable iff (rst) out_valid & ~out_ready |=> out_valid & $stable(out_data));

endmodule
