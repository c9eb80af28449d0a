`timescale 1ns/1ps

module axi_memory
  import pomelo_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);

  typedef struct {
    logic [31:0]       offset;
    logic [16*256-1:0] beats;
    bit                okay;
  } burst_t;

  typedef struct {
    logic [31:0]       offset;
    logic [16*256-1:0] beats;
    bit                okay;
    int unsigned       number;
    longint unsigned   ready_cycle;
  } response_t;

  // SETTINGS
  int unsigned aw_stall_pct  = 0;
  int unsigned w_stall_pct   = 0;
  int unsigned b_delay_min   = 0;    // cycles from the last beat to the response, before the random part
  int unsigned b_delay_max   = 0;
  int unsigned error_burst   = 0;    // burst number since arm() that gets SLVERR, 0 for none
  int unsigned error_count   = 1;    // bursts in a row from error_burst that get SLVERR
  logic [31:0] ring_base     = '0;
  logic [31:0] ring_size     = 32'd65536;
  logic [31:0] next_offset   = '0;
  logic [31:0] rptr          = '0;   // newest RING_RPTR the host has begun to write
  bit          checks_on     = 0;
  bit          spill_stopped = 0;    // set by an error response, cleared by the test at CLEAR_ERR

  // STATE
  longint unsigned cycle           = 0;
  longint unsigned last_transfer   = 0;
  logic [31:0]     highest_offset  = '0;
  int unsigned     bursts_issued   = 0;
  int unsigned     bursts_answered = 0;
  int unsigned     outstanding     = 0;
  int unsigned     errors_sent     = 0;
  int unsigned     failed_link_records = 0;
  logic [31:0]     error_address   = '0;
  logic [31:0]     first_error_address = '0;
  burst_t          done[$];
  logic [31:0]     address_queue[$];
  logic [16*256-1:0] data_queue[$];
  response_t       response_queue[$];
  logic [16*256-1:0] beats_in;
  int unsigned     beat_count      = 0;

  logic            aw_pending;
  logic [31:0]     aw_address_seen;
  logic            w_pending;
  logic [255:0]    w_data_seen;
  logic            w_last_seen;
  logic            aw_valid_seen;

  initial begin
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    aw_pending  = 1'b0;
    w_pending   = 1'b0;
    aw_valid_seen = 1'b0;
  end

  function automatic void arm(logic [31:0] base, logic [31:0] size, logic [31:0] start_offset);
    ring_base       = base;
    ring_size       = size;
    next_offset     = start_offset;
    rptr            = start_offset;
    bursts_issued   = 0;
    bursts_answered = 0;
    errors_sent     = 0;
    failed_link_records = 0;
    spill_stopped   = 0;
    done.delete();
  endfunction

  function automatic bit idle();
    return outstanding == 0 && beat_count == 0 && address_queue.size() == 0 && data_queue.size() == 0
           && response_queue.size() == 0 && !axi_bvalid;
  endfunction

  function automatic bit stall(int unsigned pct);
    return pct != 0 && ($urandom_range(99) < pct);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      address_queue.delete();
      data_queue.delete();
      response_queue.delete();
      beat_count  = 0;
      outstanding = 0;
      aw_pending  <= 1'b0;
      w_pending   <= 1'b0;
      aw_valid_seen <= 1'b0;
    end else begin

      // WRITE ADDRESS
      if (checks_on && aw_pending && (!axi_awvalid || axi_awaddr !== aw_address_seen))
        fail($sformatf("AW withdrawn or changed before axi_awready (0x%08h)", aw_address_seen));
      if (checks_on && spill_stopped && axi_awvalid && !aw_valid_seen)
        fail($sformatf("AW raised at 0x%08h after an error response and before CLEAR_ERR", axi_awaddr));
      if (axi_awvalid && axi_awready) begin
        logic [31:0] offset;
        logic [31:0] used;
        offset = axi_awaddr - ring_base;
        used = (offset + ring_size - rptr) % ring_size;
        last_transfer = cycle;
        if (checks_on) begin
          check(axi_awid == 4'd0 && axi_awlen == 8'd15 && axi_awsize == 3'd5 && axi_awburst == 2'd1
                && axi_awcache == 4'b0011 && axi_awprot == 3'd0,
                $sformatf("AW fields id %0d len %0d size %0d burst %0d cache %0h prot %0d", axi_awid, axi_awlen,
                          axi_awsize, axi_awburst, axi_awcache, axi_awprot));
          check(offset == next_offset,
                $sformatf("AW at 0x%08h, ring offset 0x%0h where 0x%0h was next", axi_awaddr, offset, next_offset));
          check(used <= ring_size - 1024,
                $sformatf("AW at ring offset 0x%0h with RING_RPTR 0x%0h: %0d bytes used in a ring of %0d",
                          offset, rptr, used, ring_size));
          check(outstanding < 2, $sformatf("AW at 0x%08h with %0d bursts outstanding", axi_awaddr, outstanding));
        end
        next_offset = (offset + 512) % ring_size;
        if (offset > highest_offset)
          highest_offset = offset;
        address_queue.push_back(offset);
        bursts_issued++;
        outstanding++;
      end
      aw_pending      <= axi_awvalid && !axi_awready;
      aw_address_seen <= axi_awaddr;
      aw_valid_seen   <= axi_awvalid;

      // WRITE DATA
      if (checks_on && w_pending && (!axi_wvalid || axi_wdata !== w_data_seen || axi_wlast !== w_last_seen))
        fail("W beat withdrawn or changed before axi_wready");
      if (axi_wvalid && axi_wready) begin
        last_transfer = cycle;
        if (checks_on) begin
          check(axi_wstrb == '1, $sformatf("axi_wstrb 0x%08h is not all ones", axi_wstrb));
          check(axi_wlast == (beat_count == 15),
                $sformatf("axi_wlast %0b on beat %0d of a burst", axi_wlast, beat_count));
        end
        beats_in[beat_count*256 +: 256] = axi_wdata;
        beat_count++;
        if (beat_count == 16) begin
          data_queue.push_back(beats_in);
          beat_count = 0;
        end
      end
      w_pending   <= axi_wvalid && !axi_wready;
      w_data_seen <= axi_wdata;
      w_last_seen <= axi_wlast;

      // PAIR ADDRESS AND DATA
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        response_t response;
        response.offset      = address_queue.pop_front();
        response.beats       = data_queue.pop_front();
        response.number      = bursts_answered + response_queue.size() + 1;
        response.okay        = !(error_burst != 0 && response.number >= error_burst
                                 && response.number < error_burst + error_count);
        response.ready_cycle = cycle + b_delay_min + ((b_delay_max == 0) ? 0 : $urandom_range(b_delay_max));
        response_queue.push_back(response);
      end

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready) begin
        response_t response;
        response = response_queue.pop_front();
        last_transfer = cycle;
        done.push_back('{offset: response.offset, beats: response.beats, okay: response.okay});
        bursts_answered++;
        outstanding--;
        if (!response.okay) begin
          for (int r = 0; r < 64; r++)
            failed_link_records += (response.beats[64*r + 62 +: 2] == 2'b10);
          errors_sent++;
          error_address = ring_base + response.offset;
          if (errors_sent == 1)
            first_error_address = error_address;
          spill_stopped = 1;
        end
      end
      // The first of several failing bursts is answered only once the next
      // one has arrived, so that two error responses meet in the spill.
      if (!axi_bvalid || axi_bready) begin
        if (response_queue.size() > 0 && response_queue[0].ready_cycle <= cycle
            && !(error_count > 1 && response_queue[0].number == error_burst && response_queue.size() < 2
                 && cycle < response_queue[0].ready_cycle + 4000)) begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= response_queue[0].okay ? 2'b00 : 2'b10;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      axi_awready <= !stall(aw_stall_pct);
      axi_wready  <= !stall(w_stall_pct);
    end
  end

endmodule
