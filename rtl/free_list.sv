// Free list of one link RAM: the stack of free-list words, the read-ahead queue and the push buffer.
module free_list (
  input  logic            clk,
  input  logic            rst,
  input  logic            init_start,      // pulse: every address free, 32 words from address 0

  // READ-AHEAD QUEUE
  output logic [4:0]      queue_count,
  output logic [7:0]      queue_head,
  input  logic            pop,
  output logic            refill_want,     // queue holds 8 or fewer and the list is not empty
  output logic            refill_urgent,   // queue holds fewer than 4
  input  logic            refill_grant,    // head word read in this cycle
  output logic            refill_landing,  // head word on ram_rdata in this cycle
  output logic [7:0]      list_head,
  input  logic [63:0]     ram_rdata,

  // PUSH BUFFER
  output logic [3:0]      push_count,
  input  logic [1:0]      push_valid,      // the second goes behind the first
  input  logic [1:0][7:0] push_addr,
  output logic            push_want,       // eight addresses held, word to write
  input  logic            push_grant,
  output logic [7:0]      push_word_addr,
  output logic [63:0]     push_word
);

  logic [1:0][7:0][7:0] queue;        // two halves of one word each
  logic [3:0]       queue_read;
  logic             fill_half;          // half that the next word lands in
  logic [7:0][7:0]  buffer;
  logic             list_empty;
  logic [2:0]       second_index;

  // STATUS
  assign queue_head = queue[queue_read[3]][queue_read[2:0]];
  assign refill_want = !list_empty && !refill_landing && (queue_count <= 5'd8);
  assign refill_urgent = queue_count < 5'd4;
  assign push_want = push_count[3] && !refill_landing;
  assign push_word_addr = buffer[7];
  assign push_word = {list_empty ? buffer[7] : list_head, buffer[6], buffer[5], buffer[4],
                      buffer[3], buffer[2], buffer[1], buffer[0]};

  // LIST HEAD AND READ-AHEAD
  always_ff @(posedge clk) begin
    if (rst) begin
      list_empty <= 1'b1;
      list_head <= 8'd0;
      refill_landing <= 1'b0;
    end else if (init_start) begin
      list_empty <= 1'b0;
      list_head <= 8'd0;
      refill_landing <= 1'b0;
    end else begin
      refill_landing <= refill_grant;
      if (refill_landing) begin
        list_head <= ram_rdata[63:56];
        list_empty <= ram_rdata[63:56] == list_head;
      end else if (push_grant) begin
        list_head <= buffer[7];
        list_empty <= 1'b0;
      end
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      queue_read <= 4'd0;
      queue_count <= 5'd0;
      fill_half <= 1'b0;
    end else begin
      queue_read <= queue_read + {3'd0, pop};
      queue_count <= queue_count + (refill_landing ? 5'd8 : 5'd0) - {4'd0, pop};
      fill_half <= fill_half ^ refill_landing;
    end
  end

  // QUEUE ENTRIES
  // Every landing adds exactly eight entries, so the write end of the queue is always at the
  // start of a half. A word lands whole in the half behind the entries held, which is empty
  // since a read is issued only while the queue holds 8 or fewer.
  always_ff @(posedge clk) begin
    if (refill_landing) begin
      queue[fill_half] <= {list_head, ram_rdata[55:0]};
    end
  end

  // PUSH BUFFER
  assign second_index = push_count[2:0] + {2'd0, push_valid[0]};

  always_ff @(posedge clk) begin
    if (rst || init_start) begin
      push_count <= 4'd0;
    end else if (push_grant) begin
      push_count <= 4'd0;
    end else begin
      push_count <= push_count + {3'd0, push_valid[0]} + {3'd0, push_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid[0]) begin
      buffer[push_count[2:0]] <= push_addr[0];
    end
    if (push_valid[1]) begin
      buffer[second_index] <= push_addr[1];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(push_grant) || (push_valid == 2'b00));
  assert property (@(posedge clk) disable iff (rst) !(refill_landing) || (queue_count <= 5'd8));
  assert property (@(posedge clk) disable iff (rst) !(pop) || (queue_count != 5'd0));
  assert property (@(posedge clk) disable iff (rst) 4'(queue_read + queue_count[3:0]) == {fill_half, 3'd0});
  assert property (@(posedge clk) disable iff (rst)
                   push_count + {3'd0, push_valid[0]} + {3'd0, push_valid[1]} <= 4'd8);

endmodule
