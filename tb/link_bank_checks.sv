`timescale 1ns/1ps

module link_bank_checks #(
  parameter int SOURCES = 5
) (
  input logic               clk,
  input logic               rst,
  input logic               init_busy,
  input logic               oldest_valid,
  input logic [2:0]         oldest_source,
  input logic [SOURCES-1:0] pending,
  input logic [SOURCES-1:0] served
);

  logic [SOURCES-1:0] waiting;
  logic [SOURCES-1:0] waited;              // refused in the cycle before
  logic               cleared;             // reset or initialisation in the cycle before
  logic               kept;                // the recorded operation still waited in the cycle before
  logic [2:0]         kept_source;

  assign waiting = pending & ~served;

  always_ff @(posedge clk) begin
    waited <= waiting;
    cleared <= rst || init_busy;
    kept <= !rst && !init_busy && oldest_valid && waiting[oldest_source];
    kept_source <= oldest_source;
  end

  // OLDEST WAITING OPERATION
  // Every cycle is judged, with or without an insert, because the record steers the next
  // allocation as soon as its source asks again.
  assert property (@(posedge clk) disable iff (rst) cleared || (oldest_valid == |waited))
    else $error("oldest waiting operation: record %0b after a cycle in which operations %b waited",
                oldest_valid, waited);
  assert property (@(posedge clk) disable iff (rst) cleared || !oldest_valid || waited[oldest_source])
    else $error("oldest waiting operation: source %0d recorded, but only operations %b waited in the cycle before",
                oldest_source, waited);
  assert property (@(posedge clk) disable iff (rst) !kept || (oldest_valid && (oldest_source == kept_source)))
    else $error("oldest waiting operation: source %0d still waits, but the record holds %0b, source %0d",
                kept_source, oldest_valid, oldest_source);

endmodule

bind link_bank link_bank_checks u_checks (
  .clk           (clk),
  .rst           (rst),
  .init_busy     (init_busy),
  .oldest_valid  (oldest_valid),
  .oldest_source (oldest_source),
  .pending       (pending),
  .served        (served)
);
