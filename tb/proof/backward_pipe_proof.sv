module backward_pipe_proof
  import pomelo_pkg::*;
#(
  parameter bit WALK_RESET = 0           // the walk registers of a side may differ while it is idle
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic [10:0]         lattice_beam,
  input  logic                pass_running,
  input  logic                dead_start,
  input  logic [1:0][12:0]    dead_head,
  input  logic                frame_start,
  input  logic [1:0]          frame_mode,
  input  logic                frame_oldest,
  input  logic [15:0]         frame_number,
  input  logic [15:0]         frame_offset,
  input  logic [1:0][12:0]    chain_head,
  input  logic                rec_ready,
  input  logic                g_read_grant,
  input  logic                g_read_rvalid,
  input  logic [11:0]         g_read_value,
  input  logic                g_update_ready,
  input  logic                hold_grant,
  input  logic                tok_grant,
  input  logic                tok_rsp_valid,
  input  logic [63:0]         tok_rsp_data,
  input  logic [1:0]          link_grant,
  input  logic [1:0]          link_rvalid,
  input  logic [1:0][63:0]    link_rdata,
  input  logic [1:0]          free_ready,
  input  logic [1:0]          compact_valid,
  input  logic [1:0][9:0]     compact_slot,
  input  logic [1:0][9:0]     compact_list
);

  typedef struct packed {
    logic                frame_done;
    logic                busy;
    logic                rec_valid;
    logic [63:0]         rec_data;
    logic [12:0]         rec_ptr;
    logic                g_read_valid;
    logic [9:0]          g_read_slot;
    logic [15:0]         g_read_frame;
    logic                g_update_valid;
    logic [9:0]          g_update_slot;
    logic [15:0]         g_update_frame;
    logic [11:0]         g_update_value;
    logic                hold_req_valid;
    logic [9:0]          hold_req_slot;
    logic                hold_release;
    logic                tok_req_valid;
    logic [9:0]          tok_req_slot;
    logic [1:0]          tok_req_kind;
    logic [63:0]         tok_req_word;
    logic [1:0]          link_valid;
    logic [1:0]          link_write;
    logic [1:0][9:0]     link_addr;
    logic [1:0][63:0]    link_word;
    logic [1:0]          free_valid;
    logic [1:0][9:0]     free_addr;
    logic [1:0]          compact_pop;
    logic                list_scan;
  } pipe_out_t;

  pipe_out_t gold_out;
  pipe_out_t mutant_out;

  // phase codes of the pipe's sides
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DEAD = 3'd1;
  localparam logic [2:0] COLLECT = 3'd2;

  // TRUE AND MUTATED PIPE ON THE SAME INPUTS
  backward_pipe gold (
    .*,
    .frame_done     (gold_out.frame_done),
    .busy           (gold_out.busy),
    .rec_valid      (gold_out.rec_valid),
    .rec_data       (gold_out.rec_data),
    .rec_ptr        (gold_out.rec_ptr),
    .g_read_valid   (gold_out.g_read_valid),
    .g_read_slot    (gold_out.g_read_slot),
    .g_read_frame   (gold_out.g_read_frame),
    .g_update_valid (gold_out.g_update_valid),
    .g_update_slot  (gold_out.g_update_slot),
    .g_update_frame (gold_out.g_update_frame),
    .g_update_value (gold_out.g_update_value),
    .hold_req_valid (gold_out.hold_req_valid),
    .hold_req_slot  (gold_out.hold_req_slot),
    .hold_release   (gold_out.hold_release),
    .tok_req_valid  (gold_out.tok_req_valid),
    .tok_req_slot   (gold_out.tok_req_slot),
    .tok_req_kind   (gold_out.tok_req_kind),
    .tok_req_word   (gold_out.tok_req_word),
    .link_valid     (gold_out.link_valid),
    .link_write     (gold_out.link_write),
    .link_addr      (gold_out.link_addr),
    .link_word      (gold_out.link_word),
    .free_valid     (gold_out.free_valid),
    .free_addr      (gold_out.free_addr),
    .compact_pop    (gold_out.compact_pop),
    .list_scan      (gold_out.list_scan)
  );

  backward_pipe_mutant mutant (
    .*,
    .frame_done     (mutant_out.frame_done),
    .busy           (mutant_out.busy),
    .rec_valid      (mutant_out.rec_valid),
    .rec_data       (mutant_out.rec_data),
    .rec_ptr        (mutant_out.rec_ptr),
    .g_read_valid   (mutant_out.g_read_valid),
    .g_read_slot    (mutant_out.g_read_slot),
    .g_read_frame   (mutant_out.g_read_frame),
    .g_update_valid (mutant_out.g_update_valid),
    .g_update_slot  (mutant_out.g_update_slot),
    .g_update_frame (mutant_out.g_update_frame),
    .g_update_value (mutant_out.g_update_value),
    .hold_req_valid (mutant_out.hold_req_valid),
    .hold_req_slot  (mutant_out.hold_req_slot),
    .hold_release   (mutant_out.hold_release),
    .tok_req_valid  (mutant_out.tok_req_valid),
    .tok_req_slot   (mutant_out.tok_req_slot),
    .tok_req_kind   (mutant_out.tok_req_kind),
    .tok_req_word   (mutant_out.tok_req_word),
    .link_valid     (mutant_out.link_valid),
    .link_write     (mutant_out.link_write),
    .link_addr      (mutant_out.link_addr),
    .link_word      (mutant_out.link_word),
    .free_valid     (mutant_out.free_valid),
    .free_addr      (mutant_out.free_addr),
    .compact_pop    (mutant_out.compact_pop),
    .list_scan      (mutant_out.list_scan)
  );

  // STATE OUTSIDE THE WALK REGISTERS
  logic same_state;

  assign same_state =
      gold.u_gate.u_icg.open == mutant.u_gate.u_icg.open &&
      gold.mode == mutant.mode && gold.oldest == mutant.oldest && gold.number == mutant.number &&
      gold.offset == mutant.offset && gold.frame_done == mutant.frame_done &&
      gold.phase == mutant.phase && gold.walk_ptr == mutant.walk_ptr &&
      gold.inflight_addr == mutant.inflight_addr && gold.group == mutant.group &&
      gold.group_count == mutant.group_count && gold.judge_index == mutant.judge_index &&
      gold.read_index == mutant.read_index && gold.reread == mutant.reread &&
      gold.read_hold == mutant.read_hold && gold.reread_index == mutant.reread_index &&
      gold.group_destination == mutant.group_destination && gold.alpha == mutant.alpha &&
      gold.long_group == mutant.long_group && gold.restart == mutant.restart && gold.rewalk == mutant.rewalk &&
      gold.group_end == mutant.group_end && gold.g_request == mutant.g_request &&
      gold.g_wait == mutant.g_wait && gold.g_have == mutant.g_have && gold.g_value == mutant.g_value &&
      gold.base == mutant.base && gold.g_infinite == mutant.g_infinite &&
      gold.judge_valid == mutant.judge_valid && gold.judge_dead == mutant.judge_dead &&
      gold.judge_infinite == mutant.judge_infinite && gold.judge_link == mutant.judge_link &&
      gold.judge_destination == mutant.judge_destination && gold.judge_tot == mutant.judge_tot &&
      gold.record_turn == mutant.record_turn && gold.g_first == mutant.g_first &&
      gold.rec_full == mutant.rec_full && gold.update_full == mutant.update_full &&
      gold.update_top == mutant.update_top && gold.rec_body == mutant.rec_body &&
      gold.rec_side == mutant.rec_side && gold.rec_addr == mutant.rec_addr &&
      gold.compact_state == mutant.compact_state && gold.compact_side == mutant.compact_side &&
      gold.compact_turn == mutant.compact_turn && gold.compact_token == mutant.compact_token &&
      gold.compact_limit == mutant.compact_limit && gold.compact_cur == mutant.compact_cur &&
      gold.compact_head == mutant.compact_head && gold.compact_prev_valid == mutant.compact_prev_valid &&
      gold.compact_prev_addr == mutant.compact_prev_addr && gold.compact_prev_word == mutant.compact_prev_word &&
      gold.compact_removed == mutant.compact_removed && gold.compact_skip == mutant.compact_skip &&
      gold.compact_free_valid == mutant.compact_free_valid && gold.compact_free_addr == mutant.compact_free_addr &&
      gold.compact_scan == mutant.compact_scan && gold.compact_first == mutant.compact_first;

  // PROPERTIES
  // Both copies start from zeros. Besides the outputs, the state is asserted equal and an
  // arrival in another phase than collect or dead is asserted impossible, so that the
  // properties are inductive.
  always_comb begin
    assert (gold_out == mutant_out);
    assert (same_state);
    for (int k = 0; k < 2; k++) begin
      assert (!gold.inflight[k] || gold.drop[k] || (gold.phase[k] == COLLECT) || (gold.phase[k] == DEAD));
      if (!WALK_RESET || (gold.phase[k] != IDLE)) begin
        assert (gold.walk_on[k] == mutant.walk_on[k] && gold.inflight[k] == mutant.inflight[k] &&
                gold.drop[k] == mutant.drop[k] && gold.walk_hold[k] == mutant.walk_hold[k]);
      end
    end
  end

endmodule
