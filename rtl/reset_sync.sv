// Reset synchroniser: an active-low port reset becomes an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic port_low;
  logic held;

  sync_cell u_sync (
    .clk (clk),
    .d   (~rst_n),
    .q   (port_low)
  );

  // one more stage, so the reset tree starts at a plain register
  always_ff @(posedge clk) begin
    held <= port_low;
  end

  assign rst = held;

endmodule
