// Two-entry skid buffer behind a registered ready.
module skid_buffer #(
  parameter int WIDTH = 96
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,           // ready may rise only while enabled
  input  logic             in_valid,
  output logic             in_ready,         // register output
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // ENTRIES
  logic [1:0][WIDTH-1:0] entry;
  logic                  write_index;
  logic                  read_index;
  logic [1:0]            count;
  logic                  push;
  logic                  pop;
  logic                  room;           // one entry stays free at this edge without a pop

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_index];
  assign room = ~count[1] & ~(count[0] & push);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= in_data;
    end
  end

  // POINTERS AND READY
  // Ready is high only while one entry stays free after this edge, so a transfer taken in
  // the cycle after ready falls still finds room. The pop comes late in the cycle from the
  // lane's grant, so it enters last.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 1'b0;
      read_index <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      write_index <= write_index ^ push;
      read_index <= read_index ^ pop;
      count <= count + {1'b0, push} - {1'b0, pop};
      in_ready <= enable & (room | pop);
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && count == 2'd2));

endmodule
