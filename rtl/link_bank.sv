// Link bank: three link RAMs with their free lists, the allocator and the port scheduler.
module link_bank
  import pomelo_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic            clk,
  input  logic            rst,

  // INITIALISATION
  input  logic            init_start,
  output logic            init_done,

  // INSERTS OF THE TWO STATIONS
  input  logic [1:0]      alloc_want,      // cycle 2
  output logic [1:0]      alloc_valid,     // cycle 3
  output logic [1:0][9:0] alloc_addr,      // cycle 3, {ram, address}
  input  logic [1:0]      link_we,         // cycle 3
  input  logic [1:0][63:0] link_word,      // cycle 3

  // THREADING
  input  logic            thread_valid,
  input  logic            thread_write,
  input  logic [9:0]      thread_addr,
  input  logic [63:0]     thread_word,
  output logic            thread_grant,
  output logic            thread_rvalid,
  output logic [63:0]     thread_rdata,

  // PIPE
  input  logic            pipe_valid,
  input  logic            pipe_write,
  input  logic [9:0]      pipe_addr,
  input  logic [63:0]     pipe_word,
  output logic            pipe_grant,
  output logic            pipe_rvalid,
  output logic [63:0]     pipe_rdata,

  // FREED LINKS
  input  logic            pipe_free_valid,
  input  logic [9:0]      pipe_free_addr,
  output logic            pipe_free_ready,
  input  logic            spill_free_valid,
  input  logic [9:0]      spill_free_addr,
  output logic            spill_free_ready,

  output logic [9:0]      free_count
);

  localparam int SOURCES = 5;              // pipe, thread, and the free list of each RAM
  localparam logic [9:0] ALL_LINKS = 10'd768;

  // FREE LISTS
  logic [2:0][4:0]  queue_count;
  logic [2:0][7:0]  queue_head;
  logic [2:0]       pop;
  logic [2:0]       refill_want;
  logic [2:0]       refill_urgent;
  logic [2:0]       refill_go;
  logic [2:0]       refill_landing;
  logic [2:0][7:0]  list_head;
  logic [2:0][3:0]  push_count;
  logic [2:0][1:0]  push_valid;
  logic [2:0]       push_want;
  logic [2:0]       push_go;
  logic [2:0][7:0]  push_word_addr;
  logic [2:0][63:0] push_word;

  // RAM PORTS
  logic [2:0]       ram_ce;
  logic [2:0]       ram_we;
  logic [2:0][7:0]  ram_addr;
  logic [2:0][63:0] ram_wdata;
  logic [2:0][63:0] ram_rdata;

  // INITIALISATION
  logic             init_busy;
  logic [4:0]       init_word;
  logic [63:0]      init_data;

  // RESERVATIONS AND THE OLDEST WAITING OPERATION
  logic [1:0]       reserve_valid;
  logic [1:0][1:0]  reserve_ram;
  logic [2:0]       reserved;
  logic [2:0]       reserved_by_second;
  logic [1:0]       rotate;
  logic [2:0][4:0]  expected;
  logic [2:0][2:0]  beats;
  logic [1:0]       lowest;
  logic [1:0]       left_out;
  logic [1:0]       first_choice;
  logic [1:0]       second_choice;
  logic             oldest_valid;
  logic [2:0]       oldest_source;
  logic [1:0]       oldest_ram;
  logic             avoid;
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] served;
  logic [SOURCES-1:0] waiting;
  logic             capture;
  logic [2:0]       capture_source;

  // SCHEDULER
  logic [1:0]       pipe_ram;
  logic [1:0]       thread_ram;
  logic [2:0]       ram_free;
  logic [2:0]       pipe_here;
  logic [2:0]       thread_here;
  logic [2:0]       pipe_go;
  logic [2:0]       thread_go;
  logic             pipe_read_valid;
  logic             outside_we;            // pipe operation, or the initialisation write
  logic [7:0]       outside_addr;
  logic [63:0]      outside_word;
  logic [1:0]       pipe_read_ram;
  logic             thread_read_valid;
  logic [1:0]       thread_read_ram;

  // FREES
  logic [2:0]       pipe_free_here;
  logic [2:0]       spill_free_here;
  logic             pipe_take;
  logic             spill_take;

  function automatic logic [1:0] ram_after(input logic [1:0] ram, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, ram} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // INITIALISATION
  // Word k sits at address 8k and holds 8k+1 to 8k+7; the last word points at itself.
  assign init_data = {(init_word == 5'd31) ? 8'd248 : {init_word + 5'd1, 3'd0},
                      init_word, 3'd7, init_word, 3'd6, init_word, 3'd5, init_word, 3'd4,
                      init_word, 3'd3, init_word, 3'd2, init_word, 3'd1};

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_done <= 1'b0;
      init_word <= 5'd0;
    end else if (init_start) begin
      init_busy <= 1'b1;
      init_done <= 1'b0;
      init_word <= 5'd0;
    end else if (init_busy) begin
      init_word <= init_word + 5'd1;
      init_busy <= init_word != 5'd31;
      init_done <= init_word == 5'd31;
    end
  end

  // ALLOCATION IN CYCLE 2
  // A RAM that serves an insert in this cycle may lose an address at this edge, so its
  // count is taken one lower for the ranking.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      expected[r] = queue_count[r] + (refill_landing[r] ? 5'd8 : 5'd0) - {4'd0, reserved[r]};
    end
    for (int r = 0; r < 3; r++) begin
      for (int q = 0; q < 3; q++) begin
        beats[r][q] = (expected[r] > expected[q]) ||
                      ((expected[r] == expected[q]) && (2'((r + 3 - int'(rotate)) % 3) <
                                                        2'((q + 3 - int'(rotate)) % 3)));
      end
    end
  end

  assign lowest = (!beats[0][1] && !beats[0][2]) ? 2'd0 : ((!beats[1][0] && !beats[1][2]) ? 2'd1 : 2'd2);
  assign avoid = oldest_valid && pending[oldest_source] &&
                 (expected[ram_after(oldest_ram, 2'd1)] != 5'd0) &&
                 (expected[ram_after(oldest_ram, 2'd2)] != 5'd0);
  assign left_out = avoid ? oldest_ram : lowest;
  assign first_choice = beats[ram_after(left_out, 2'd1)][ram_after(left_out, 2'd2)] ?
                        ram_after(left_out, 2'd1) : ram_after(left_out, 2'd2);
  assign second_choice = 2'd3 - left_out - first_choice;

  always_ff @(posedge clk) begin
    if (rst || init_start || init_busy) begin
      reserve_valid <= 2'b00;
      rotate <= 2'd0;
    end else begin
      reserve_valid <= alloc_want;
      rotate <= (rotate == 2'd2) ? 2'd0 : rotate + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    reserve_ram[0] <= first_choice;
    reserve_ram[1] <= alloc_want[0] ? second_choice : first_choice;
  end

  // ALLOCATION IN CYCLE 3
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      reserved_by_second[r] = reserve_valid[1] && (reserve_ram[1] == 2'(r));
      reserved[r] = (reserve_valid[0] && (reserve_ram[0] == 2'(r))) || reserved_by_second[r];
      pop[r] = reserved_by_second[r] ? link_we[1] : (reserved[r] && link_we[0]);
    end
    for (int s = 0; s < 2; s++) begin
      alloc_valid[s] = reserve_valid[s] && (queue_count[reserve_ram[s]] != 5'd0);
      alloc_addr[s] = {reserve_ram[s], queue_head[reserve_ram[s]]};
    end
  end

  // SCHEDULER OF THE RAMS NOT RESERVED
  // Priority on each RAM: urgent read-ahead, pipe, thread, read-ahead, push-buffer word.
  assign pipe_ram = pipe_addr[9:8];
  assign thread_ram = thread_addr[9:8];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      ram_free[r] = !reserved[r] && !init_busy;
      pipe_here[r] = pipe_valid && (pipe_ram == 2'(r));
      thread_here[r] = thread_valid && (thread_ram == 2'(r));
      pipe_go[r] = ram_free[r] && pipe_here[r] && !(refill_want[r] && refill_urgent[r]);
      thread_go[r] = ram_free[r] && thread_here[r] && !pipe_here[r] &&
                     !(refill_want[r] && refill_urgent[r]);
      refill_go[r] = ram_free[r] && refill_want[r] &&
                     (refill_urgent[r] || !(pipe_here[r] || thread_here[r]));
      push_go[r] = ram_free[r] && push_want[r] && !refill_want[r] &&
                   !(pipe_here[r] || thread_here[r]);
    end
  end

  assign pipe_grant = |pipe_go;
  assign thread_grant = |thread_go;

  // RAM PORTS
  // The insert's write enable and word arrive late in cycle 3, so they enter at the last mux.
  // The initialisation shares the pipe's operands, once for the three RAMs, since no pipe
  // operation is granted while it runs.
  assign outside_we = init_busy | pipe_write;
  assign outside_addr = init_busy ? {init_word, 3'd0} : pipe_addr[7:0];
  assign outside_word = init_busy ? init_data : pipe_word;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (reserved[r]) begin
        ram_ce[r] = pop[r];
        ram_we[r] = 1'b1;
        ram_addr[r] = queue_head[r];
        ram_wdata[r] = reserved_by_second[r] ? link_word[1] : link_word[0];
      end else if (init_busy || pipe_go[r]) begin
        ram_ce[r] = 1'b1;
        ram_we[r] = outside_we;
        ram_addr[r] = outside_addr;
        ram_wdata[r] = outside_word;
      end else if (thread_go[r]) begin
        ram_ce[r] = 1'b1;
        ram_we[r] = thread_write;
        ram_addr[r] = thread_addr[7:0];
        ram_wdata[r] = thread_word;
      end else begin
        ram_ce[r] = refill_go[r] || push_go[r];
        ram_we[r] = push_go[r];
        ram_addr[r] = refill_go[r] ? list_head[r] : push_word_addr[r];
        ram_wdata[r] = push_word[r];
      end
    end
  end

  // READ DATA ONE CYCLE AFTER THE GRANT
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_read_valid <= 1'b0;
      thread_read_valid <= 1'b0;
    end else begin
      pipe_read_valid <= pipe_grant && !pipe_write;
      thread_read_valid <= thread_grant && !thread_write;
    end
  end

  always_ff @(posedge clk) begin
    pipe_read_ram <= pipe_ram;
    thread_read_ram <= thread_ram;
  end

  assign pipe_rvalid = pipe_read_valid;
  assign pipe_rdata = ram_rdata[pipe_read_ram];
  assign thread_rvalid = thread_read_valid;
  assign thread_rdata = ram_rdata[thread_read_ram];

  // OLDEST WAITING OPERATION
  // The first refused operation is kept until it is served; the next one is then taken in
  // rotating order, so every waiting operation is reached.
  assign pending = {refill_want | push_want, thread_valid, pipe_valid};
  assign served = {refill_go | push_go, thread_grant, pipe_grant};
  assign waiting = pending & ~served;

  always_comb begin
    capture = 1'b0;
    capture_source = oldest_source;
    for (int i = SOURCES; i >= 1; i--) begin
      if (waiting[(int'(oldest_source) + i) % SOURCES]) begin
        capture = 1'b1;
        capture_source = 3'((int'(oldest_source) + i) % SOURCES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      oldest_valid <= 1'b0;
      oldest_source <= 3'd0;
    end else if (!(oldest_valid && waiting[oldest_source])) begin
      oldest_valid <= capture;
      oldest_source <= capture_source;
    end
  end

  always_comb begin
    case (oldest_source)
      3'd0:    oldest_ram = pipe_ram;
      3'd1:    oldest_ram = thread_ram;
      default: oldest_ram = 2'(oldest_source - 3'd2);
    endcase
  end

  // FREES INTO THE PUSH BUFFERS
  // The pipe goes first; the spill's link joins behind it when both name one RAM.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      pipe_free_here[r] = pipe_free_addr[9:8] == 2'(r);
      spill_free_here[r] = spill_free_addr[9:8] == 2'(r);
    end
  end

  assign pipe_free_ready = !init_busy && |(pipe_free_here & ~{push_count[2][3], push_count[1][3],
                                                               push_count[0][3]});
  assign pipe_take = pipe_free_valid && pipe_free_ready;

  always_comb begin
    spill_free_ready = 1'b0;
    for (int r = 0; r < 3; r++) begin
      if (spill_free_here[r] && !init_busy) begin
        spill_free_ready = push_count[r] < ((pipe_take && pipe_free_here[r]) ? 4'd7 : 4'd8);
      end
    end
  end

  assign spill_take = spill_free_valid && spill_free_ready;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      push_valid[r] = {spill_take && spill_free_here[r], pipe_take && pipe_free_here[r]};
    end
  end

  // FREE LINKS OF THE CLUSTER
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 10'd0;
    end else if (init_start) begin
      free_count <= ALL_LINKS;
    end else begin
      free_count <= free_count + {9'd0, pipe_take} + {9'd0, spill_take} - {9'd0, link_we[0]} -
                    {9'd0, link_we[1]};
    end
  end

  // RAMS AND FREE LISTS
  for (genvar r = 0; r < 3; r++) begin : g_ram
    link_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce[r]),
      .we    (ram_we[r]),
      .addr  (ram_addr[r]),
      .wdata (ram_wdata[r]),
      .rdata (ram_rdata[r])
    );

    free_list u_free (
      .clk            (clk),
      .rst            (rst),
      .init_start     (init_start),
      .queue_count    (queue_count[r]),
      .queue_head     (queue_head[r]),
      .pop            (pop[r]),
      .refill_want    (refill_want[r]),
      .refill_urgent  (refill_urgent[r]),
      .refill_grant   (refill_go[r]),
      .refill_landing (refill_landing[r]),
      .list_head      (list_head[r]),
      .ram_rdata      (ram_rdata[r]),
      .push_count     (push_count[r]),
      .push_valid     (push_valid[r]),
      .push_addr      ({spill_free_addr[7:0], pipe_free_addr[7:0]}),
      .push_want      (push_want[r]),
      .push_grant     (push_go[r]),
      .push_word_addr (push_word_addr[r]),
      .push_word      (push_word[r])
    );
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(link_we[0]) || (alloc_valid[0]));
  assert property (@(posedge clk) disable iff (rst) !(link_we[1]) || (alloc_valid[1]));
  assert property (@(posedge clk) disable iff (rst)
                   !((reserve_valid == 2'b11)) || ((reserve_ram[0] != reserve_ram[1])));
  assert property (@(posedge clk) disable iff (rst) !(|alloc_want) || (left_out != 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(pipe_valid) || (pipe_ram != 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(thread_valid) || (thread_ram != 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(pipe_free_valid) || (pipe_free_addr[9:8] != 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(spill_free_valid) || (spill_free_addr[9:8] != 2'd3));
  assert property (@(posedge clk) disable iff (rst) !(init_done) || (free_count <= ALL_LINKS));

endmodule
