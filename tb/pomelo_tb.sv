`timescale 1ns/1ps

module pomelo_tb;
  import pomelo_tb_pkg::*;

  localparam int ARC_CAPACITY   = 1 << 18;
  localparam int TOKEN_CAPACITY = 1 << 16;
  localparam int LINK_CAPACITY  = 1 << 17;
  localparam int FRAME_CAPACITY = 64;

  // PORTS
  logic                 clk;
  logic                 rst_n;
  logic                 cfg_clk;
  logic                 cfg_rst_n;
  logic [LANES-1:0]     arc_valid;
  logic [LANES-1:0]     arc_ready;
  logic [96*LANES-1:0]  arc_data;
  logic [1:0]           tok_valid;
  logic [1:0]           tok_ready;
  logic [127:0]         tok_data;
  logic [3:0]           axi_awid;
  logic [31:0]          axi_awaddr;
  logic [7:0]           axi_awlen;
  logic [2:0]           axi_awsize;
  logic [1:0]           axi_awburst;
  logic [3:0]           axi_awcache;
  logic [2:0]           axi_awprot;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [255:0]         axi_wdata;
  logic [31:0]          axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [3:0]           axi_bid;
  logic [1:0]           axi_bresp;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic                 cfg_req;
  logic                 cfg_we;
  logic [11:0]          cfg_addr;
  logic [31:0]          cfg_wdata;
  logic                 cfg_ack;
  logic                 cfg_err;
  logic [31:0]          cfg_rdata;
  logic                 scan_en;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;

  pomelo dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .arc_valid   (arc_valid),
    .arc_ready   (arc_ready),
    .arc_data    (arc_data),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_data    (tok_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  cfg_host host (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_err   (cfg_err),
    .cfg_rdata (cfg_rdata)
  );

  axi_memory memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  // CLOCKS
  real clk_period_ns = 0.952;
  real cfg_period_ns = 5.0;
  longint unsigned cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The configuration clock starts at an odd offset so that its edges drift
  // against the core clock.
  initial begin
    cfg_clk = 1'b0;
    #(1.337);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    arc_valid = '0;
    arc_data  = '0;
    tok_ready = '0;
  end

  // SETTINGS
  string       test_name     = "workload";
  string       case_path     = "tests/cases/workload";
  int unsigned seed          = 1;
  longint unsigned max_cycles      = 3_000_000;
  longint unsigned watchdog_cycles = 60_000;
  logic [31:0] ring_base     = 32'h0010_0000;
  logic [31:0] ring_size     = 32'd65536;
  int unsigned tok_stall_pct = 0;
  int unsigned lane_gap_pct  = 0;
  int unsigned hold_period   = 0;    // cycles between single-port holds on tok_ready, 0 for none
  int unsigned hold_length   = 1500;
  bit          host_late     = 0;
  int unsigned host_delay    = 0;
  bit          arcs_after_readout = 0;   // offer a frame's arcs only once its readout has ended
  bit          lanes_in_step      = 0;   // arc k of lane i to bank (2i + k) mod 16

  // CASE DATA
  logic [31:0] case_states  [0:16383];
  logic [63:0] case_arcs    [0:ARC_CAPACITY-1];
  logic [15:0] case_scores  [0:16383];
  logic [51:0] case_tokens  [0:TOKEN_CAPACITY-1];
  logic [99:0] case_lattice [0:LINK_CAPACITY-1];
  logic [39:0] case_frames  [0:FRAME_CAPACITY-1];
  logic [31:0] case_params  [0:31];
  logic [43:0] case_regs    [0:255];
  int unsigned expected_tokens [longint unsigned];
  int unsigned expected_links  [string];
  bit          case_loaded = 0;

  // register values that the bench itself needs
  logic [19:0] start_state;
  logic [25:0] hash_seed;
  logic [15:0] lane_beam;
  logic [15:0] frame_beam;

  // UTTERANCE STATE
  bit          utterance_active   = 0;
  bit          full_run           = 1;   // the case runs to its own last frame
  int          last_frame         = 0;
  int          current_frame      = 0;
  int unsigned lane_policy        = 0;
  bit          finish_requested   = 0;
  bit          finish_acked       = 0;
  bit          markers_pending    = 0;
  bit          last_markers_taken = 0;
  bit          hold_new_arcs      = 0;
  bit          tok_hold           = 0;
  bit          reset_probe        = 0;
  int unsigned rotate_lane        = 0;
  bit          release_arcs       = 0;
  bit          release_pending    = 0;
  int          free_check_frame   = -1;
  int          pass_gate          = 0;   // word 15 of params.hex
  bit          store_hold         = 0;

  int unsigned port_words   [2];
  bit          marker_taken [2];
  int          slot_state   [0:FRAME_CAPACITY-1][0:1023];
  int unsigned frame_emitted [0:FRAME_CAPACITY-1];
  int          frame_state_slot [int];
  int unsigned got_tokens [longint unsigned];
  logic [95:0] lane_queue [LANES][$];

  // probe statistics: inserts per destination state of the frame being built
  int unsigned inserts_building [int];
  int unsigned inserts_lookup   [int];
  longint unsigned probe_requests = 0;
  longint unsigned probe_inserts  = 0;

  // lane stalls and runs of cycles in which every lane takes an arc, by the frame being built
  int unsigned     lane_stalls  [0:FRAME_CAPACITY-1][LANES];
  int unsigned     burst_stretch[0:FRAME_CAPACITY-1];
  int unsigned     stretch      = 0;
  longint unsigned arcs_linked  = 0;
  int unsigned     frame_links  [0:FRAME_CAPACITY-1];

  // directed frames (words 16 to 22 of params.hex)
  int              held_frame        = 0;
  logic [19:0]     held_state        = '0;
  int unsigned     held_stalls       = 0;     // lane-cycles in which an arc to the held state waited
  logic [LANES-1:0] held_lanes       = '0;    // lanes that waited on it
  int unsigned     held_run [LANES];          // cycles of the wait in progress, per lane
  int unsigned     held_releases     = 0;     // waits of HELD_RELEASE_RUN cycles or more that ended
  int unsigned     held_longest      = 0;
  int              pair_frame        = 0;
  int              pair_lane  [int];
  longint unsigned pair_cycle [int];
  int unsigned     same_cycle_pairs  = 0;
  int unsigned     next_cycle_pairs  = 0;
  int              swap_frame        = 0;
  bit              swap_watch        = 0;
  int unsigned     swap_samples      = 0;
  int unsigned     swap_held_samples = 0;
  longint unsigned swap_last_arc     = 0;
  longint unsigned swap_first_token  = 0;
  localparam int   HELD_RELEASE_RUN  = 20;

  // counters at START
  logic [31:0] start_arcs;
  logic [31:0] start_dropped;
  logic [31:0] start_lost;
  logic [31:0] start_passes;
  longint unsigned arcs_accepted = 0;
  longint unsigned start_cycle   = 0;
  longint unsigned end_cycle     = 0;

  // THROUGHPUT
  longint unsigned interval_offered  = 0;
  longint unsigned interval_accepted = 0;
  longint unsigned interval_cycles   = 0;
  longint unsigned pass_offered      = 0;
  longint unsigned pass_accepted     = 0;
  longint unsigned pass_cycles       = 0;
  longint unsigned normal_offered    = 0;
  longint unsigned normal_accepted   = 0;
  longint unsigned normal_cycles     = 0;
  longint unsigned total_offered     = 0;
  longint unsigned total_accepted    = 0;
  bit              poller_on         = 0;
  bit              poller_busy       = 0;
  logic [31:0]     last_status       = '0;

  // RING HOST
  typedef struct {
    logic [9:0]  destination_slot;
    logic [9:0]  source_slot;
    logic [14:0] cost;
    logic [15:0] label;
    logic [10:0] tot;
    bit          lost;
  } link_record_t;

  bit            ring_reader_on   = 0;
  bit            ring_drain       = 0;
  bit            ring_reader_busy = 0;
  logic [31:0]   host_rptr        = '0;
  link_record_t  pending_links[$];
  bit            partial_beat     = 0;
  int            previous_marker  = -1;
  int unsigned   marker_count [0:FRAME_CAPACITY-1];
  int unsigned   got_links  [string];
  int unsigned   lost_links [string];
  int unsigned   lost_records     = 0;
  int unsigned   spilled_records  = 0;
  int unsigned   ring_full_events = 0;

  // RESTART WATCH
  // From the answer to a START written during a pass until arc_ready rises again, every token
  // word and every new address is one of the dropped utterance.
  bit              restart_watch       = 0;
  bit              restart_answered    = 0;
  longint unsigned restart_ack_cycle   = 0;
  longint unsigned restart_ready_cycle = 0;
  longint unsigned last_response_cycle = 0;
  int unsigned     dropped_words       = 0;
  int unsigned     dropped_bursts      = 0;
  int unsigned     dropped_beats       = 0;    // beats with a record
  int unsigned     padding_beats       = 0;    // empty beats from the START write on
  logic            awvalid_before      = 1'b0;
  logic            ready_before        = 1'b0;

  // MONITOR STATE
  longint unsigned quiet_from         = 6;
  longint unsigned quiet_until        = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned bready_quiet_until = 64'hFFFF_FFFF_FFFF_FFFF;
  bit              quiet_reported     = 0;
  string           quiet_reason       = "power-up reset";
  longint unsigned quiet_origin       = 0;
  bit              stability_excused  = 1;
  logic [1:0]      tok_pending;
  logic [127:0]    tok_data_seen;
  longint unsigned last_progress      = 0;
  longint unsigned core_reset_cycle   = 0;
  bit              in_core_reset      = 1;
  int unsigned     core_resets_done   = 0;

  // CASE LOADING
  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic string key_of_link(int frame, int source, int destination, logic [15:0] label,
                                        logic [14:0] cost, logic [10:0] tot);
    return $sformatf("f%0d s%0d d%0d l%0h c%0h t%0h", frame, source, destination, label, cost, tot);
  endfunction

  function automatic longint unsigned key_of_token(int frame, int state, logic [15:0] cost);
    return {12'd0, 16'(frame), 20'(state), cost};
  endfunction

  task automatic load_case(input string path);
    string names[8] = '{"regs.hex", "params.hex", "states.hex", "arcs.hex", "scores.hex", "tokens.hex",
                        "lattice.hex", "frames.hex"};
    case_loaded = 0;
    foreach (names[i])
      if (!file_exists({path, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", path, names[i]));
        return;
      end
    for (int i = 0; i < 256; i++) case_regs[i] = '1;
    for (int i = 0; i < 32; i++) case_params[i] = '0;
    for (int i = 0; i < 16384; i++) case_states[i] = '0;
    for (int i = 0; i < 16384; i++) case_scores[i] = '0;
    for (int i = 0; i < FRAME_CAPACITY; i++) case_frames[i] = '0;
    for (int i = 0; i < TOKEN_CAPACITY; i++) case_tokens[i] = '1;
    for (int i = 0; i < LINK_CAPACITY; i++) case_lattice[i] = '1;
    $readmemh({path, "/regs.hex"}, case_regs);
    $readmemh({path, "/params.hex"}, case_params);
    $readmemh({path, "/states.hex"}, case_states);
    $readmemh({path, "/arcs.hex"}, case_arcs);
    $readmemh({path, "/scores.hex"}, case_scores);
    $readmemh({path, "/tokens.hex"}, case_tokens);
    $readmemh({path, "/lattice.hex"}, case_lattice);
    $readmemh({path, "/frames.hex"}, case_frames);

    expected_tokens.delete();
    for (int i = 0; i < TOKEN_CAPACITY && case_tokens[i] != '1; i++)
      expected_tokens[{12'd0, case_tokens[i]}]++;
    expected_links.delete();
    for (int i = 0; i < LINK_CAPACITY && case_lattice[i] != '1; i++) begin
      logic [99:0] entry;
      entry = case_lattice[i];
      expected_links[key_of_link(int'(entry[97:82]), int'(entry[81:62]), int'(entry[61:42]), entry[41:26],
                                 entry[25:11], entry[10:0])]++;
    end
    if (case_params[0] == 0 || case_params[0] >= FRAME_CAPACITY)
      fail($sformatf("case %s: last frame %0d is outside 1 to %0d", path, case_params[0], FRAME_CAPACITY - 1));
    note($sformatf("case %s: last frame %0d, lane policy %0d, %0d tokens, %0d links", path, case_params[0],
                   case_params[1], expected_tokens.num(), expected_links.num()));
    case_loaded = 1;
  endtask

  // GRAPH FETCH
  function automatic void push_arcs(int frame, logic [9:0] slot, logic [19:0] state, logic [15:0] cost);
    logic [31:0] entry;
    entry = case_states[state[13:0]];
    for (int i = 0; i < int'(entry[31:20]); i++) begin
      logic [63:0] arc;
      logic [11:0] input_label;
      logic [15:0] score;
      logic [95:0] word;
      int lane;
      arc = case_arcs[(int'(entry[19:0]) + i) % ARC_CAPACITY];
      input_label = arc[27:16];
      if (input_label >= 256 || frame + 1 >= FRAME_CAPACITY) begin
        fail($sformatf("arc %0d of state %0d has input label %0d in frame %0d, outside the score table",
                       int'(entry[19:0]) + i, state, input_label, frame + 1));
        score = '0;
      end else begin
        score = case_scores[256 * (frame + 1) + int'(input_label)];
      end
      word = {slot, cost, arc[63:44], arc[43:28], score, arc[15:0], 2'b00};
      case (lane_policy)
        0: lane = int'(hash_bank(arc[63:44], hash_seed)) % LANES;
        3: lane = int'(arc[15:0]) % LANES;
        1: begin
          lane = rotate_lane;
          rotate_lane = (rotate_lane + 1) % LANES;
        end
        default: lane = $urandom_range(LANES - 1);
      endcase
      lane_queue[lane].push_back(word);
      if (saturating_add(cost, arc[43:28], score) <= lane_beam) begin
        inserts_building[int'(arc[63:44])]++;
        frame_links[frame + 1]++;
      end
    end
  endfunction

  // Lane i offers its arcs of the frame in bank order from bank 2i, one of
  // each bank in a round. Lanes with the same count of arcs in every bank then
  // never meet on a bank while they take an arc a cycle.
  function automatic void step_lanes();
    for (int i = 0; i < LANES; i++) begin
      logic [95:0] by_bank [16][$];
      int          first;
      int unsigned most;
      first = 0;
      foreach (lane_queue[i][n])
        if (lane_queue[i][n][0])
          first = n + 1;
      while (lane_queue[i].size() > first) begin
        logic [95:0] word;
        word = lane_queue[i].pop_back();
        by_bank[hash_bank(word[69:50], hash_seed)].push_front(word);
      end
      most = 0;
      foreach (by_bank[b])
        if (by_bank[b].size() > most)
          most = by_bank[b].size();
      foreach (by_bank[b])
        check(by_bank[b].size() == most,
              $sformatf("lanes in step: lane %0d has %0d arcs to bank %0d and %0d to another bank in frame %0d", i,
                        by_bank[b].size(), b, most, current_frame));
      for (int round = 0; round < most; round++)
        for (int k = 0; k < 16; k++)
          if (by_bank[(2 * i + k) % 16].size() > 0)
            lane_queue[i].push_back(by_bank[(2 * i + k) % 16].pop_front());
    end
  endfunction

  function automatic void end_of_frame();
    if (lanes_in_step)
      step_lanes();
    if (current_frame == last_frame) begin
      last_markers_taken = 1;
    end else begin
      markers_pending = 1;
    end
    inserts_lookup = inserts_building;
    inserts_building.delete();
    frame_state_slot.delete();
    port_words   = '{0, 0};
    marker_taken = '{0, 0};
    current_frame++;
    if (pass_gate > 0 && current_frame >= 16
        && (current_frame % 16 == pass_gate - 1 || current_frame == last_frame))
      store_hold = 1;
    if (arcs_after_readout) begin
      if (current_frame == free_check_frame)
        release_pending = 1;
      else
        release_arcs = 1;
    end
  endfunction

  function automatic void take_word(int port, logic [63:0] word);
    int frame;
    frame = int'(word[61:46]);
    if (!utterance_active) begin
      fail($sformatf("tok_data port %0d gave 0x%016h while no utterance runs", port, word));
      return;
    end
    if (frame != current_frame || marker_taken[port]) begin
      fail($sformatf("tok_data port %0d gave 0x%016h for frame %0d while frame %0d is read out%s", port, word,
                     frame, current_frame, marker_taken[port] ? " and its marker was taken" : ""));
      return;
    end
    if (current_frame == last_frame - 1 && !finish_requested)
      finish_requested = 1;

    // marker word
    if (word[63]) begin
      check(word[45:35] == 11'(port_words[port]),
            $sformatf("marker of frame %0d on port %0d counts %0d tokens, %0d were sent", frame, port,
                      word[45:35], port_words[port]));
      check(word[34:0] == '0, $sformatf("marker of frame %0d on port %0d has bits 34:0 0x%0h", frame, port,
                                        word[34:0]));
      check(word[62] == (frame == last_frame),
            $sformatf("marker of frame %0d on port %0d has last-frame bit %0b, last frame is %0d", frame, port,
                      word[62], last_frame));
      marker_taken[port] = 1;
      if (marker_taken[0] && marker_taken[1])
        end_of_frame();
      return;
    end

    // token word
    begin
      logic [9:0]  slot;
      logic [19:0] state;
      logic [15:0] cost;
      int          probe;
      slot  = word[45:36];
      state = word[35:16];
      cost  = word[15:0];
      check(!word[62], $sformatf("token word 0x%016h has bit 62 set", word));
      if (state >= 16384) begin
        fail($sformatf("token of frame %0d names state %0d, outside the graph", frame, state));
        return;
      end
      check(cost <= frame_beam, $sformatf("token of frame %0d state %0d has cost %0d above FRAME_BEAM %0d",
                                          frame, state, cost, frame_beam));
      probe = probe_of(slot, state, hash_seed);
      check(probe >= 0, $sformatf("token of frame %0d state %0d in slot 0x%03h, outside its probe sequence",
                                  frame, state, slot));
      check(slot_state[frame][slot] < 0, $sformatf("frame %0d slot 0x%03h carries states %0d and %0d", frame,
                                                   slot, slot_state[frame][slot], state));
      check(!frame_state_slot.exists(int'(state)),
            $sformatf("frame %0d emits state %0d twice", frame, state));
      slot_state[frame][slot] = int'(state);
      frame_state_slot[int'(state)] = int'(slot);
      if (frame == swap_frame && swap_first_token == 0)
        swap_first_token = cycle;
      release_arcs = 0;
      got_tokens[key_of_token(frame, int'(state), cost)]++;
      port_words[port]++;
      frame_emitted[frame]++;
      if (probe >= 0 && inserts_lookup.exists(int'(state))) begin
        probe_requests += inserts_lookup[int'(state)] * (probe + 1);
        probe_inserts  += inserts_lookup[int'(state)];
      end
      if (frame != last_frame)
        push_arcs(frame, slot, state, cost);
    end
  endfunction

  function automatic bit stall(int unsigned pct);
    return pct != 0 && ($urandom_range(99) < pct);
  endfunction

  // Two lanes that take arcs to one state in one cycle or in adjacent cycles.
  // No lane of the frame may stall, so each arc reaches its request register
  // a fixed number of cycles after it is taken.
  function automatic void pair_arc(int lane, int state);
    if (!pair_lane.exists(state)) begin
      pair_lane[state]  = lane;
      pair_cycle[state] = cycle;
    end else if (pair_lane[state] != lane) begin
      if (cycle == pair_cycle[state])
        same_cycle_pairs++;
      else if (cycle == pair_cycle[state] + 1)
        next_cycle_pairs++;
    end
  endfunction

  int unsigned     held_port        = 0;
  bit              hold_active      = 0;
  longint unsigned hold_end         = 0;
  int              hold_frame       = 0;

  always @(posedge clk) begin
    cycle++;

    // arc lanes
    begin
      bit every_lane;
      every_lane = 1;
      for (int i = 0; i < LANES; i++) begin
        logic [95:0] word;
        word = arc_data[96*i +: 96];
        every_lane &= arc_valid[i] && arc_ready[i] && !word[0];
        if (arc_valid[i] && !in_core_reset && !reset_probe) begin
          interval_offered++;
          total_offered++;
          if (release_arcs && !arc_ready[i] && current_frame < FRAME_CAPACITY)
            lane_stalls[current_frame][i]++;
          if (release_arcs && current_frame == held_frame && !word[0] && word[69:50] == held_state) begin
            if (!arc_ready[i]) begin
              held_stalls++;
              held_lanes[i] = 1'b1;
              held_run[i]++;
            end else begin
              if (held_run[i] >= HELD_RELEASE_RUN)
                held_releases++;
              if (held_run[i] > held_longest)
                held_longest = held_run[i];
              held_run[i] = 0;
            end
          end
          if (arc_ready[i]) begin
            interval_accepted++;
            total_accepted++;
            arcs_accepted++;
            last_progress = cycle;
            if (!word[0] && saturating_add(word[85:70], word[49:34], word[33:18]) <= lane_beam) begin
              arcs_linked++;
              if (release_arcs && current_frame == pair_frame)
                pair_arc(i, int'(word[69:50]));
              if (release_arcs && current_frame == swap_frame)
                swap_last_arc = cycle;
            end
            if (lane_queue[i].size() > 0)
              void'(lane_queue[i].pop_front());
          end
        end
      end
      stretch = (every_lane && !in_core_reset) ? stretch + 1 : 0;
      if (release_arcs && current_frame < FRAME_CAPACITY && stretch > burst_stretch[current_frame])
        burst_stretch[current_frame] = stretch;
    end
    interval_cycles++;

    // token ports
    for (int j = 0; j < 2; j++)
      if (tok_valid[j] && tok_ready[j] && !in_core_reset) begin
        last_progress = cycle;
        if (restart_answered)
          dropped_words++;
        else
          take_word(j, tok_data[64*j +: 64]);
      end

    if (markers_pending && (current_frame != last_frame || finish_acked)) begin
      for (int i = 0; i < LANES; i++)
        lane_queue[i].push_back(96'h1);
      markers_pending = 0;
    end

    // next arc words
    for (int i = 0; i < LANES; i++) begin
      if (reset_probe) begin
        arc_valid[i] <= 1'b1;
        arc_data[96*i +: 96] <= {48'hBAD0_0000_0000, 48'(i) << 2};
      end else if (!utterance_active || in_core_reset) begin
        arc_valid[i] <= 1'b0;
      end else if (arc_valid[i] && !arc_ready[i]) begin
        arc_valid[i] <= 1'b1;
      end else if (lane_queue[i].size() > 0 && !hold_new_arcs && !(arcs_after_readout && !release_arcs)
                   && !stall(lane_gap_pct)) begin
        arc_valid[i] <= 1'b1;
        arc_data[96*i +: 96] <= lane_queue[i][0];
      end else begin
        arc_valid[i] <= 1'b0;
      end
    end

    // token back-pressure
    if (hold_period != 0) begin
      if (!hold_active && cycle % hold_period == 0 && utterance_active) begin
        hold_active = 1;
        hold_end    = cycle + hold_length;
        held_port   = (held_port + 1) % 2;
        hold_frame  = current_frame;
      end else if (hold_active && cycle >= hold_end) begin
        hold_active = 0;
        if (utterance_active && current_frame == hold_frame && !marker_taken[1 - held_port] && !last_markers_taken)
          fail($sformatf("tok_data port %0d gave no marker of frame %0d while port %0d was held for %0d cycles",
                         1 - held_port, current_frame, held_port, hold_length));
      end
    end
    for (int j = 0; j < 2; j++)
      tok_ready[j] <= !tok_hold && !store_hold && !stall(tok_stall_pct) && !(hold_active && held_port == j);
  end

  // LINK STORE REFILL
  // With word 15 of params.hex set to k, the token ports are held at the start
  // of the readout of frame 16w + k - 1 until PASSES counts the passes of the
  // w windows before it, so that frame 16w + k and those after it are built
  // from the links that the passes returned. They are held again at the start
  // of the last frame's readout, once the frame is built, while FREE_LINKS is
  // read: it must then count out exactly the links of the last window.
  initial forever begin
    logic [31:0]     value;
    longint unsigned limit;
    longint unsigned since;
    int unsigned     resident;
    wait (store_hold);
    since = cycle;
    limit = cycle + 200_000;
    if (current_frame == last_frame) begin
      while (!(tok_valid[0] && int'(tok_data[61:46]) == last_frame)
             && !(tok_valid[1] && int'(tok_data[125:110]) == last_frame) && utterance_active && cycle < limit)
        @(posedge clk);
      host.read(REG_FREE_LINKS, value);
      resident = 0;
      for (int f = last_frame / 16 * 16; f <= last_frame; f++)
        resident += frame_links[f];
      check(value == LINKS_TOTAL - resident,
            $sformatf("FREE_LINKS %0d with frame %0d built, expected %0d for the %0d links of frames %0d to %0d",
                      value, last_frame, LINKS_TOTAL - resident, resident, last_frame / 16 * 16, last_frame));
      note($sformatf("FREE_LINKS %0d with the %0d links of frames %0d to %0d in the store", value, resident,
                     last_frame / 16 * 16, last_frame));
    end else begin
      do
        host.read(REG_PASSES, value);
      while (value - start_passes < current_frame / 16 && utterance_active && cycle < limit);
      check(value - start_passes >= current_frame / 16,
            $sformatf("PASSES advanced by %0d while frame %0d was held, expected %0d", value - start_passes,
                      current_frame + 1, current_frame / 16));
      note($sformatf("token ports held %0d cycles at frame %0d for the passes before it", cycle - since,
                     current_frame));
    end
    store_hold = 0;
  end

  // FINISH
  initial forever begin
    wait (finish_requested && !finish_acked);
    host.write(REG_CTRL, CTRL_FINISH);
    finish_acked = 1;
  end

  // SWAP WATCH
  // STATUS is read back to back from the offer of the watched frame's arcs
  // until its first token comes out, so a swap held for more than one read
  // shows SWAP_HELD.
  initial forever begin
    logic [31:0]     status;
    longint unsigned limit;
    wait (swap_watch && current_frame == swap_frame && release_arcs);
    limit = cycle + 20_000;
    while (swap_first_token == 0 && utterance_active && cycle < limit) begin
      host.read(REG_STATUS, status);
      swap_samples++;
      if (status[STATUS_SWAP_HELD])
        swap_held_samples++;
    end
    swap_watch = 0;
  end

  // OUTPUT MONITORS
  always @(posedge clk) begin
    if (cycle >= quiet_from && cycle <= quiet_until && !quiet_reported) begin
      if (arc_ready != '0 || tok_valid != '0 || axi_awvalid || axi_wvalid
          || (cycle <= bready_quiet_until && axi_bready)) begin
        fail($sformatf("output raised %0d cycles after %s: arc_ready %b tok_valid %b awvalid %b wvalid %b bready %b",
                       cycle - quiet_origin, quiet_reason, arc_ready, tok_valid, axi_awvalid, axi_wvalid, axi_bready));
        quiet_reported = 1;
      end
    end

    for (int j = 0; j < 2; j++)
      if (tok_pending[j] && !stability_excused && !in_core_reset
          && (!tok_valid[j] || tok_data[64*j +: 64] !== tok_data_seen[64*j +: 64]))
        fail($sformatf("tok_data port %0d withdrawn or changed before tok_ready: 0x%016h to 0x%016h (valid %0b)",
                       j, tok_data_seen[64*j +: 64], tok_data[64*j +: 64], tok_valid[j]));
    tok_pending   <= in_core_reset ? 2'b00 : tok_valid & ~tok_ready;
    tok_data_seen <= tok_data;

    if (axi_awvalid && axi_awready || axi_wvalid && axi_wready || axi_bvalid && axi_bready || cfg_ack)
      last_progress = cycle;
  end

  always @(posedge clk) begin
    if (axi_bvalid && axi_bready)
      last_response_cycle = cycle;
    if (restart_watch && cfg_ack && restart_ack_cycle == 0)
      restart_ack_cycle = cycle;
    if (restart_watch && axi_wvalid && axi_wready && axi_wdata == '0)
      padding_beats++;
    if (restart_answered) begin
      if (axi_awvalid && !awvalid_before)
        dropped_bursts++;
      if (axi_wvalid && axi_wready && axi_wdata != '0)
        dropped_beats++;
      if (arc_ready != '0 && !ready_before) begin
        restart_ready_cycle = cycle;
        restart_answered = 0;
        restart_watch = 0;
        tok_hold = 1;
      end
    end
    awvalid_before <= axi_awvalid;
    ready_before   <= arc_ready != '0;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - last_progress > watchdog_cycles || cycle > max_cycles) begin
      fail($sformatf("watchdog: %s at cycle %0d, frame %0d of %0d being read out",
                     cycle > max_cycles ? "cycle limit" : "no transfer for a long time", cycle, current_frame,
                     last_frame));
      note($sformatf("ports: arc_valid %b arc_ready %b tok_valid %b tok_ready %b awvalid %b wvalid %b bvalid %b bready %b",
                     arc_valid, arc_ready, tok_valid, tok_ready, axi_awvalid, axi_wvalid, axi_bvalid, axi_bready));
      begin
        string sizes;
        sizes = "";
        for (int i = 0; i < LANES; i++)
          sizes = $sformatf("%s %0d", sizes, lane_queue[i].size());
        note($sformatf("lane queues%s, last STATUS 0x%02h, markers pending %0b", sizes, last_status,
                       markers_pending));
      end
      finish_bench();
    end
  end

  // STATUS POLLER
  // Cycles are sorted by STATUS.PASS only when the samples at both ends of an
  // interval agree, because a sample is taken at an unknown point of the access.
  initial forever begin
    logic [31:0] status;
    bit          previous_pass;
    bit          have_previous;
    have_previous = 0;
    wait (poller_on);
    poller_busy = 1;
    while (poller_on) begin
      host.read(REG_STATUS, status);
      last_status = status;
      if (have_previous && previous_pass == status[STATUS_PASS]) begin
        if (status[STATUS_PASS]) begin
          pass_offered  += interval_offered;
          pass_accepted += interval_accepted;
          pass_cycles   += interval_cycles;
        end else begin
          normal_offered  += interval_offered;
          normal_accepted += interval_accepted;
          normal_cycles   += interval_cycles;
        end
      end
      interval_offered  = 0;
      interval_accepted = 0;
      interval_cycles   = 0;
      previous_pass = status[STATUS_PASS];
      have_previous = 1;
    end
    poller_busy = 0;
  end

  // RING HOST
  function automatic void marker_record(logic [63:0] record, bit okay);
    int          frame;
    int unsigned links;
    logic [15:0] offset;
    frame  = int'(record[61:46]);
    links  = record[45:33];
    offset = record[32:17];
    check(record[16:0] == '0, $sformatf("marker record of frame %0d has bits 16:0 0x%0h", frame, record[16:0]));
    if (frame < 1 || frame > last_frame) begin
      fail($sformatf("marker record names frame %0d, outside 1 to %0d", frame, last_frame));
      pending_links.delete();
      return;
    end
    marker_count[frame]++;
    check(marker_count[frame] == 1, $sformatf("frame %0d has %0d marker records", frame, marker_count[frame]));
    check(previous_marker < 0 || frame == previous_marker - 1 || frame > previous_marker,
          $sformatf("marker of frame %0d follows the marker of frame %0d", frame, previous_marker));
    previous_marker = frame;
    check(links == pending_links.size(),
          $sformatf("marker of frame %0d counts %0d links, the ring holds %0d", frame, links, pending_links.size()));
    check(offset == case_frames[frame][39:24],
          $sformatf("marker of frame %0d gives offset %0d, expected %0d", frame, offset, case_frames[frame][39:24]));
    if (full_run && case_params[8] != 0)
      check(links == case_frames[frame][12:0],
            $sformatf("frame %0d spills %0d links, expected %0d", frame, links, case_frames[frame][12:0]));
    foreach (pending_links[i]) begin
      link_record_t link;
      int source;
      int destination;
      string key;
      link = pending_links[i];
      destination = slot_state[frame][link.destination_slot];
      source      = slot_state[frame - 1][link.source_slot];
      if (destination < 0 || source < 0) begin
        fail($sformatf("link into frame %0d from slot 0x%03h to slot 0x%03h names a slot that emitted no token",
                       frame, link.source_slot, link.destination_slot));
        continue;
      end
      key = key_of_link(frame, source, destination, link.label, link.cost, link.tot);
      if (link.lost) begin
        lost_links[key]++;
        lost_records++;
      end else begin
        got_links[key]++;
      end
      spilled_records++;
    end
    pending_links.delete();
    partial_beat = 0;
  endfunction

  function automatic void parse_burst(logic [31:0] offset, logic [16*256-1:0] beats, bit okay);
    bit padding;
    padding = 0;
    for (int beat = 0; beat < 16; beat++) begin
      logic [255:0] data;
      logic [63:0]  record [4];
      data = beats[256*beat +: 256];
      for (int r = 0; r < 4; r++)
        record[r] = data[64*r +: 64];
      if (padding) begin
        check(data == '0, $sformatf("burst at ring offset 0x%0h: beat %0d follows padding but is not empty",
                                    offset, beat));
        continue;
      end
      if (data == '0) begin
        check(pending_links.size() == 0 && !partial_beat,
              $sformatf("burst at ring offset 0x%0h: empty beat %0d before the marker of the frame", offset, beat));
        padding = 1;
        continue;
      end
      if (record[0][63:62] == 2'b11) begin
        check(record[1] == '0 && record[2] == '0 && record[3] == '0,
              $sformatf("burst at ring offset 0x%0h: marker beat %0d has other records", offset, beat));
        marker_record(record[0], okay);
        continue;
      end
      check(!partial_beat, $sformatf("burst at ring offset 0x%0h: beat %0d follows a part-filled beat", offset,
                                     beat));
      for (int r = 0; r < 4; r++) begin
        case (record[r][63:62])
          2'b10: pending_links.push_back('{destination_slot: record[r][61:52], source_slot: record[r][51:42],
                                           cost: record[r][41:27], label: record[r][26:11], tot: record[r][10:0],
                                           lost: !okay});
          2'b00: begin
            check(record[r] == '0, $sformatf("burst at ring offset 0x%0h: empty record %0d of beat %0d is 0x%016h",
                                             offset, r, beat, record[r]));
            partial_beat = 1;
          end
          default: fail($sformatf("burst at ring offset 0x%0h: record %0d of beat %0d is 0x%016h", offset, r, beat,
                                  record[r]));
        endcase
      end
    end
  endfunction

  initial forever begin
    @(posedge clk);
    if (ring_reader_on && memory.done.size() > 0) begin
      bit read_now;
      read_now = !host_late || ring_drain || memory.done.size() >= ring_size / 512 - 1
                 || cycle - memory.last_transfer > 4000;
      if (host_late && memory.done.size() >= ring_size / 512 - 1)
        ring_full_events++;
      if (read_now) begin
        ring_reader_busy = 1;
        if (host_late && !ring_drain)
          repeat (host_delay) @(posedge clk);
        while (memory.done.size() > 0) begin
          logic [31:0]       offset;
          logic [16*256-1:0] beats;
          bit                okay;
          offset = memory.done[0].offset;
          beats  = memory.done[0].beats;
          okay   = memory.done[0].okay;
          void'(memory.done.pop_front());
          parse_burst(offset, beats, okay);
          host_rptr = (offset + 512) % ring_size;
        end
        memory.rptr = host_rptr;
        host.write(REG_RING_RPTR, host_rptr);
        ring_reader_busy = 0;
      end
    end
  end

  // RESETS
  task automatic mark_core_reset_start();
    in_core_reset = 1;
    core_reset_cycle = cycle;
    quiet_reason = "a core reset began";
    quiet_origin = cycle;
    quiet_from = cycle + 6;
    quiet_until = 64'hFFFF_FFFF_FFFF_FFFF;
    bready_quiet_until = 64'hFFFF_FFFF_FFFF_FFFF;
    quiet_reported = 0;
    stability_excused = 1;
    utterance_active = 0;
    markers_pending = 0;
    foreach (lane_queue[i])
      lane_queue[i].delete();
  endtask

  task automatic mark_core_reset_end();
    in_core_reset = 0;
    core_resets_done++;
    quiet_reason = "a core reset ended";
    quiet_origin = cycle;
    quiet_until = cycle + INIT_CYCLES;
    bready_quiet_until = cycle;
    fork
      begin
        repeat (INIT_CYCLES - 48) @(posedge clk);
        reset_probe = 0;
      end
    join_none
    stability_excused = 0;
  endtask

  // The simulator inlines every task at every call, so the long tasks below
  // run in server processes of their own and the callers only hand over
  // their arguments. This keeps the build of the bench short.
  int core_reset_clk_cycles;
  int core_reset_cfg_cycles;
  bit core_reset_probe;
  int unsigned core_reset_go = 0;
  int unsigned core_reset_done = 0;

  task automatic core_reset(input int clk_cycles = 32, input int cfg_cycles = 4, input bit probe = 0);
    core_reset_clk_cycles = clk_cycles;
    core_reset_cfg_cycles = cfg_cycles;
    core_reset_probe = probe;
    core_reset_go++;
    wait (core_reset_done == core_reset_go);
  endtask

  initial forever begin
    wait (core_reset_done != core_reset_go);
    core_reset_body(core_reset_clk_cycles, core_reset_cfg_cycles, core_reset_probe);
    core_reset_done = core_reset_go;
  end

  // Core reset of clk_cycles clk cycles that also covers cfg_cycles cfg_clk cycles.
  task automatic core_reset_body(input int clk_cycles = 32, input int cfg_cycles = 4, input bit probe = 0);
    longint unsigned cfg_start;
    @(posedge clk);
    rst_n <= 1'b0;
    reset_probe = probe;
    mark_core_reset_start();
    cfg_start = host.cycle;
    repeat (clk_cycles) @(posedge clk);
    while (host.cycle - cfg_start < cfg_cycles + 1)
      @(posedge clk);
    rst_n <= 1'b1;
    mark_core_reset_end();
  endtask

  int cfg_reset_cfg_cycles;
  int cfg_reset_clk_cycles;
  int unsigned cfg_reset_go = 0;
  int unsigned cfg_reset_done = 0;

  task automatic cfg_reset(input int cfg_cycles = 4, input int clk_cycles = 8);
    cfg_reset_cfg_cycles = cfg_cycles;
    cfg_reset_clk_cycles = clk_cycles;
    cfg_reset_go++;
    wait (cfg_reset_done == cfg_reset_go);
  endtask

  initial forever begin
    wait (cfg_reset_done != cfg_reset_go);
    cfg_reset_body(cfg_reset_cfg_cycles, cfg_reset_clk_cycles);
    cfg_reset_done = cfg_reset_go;
  end

  task automatic cfg_reset_body(input int cfg_cycles = 4, input int clk_cycles = 8);
    longint unsigned clk_start;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    host.monitor_on = 0;
    clk_start = cycle;
    repeat (cfg_cycles) @(posedge cfg_clk);
    while (cycle - clk_start < clk_cycles + 1)
      @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        host.monitor_on = 1;
      end
    join_none
  endtask

  int unsigned wait_init_go = 0;
  int unsigned wait_init_done = 0;

  task automatic wait_init();
    wait_init_go++;
    wait (wait_init_done == wait_init_go);
  endtask

  initial forever begin
    wait (wait_init_done != wait_init_go);
    wait_init_body();
    wait_init_done = wait_init_go;
  end

  // Reads right after a core reset may still be refused with cfg_err.
  task automatic wait_init_body();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      host.access(1'b0, REG_STATUS, '0, status, error);
      polls++;
    end while ((error || status[STATUS_INIT]) && polls < 200);
    check(!error && !status[STATUS_INIT], $sformatf("STATUS 0x%02h, cfg_err %0b: initialisation does not end after a reset",
                                                    status, error));
  endtask

  task automatic power_up();
    fork
      begin
        repeat (32) @(posedge clk);
        while (host.cycle < 5) @(posedge clk);
        rst_n <= 1'b1;
        mark_core_reset_end();
      end
      begin
        repeat (4) @(posedge cfg_clk);
        while (cycle < 9) @(posedge cfg_clk);
        cfg_rst_n <= 1'b1;
        repeat (2) @(posedge cfg_clk);
        host.monitor_on = 1;
      end
    join
    wait_init();
  endtask

  logic [11:0] check_read_address;
  logic [31:0] check_read_mask;
  logic [31:0] check_read_value;
  string check_read_what;
  int unsigned check_read_go = 0;
  int unsigned check_read_done = 0;

  task automatic check_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    check_read_address = address;
    check_read_mask = mask;
    check_read_value = value;
    check_read_what = what;
    check_read_go++;
    wait (check_read_done == check_read_go);
  endtask

  initial forever begin
    wait (check_read_done != check_read_go);
    check_read_body(check_read_address, check_read_mask, check_read_value, check_read_what);
    check_read_done = check_read_go;
  end

  // REGISTER ACCESS TASKS
  task automatic check_read_body(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    host.read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                    value, mask));
  endtask

  task automatic check_reset_values(input string what);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      register_t entry;
      entry = register_entry(i);
      check_read(entry.address, entry.mask, entry.value, what);
    end
    check_read(REG_CTRL, '1, '0, {what, ", CTRL reads 0"});
  endtask

  task automatic read_counters(output logic [31:0] arcs, output logic [31:0] dropped, output logic [31:0] lost,
                               output logic [31:0] passes);
    host.read(REG_ARCS, arcs);
    host.read(REG_DROPPED_ARCS, dropped);
    host.read(REG_LOST_LINKS, lost);
    host.read(REG_PASSES, passes);
  endtask

  task automatic write_case_registers();
    start_state = '0;
    hash_seed   = '0;
    lane_beam   = 16'h0800;
    frame_beam  = 16'h0200;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      register_t entry;
      entry = register_entry(i);
      if (entry.writable && entry.address < REG_RING_BASE)
        host.write(entry.address, entry.value);
    end
    for (int i = 0; i < 256 && case_regs[i][43:32] != 12'hFFF; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = case_regs[i][43:32];
      data    = case_regs[i][31:0];
      host.write(address, data);
      case (address)
        REG_START_STATE: start_state = data[19:0];
        REG_HASH_SEED:   hash_seed   = data[25:0];
        REG_LANE_BEAM:   lane_beam   = {1'b0, data[14:0]};
        REG_FRAME_BEAM:  frame_beam  = data[15:0];
        default: ;
      endcase
    end
    host.write(REG_RING_BASE, ring_base);
    host.write(REG_RING_SIZE, ring_size);
  endtask

  // UTTERANCES
  task automatic clear_scoreboard();
    got_tokens.delete();
    got_links.delete();
    lost_links.delete();
    inserts_building.delete();
    inserts_lookup.delete();
    frame_state_slot.delete();
    pending_links.delete();
    foreach (lane_queue[i])
      lane_queue[i].delete();
    for (int f = 0; f < FRAME_CAPACITY; f++) begin
      frame_emitted[f] = 0;
      marker_count[f]  = 0;
      burst_stretch[f] = 0;
      frame_links[f]   = 0;
      for (int i = 0; i < LANES; i++)
        lane_stalls[f][i] = 0;
      for (int s = 0; s < 1024; s++)
        slot_state[f][s] = -1;
    end
    port_words         = '{0, 0};
    marker_taken       = '{0, 0};
    current_frame      = 0;
    markers_pending    = 0;
    last_markers_taken = 0;
    partial_beat       = 0;
    previous_marker    = -1;
    lost_records       = 0;
    spilled_records    = 0;
    arcs_accepted      = 0;
    arcs_linked        = 0;
    release_arcs       = 0;
    release_pending    = 0;
    store_hold         = 0;
    probe_requests     = 0;
    probe_inserts      = 0;
    rotate_lane        = 0;
  endtask

  bit start_case_finish_at_start;
  bit start_case_started;
  int unsigned start_case_go = 0;
  int unsigned start_case_done = 0;

  task automatic start_case(input bit finish_at_start = 0, input bit started = 0);
    start_case_finish_at_start = finish_at_start;
    start_case_started = started;
    start_case_go++;
    wait (start_case_done == start_case_go);
  endtask

  initial forever begin
    wait (start_case_done != start_case_go);
    start_case_body(start_case_finish_at_start, start_case_started);
    start_case_done = start_case_go;
  end

  // Start the loaded case. With finish_at_start the START write carries
  // FINISH, so frame 1 is the last frame. With started the START has been
  // written already and the case runs on the initialisation that it began.
  task automatic start_case_body(input bit finish_at_start = 0, input bit started = 0);
    logic [31:0] wptr;
    if (!case_loaded)
      return;
    write_case_registers();
    host_rptr = '0;
    host.write(REG_RING_RPTR, '0);
    read_counters(start_arcs, start_dropped, start_lost, start_passes);
    clear_scoreboard();
    lane_policy      = case_params[1];
    full_run         = !finish_at_start;
    last_frame       = finish_at_start ? 1 : int'(case_params[0]);
    pass_gate        = finish_at_start ? 0 : int'(case_params[15]);
    finish_requested = finish_at_start;
    finish_acked     = finish_at_start;
    ring_drain       = 0;
    memory.arm(ring_base, ring_size, '0);
    utterance_active = 1;
    stability_excused = 1;
    if (!started) begin
      host.write(REG_CTRL, CTRL_CLEAR_OVERFLOW | CTRL_START | (finish_at_start ? CTRL_FINISH : 32'h0));
      quiet_reason = "the START write was acknowledged";
      quiet_origin = cycle;
      quiet_from = cycle;
      quiet_until = cycle + INIT_CYCLES - 40;
      bready_quiet_until = 0;
      quiet_reported = 0;
    end
    start_cycle = cycle;
    stability_excused = 0;
    tok_hold = 0;
    hold_new_arcs = 0;

    // The ring position after START is RING_WPTR, or the place after failed
    // bursts that the host has moved RING_RPTR past.
    host.read(REG_RING_WPTR, wptr);
    check(wptr < ring_size && wptr[8:0] == 0, $sformatf("RING_WPTR 0x%08h after START", wptr));
    if (ring_resume_set)
      wptr = ring_resume;
    ring_resume_set = 0;
    memory.arm(ring_base, ring_size, wptr % ring_size);
    host_rptr = wptr % ring_size;
    if (wptr != 0)
      host.write(REG_RING_RPTR, host_rptr);
    memory.checks_on = 1;
    ring_reader_on = 1;
  endtask

  longint unsigned wait_case_end_budget;
  int unsigned wait_case_end_go = 0;
  int unsigned wait_case_end_done = 0;

  task automatic wait_case_end(input longint unsigned budget = 400_000);
    wait_case_end_budget = budget;
    wait_case_end_go++;
    wait (wait_case_end_done == wait_case_end_go);
  endtask

  initial forever begin
    wait (wait_case_end_done != wait_case_end_go);
    wait_case_end_body(wait_case_end_budget);
    wait_case_end_done = wait_case_end_go;
  end

  task automatic wait_case_end_body(input longint unsigned budget = 400_000);
    logic [31:0] status;
    longint unsigned limit;
    limit = cycle + budget;
    while (!last_markers_taken && cycle < limit && utterance_active)
      @(posedge clk);
    check(last_markers_taken, $sformatf("the markers of the last frame %0d were not taken", last_frame));
    do begin
      host.read(REG_STATUS, status);
    end while (!status[STATUS_DONE] && cycle < limit);
    end_cycle = cycle;
    check(status[STATUS_DONE], $sformatf("STATUS 0x%02h: DONE not set after the last frame", status));

    // drain the ring
    while (!memory.idle() && cycle < limit)
      @(posedge clk);
    check(memory.idle(), "AXI bursts still open after STATUS.DONE");
    ring_drain = 1;
    while ((memory.done.size() > 0 || ring_reader_busy) && cycle < limit)
      @(posedge clk);
    ring_reader_on = 0;
    utterance_active = 0;
  endtask

  string check_case_what;
  int unsigned check_case_expected_failed_links;
  int unsigned check_case_go = 0;
  int unsigned check_case_done = 0;

  task automatic check_case(input string what, input int unsigned expected_failed_links = 0);
    check_case_what = what;
    check_case_expected_failed_links = expected_failed_links;
    check_case_go++;
    wait (check_case_done == check_case_go);
  endtask

  initial forever begin
    wait (check_case_done != check_case_go);
    check_case_body(check_case_what, check_case_expected_failed_links);
    check_case_done = check_case_go;
  end

  task automatic check_case_body(input string what, input int unsigned expected_failed_links = 0);
    logic [31:0] arcs;
    logic [31:0] dropped;
    logic [31:0] lost;
    logic [31:0] passes;
    logic [31:0] free_links;
    logic [31:0] status;
    logic [31:0] wptr;
    int unsigned mismatches;
    int unsigned emitted;

    // tokens
    mismatches = 0;
    foreach (expected_tokens[key])
      if (int'(key[51:36]) <= last_frame && (!got_tokens.exists(key) || got_tokens[key] != expected_tokens[key])) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: token frame %0d state %0d cost %0d expected, not emitted", what, key[51:36],
                         key[35:16], key[15:0]));
      end
    foreach (got_tokens[key])
      if (!expected_tokens.exists(key)) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: token frame %0d state %0d cost %0d emitted, not expected", what, key[51:36],
                         key[35:16], key[15:0]));
      end
    check(mismatches == 0, $sformatf("%s: %0d token mismatches", what, mismatches));
    emitted = 0;
    for (int f = 0; f <= last_frame; f++) begin
      emitted += frame_emitted[f];
      check(frame_emitted[f] == case_frames[f][23:13],
            $sformatf("%s: frame %0d emits %0d tokens, expected %0d", what, f, frame_emitted[f],
                      case_frames[f][23:13]));
    end
    if (full_run)
      check(emitted == case_params[5], $sformatf("%s: %0d tokens in all, expected %0d", what, emitted,
                                                 case_params[5]));

    // lattice
    check(pending_links.size() == 0, $sformatf("%s: %0d link records after the last marker", what,
                                               pending_links.size()));
    for (int f = 1; f <= last_frame; f++)
      check(marker_count[f] == 1, $sformatf("%s: frame %0d has %0d marker records in the ring", what, f,
                                            marker_count[f]));
    if (full_run && case_params[8] != 0) begin
      mismatches = 0;
      foreach (expected_links[key]) begin
        int unsigned seen;
        seen = (got_links.exists(key) ? got_links[key] : 0) + (lost_links.exists(key) ? lost_links[key] : 0);
        if (seen != expected_links[key]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: link %s expected %0d times, spilled %0d times", what, key, expected_links[key],
                           seen));
        end
      end
      foreach (got_links[key])
        if (!expected_links.exists(key)) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: link %s spilled, not expected", what, key));
        end
      check(mismatches == 0, $sformatf("%s: %0d link mismatches", what, mismatches));
      check(spilled_records == case_params[6], $sformatf("%s: %0d links spilled, expected %0d", what,
                                                         spilled_records, case_params[6]));
    end
    check(lost_records == expected_failed_links,
          $sformatf("%s: %0d link records in failed bursts, expected %0d", what, lost_records, expected_failed_links));

    // counters
    read_counters(arcs, dropped, lost, passes);
    check(arcs - start_arcs == 32'(arcs_accepted),
          $sformatf("%s: ARCS advanced by %0d, the lanes took %0d words", what, arcs - start_arcs, arcs_accepted));
    if (full_run) begin
      check(dropped - start_dropped == case_params[3],
            $sformatf("%s: DROPPED_ARCS advanced by %0d, expected %0d", what, dropped - start_dropped, case_params[3]));
      if (case_params[4] == 32'hFFFF_FFFF)
        check(lost - start_lost > lost_records, $sformatf("%s: LOST_LINKS advanced by %0d, expected more than %0d",
                                                          what, lost - start_lost, lost_records));
      else
        check(lost - start_lost == case_params[4] + lost_records,
              $sformatf("%s: LOST_LINKS advanced by %0d, expected %0d", what, lost - start_lost,
                        case_params[4] + lost_records));
      check(passes - start_passes == case_params[7],
            $sformatf("%s: PASSES advanced by %0d, expected %0d", what, passes - start_passes, case_params[7]));
    end else begin
      check(passes - start_passes == 1, $sformatf("%s: PASSES advanced by %0d, expected 1", what,
                                                  passes - start_passes));
    end
    host.read(REG_FREE_LINKS, free_links);
    check(free_links == LINKS_TOTAL, $sformatf("%s: FREE_LINKS %0d when idle, expected %0d", what, free_links,
                                               LINKS_TOTAL));

    // status and ring pointer
    host.read(REG_STATUS, status);
    check(status[STATUS_DONE] && !status[STATUS_BUSY] && !status[STATUS_PASS] && !status[STATUS_INIT]
          && !status[STATUS_SPILL_ERR] && !status[STATUS_SWAP_HELD] && !status[STATUS_FINISH_PENDING],
          $sformatf("%s: STATUS 0x%02h when idle, expected DONE alone besides OVERFLOW", what, status));
    if (full_run)
      check(status[STATUS_OVERFLOW] == (case_params[4] != 0),
            $sformatf("%s: STATUS.OVERFLOW %0b with %0d lost links expected", what, status[STATUS_OVERFLOW],
                      case_params[4]));
    if (memory.errors_sent == 0) begin
      host.read(REG_RING_WPTR, wptr);
      check(wptr == memory.next_offset, $sformatf("%s: RING_WPTR 0x%0h, the last burst ended at 0x%0h", what,
                                                  wptr, memory.next_offset));
    end
    note($sformatf("%s: %0d tokens, %0d links, %0d bursts, %0d cycles from START to DONE", what, emitted,
                   spilled_records, memory.bursts_answered, end_cycle - start_cycle));
  endtask

  task automatic run_case(input string what);
    start_case();
    wait_case_end();
    check_case(what);
  endtask

  // Stop offering arcs and taking tokens, for a START or reset in mid-traffic.
  task automatic quiesce();
    longint unsigned limit;
    hold_new_arcs = 1;
    tok_hold = 1;
    limit = cycle + 20000;
    while (arc_valid != '0 && cycle < limit)
      @(posedge clk);
    check(arc_valid == '0, $sformatf("lanes did not take the arcs offered: arc_valid %b arc_ready %b", arc_valid,
                                     arc_ready));
    repeat (200) @(posedge clk);
    utterance_active = 0;
    markers_pending = 0;
    foreach (lane_queue[i])
      lane_queue[i].delete();
    ring_reader_on = 0;
  endtask

  task automatic wait_frame(input int frame);
    while (utterance_active && current_frame < frame)
      @(posedge clk);
  endtask

  // FIGURES
  task automatic print_throughput(input string prefix);
    $display("FIGURE %sthroughput_pct %0.2f", prefix, percent(normal_accepted, normal_offered));
    if (pass_cycles > 0)
      $display("FIGURE %sbackward_throughput_pct %0.2f", prefix, percent(pass_accepted, pass_offered));
    else
      fail("no interval with STATUS.PASS set was seen");
    note($sformatf("offered lane-cycles %0d outside passes and %0d in passes, over %0d and %0d cycles",
                   normal_offered, pass_offered, normal_cycles, pass_cycles));
  endtask

  task automatic start_poller();
    interval_offered = 0;
    interval_accepted = 0;
    interval_cycles = 0;
    poller_on = 1;
  endtask

  task automatic stop_poller();
    poller_on = 0;
    wait (!poller_busy);
  endtask

  // TESTS
  // With lane policy 3 the lanes run in step on distinct banks, and each
  // offers its arcs of a frame once the readout of the frame has ended.
  task automatic test_workload();
    load_case(case_path);
    if (case_params[1] == 3) begin
      arcs_after_readout  = 1;
      lanes_in_step       = 1;
      memory.b_delay_min  = 1;
    end else if (case_params[1] != 0) begin
      note("the workload case does not route lanes by bank, so it has bank conflicts");
    end
    start_case();
    start_poller();
    wait_case_end();
    stop_poller();
    check_case("workload");
    print_throughput("");
    $display("FIGURE cycles %0d", end_cycle - start_cycle);
  endtask

  task automatic test_conflicts();
    real tokens_per_frame;
    load_case(case_path);
    start_case();
    start_poller();
    wait_case_end();
    stop_poller();
    check_case("conflicts");
    tokens_per_frame = real'(case_params[5]) / real'(last_frame + 1);
    $display("FIGURE conflict_tokens_per_frame %0.1f", tokens_per_frame);
    $display("FIGURE conflict_table_load_pct %0.2f", 100.0 * tokens_per_frame / 1024.0);
    $display("FIGURE conflict_requests_per_insert %0.3f",
             probe_inserts == 0 ? 0.0 : real'(probe_requests) / real'(probe_inserts));
    $display("FIGURE conflict_reissue_pct %0.2f", percent(probe_requests - probe_inserts, probe_requests));
    print_throughput("conflict_");
  endtask

  task automatic test_overflow();
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] status;
    load_case(case_path);
    check(case_params[4] != 0, "the overflow case expects no lost links");
    run_case("overflow");
    host.read(REG_LOST_LINKS, lost_before);
    host.write(REG_CTRL, CTRL_CLEAR_OVERFLOW);
    host.read(REG_STATUS, status);
    check(!status[STATUS_OVERFLOW], $sformatf("STATUS 0x%02h: OVERFLOW stays set after CLEAR_OVERFLOW", status));
    host.read(REG_LOST_LINKS, lost_after);
    check(lost_after == lost_before, $sformatf("CLEAR_OVERFLOW changed LOST_LINKS from %0d to %0d", lost_before,
                                               lost_after));
  endtask

  task automatic test_spill();
    logic [31:0] status;
    logic [31:0] frame_held;
    logic [31:0] frame_later;
    logic [31:0] address;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    int unsigned failed_links;
    bit          swap_held_seen;
    longint unsigned limit;

    load_case(case_path);
    if (!$value$plusargs("ring_size=%d", ring_size))
      ring_size = 2048;
    ring_base = 32'h0002_3000 + 32'h200;
    host_late = 1;
    if (!$value$plusargs("host_delay=%d", host_delay))
      host_delay = 1500;
    if (!$value$plusargs("error_burst=%d", memory.error_burst))
      memory.error_burst = 2;
    memory.aw_stall_pct = 20;
    memory.w_stall_pct  = 20;
    memory.b_delay_max  = 8;
    start_case();

    // error response
    limit = cycle + 600_000;
    while (memory.errors_sent == 0 && cycle < limit && !last_markers_taken)
      @(posedge clk);
    check(memory.errors_sent == 1, "no burst received the error response");
    if (memory.errors_sent == 1) begin
      do begin
        host.read(REG_STATUS, status);
      end while (!status[STATUS_SPILL_ERR] && cycle < limit);
      check(status[STATUS_SPILL_ERR], "STATUS.SPILL_ERR not set after an error response");
      host.read(REG_SPILL_ERR_ADDR, address);
      check(address == memory.error_address, $sformatf("SPILL_ERR_ADDR 0x%08h, the failed burst was at 0x%08h",
                                                       address, memory.error_address));

      // Hold the error while decoding runs on until the frame directory is full.
      swap_held_seen = 0;
      frame_held = 0;
      repeat (60) begin
        host.read(REG_STATUS, status);
        if (status[STATUS_SWAP_HELD]) begin
          swap_held_seen = 1;
          break;
        end
        if (status[STATUS_DONE] || last_markers_taken)
          break;
        repeat (500) @(posedge clk);
      end
      if (last_frame >= 36) begin
        check(swap_held_seen, "STATUS.SWAP_HELD not set while a pass waits for CLEAR_ERR");
        host.read(REG_FRAME, frame_held);
        repeat (2000) @(posedge clk);
        host.read(REG_FRAME, frame_later);
        check(frame_held == frame_later, $sformatf("FRAME moved from %0d to %0d while the swap was held",
                                                   frame_held, frame_later));
        check(frame_held >= 31 && frame_held <= 34,
              $sformatf("decoding held at frame %0d with the first window unpassed, expected 31 to 34", frame_held));
        note($sformatf("swap held at frame %0d with the first pass stopped by the error", frame_held));
      end
      host.read(REG_STATUS, status);
      check(status[STATUS_PASS] && status[STATUS_SPILL_ERR],
            $sformatf("STATUS 0x%02h while the error is held: PASS and SPILL_ERR expected", status));
      host.read(REG_LOST_LINKS, lost_before);

      failed_links = memory.failed_link_records;
      memory.spill_stopped = 0;
      host.write(REG_CTRL, CTRL_CLEAR_ERR);
      host.read(REG_STATUS, status);
      check(!status[STATUS_SPILL_ERR], $sformatf("STATUS 0x%02h: SPILL_ERR stays set after CLEAR_ERR", status));
      repeat (200) @(posedge clk);
      host.read(REG_LOST_LINKS, lost_after);
      check(lost_after - lost_before == failed_links,
            $sformatf("LOST_LINKS rose by %0d at CLEAR_ERR, the failed burst held %0d links", lost_after - lost_before,
                      failed_links));
      note($sformatf("failed burst at 0x%08h held %0d links", memory.error_address, failed_links));
    end
    wait_case_end();
    check(ring_full_events > 0, "the ring never filled");
    check_case("spill", memory.errors_sent == 1 ? failed_links : 0);
  endtask

  task automatic test_stalls();
    load_case(case_path);
    tok_stall_pct = 30;
    lane_gap_pct  = 10;
    hold_period   = 5000;
    hold_length   = 1500;
    memory.aw_stall_pct = 50;
    memory.w_stall_pct  = 40;
    memory.b_delay_max  = 30;
    ring_size = 8192;
    run_case("stalls");
  endtask

  task automatic test_cases();
    string list;
    string path;
    if (!$value$plusargs("cases=%s", list))
      list = case_path;
    void'($value$plusargs("ring_size=%d", ring_size));
    for (int first = 0, i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first) begin
          path = list.substr(first, i - 1);
          load_case(path);
          memory.b_delay_min = case_params[23][15:0];
          memory.b_delay_max = case_params[23][31:16];
          run_case(path);
        end
        first = i + 1;
      end

    // A ring of more than 256 bursts must see the ninth bit of the burst offset.
    if (ring_size > 32'h2_0000)
      check(memory.highest_offset >= 32'h2_0000,
            $sformatf("the highest burst offset was 0x%0h in a ring of %0d bytes", memory.highest_offset, ring_size));
  endtask

  task automatic test_restart();
    load_case(case_path);
    run_case("first utterance");

    // START and FINISH in one write make frame 1 the last frame.
    start_case(1);
    wait_case_end();
    check_case("START with FINISH");

    // START while BUSY
    start_case();
    wait_frame(6);
    quiesce();
    run_case("START in mid-utterance");

    // START during a pass
    restart_in_pass("tests/cases/restart", RESTART_OUTSTANDING);
    restart_in_pass("tests/cases/restart", RESTART_OPEN);
    restart_in_pass("tests/cases/restart", RESTART_BETWEEN);
    restart_in_pass("tests/cases/restart", RESTART_FAILED);
    restart_in_pass("tests/cases/restart", RESTART_CLEAR_WITH);
    restart_in_pass("tests/cases/restart", RESTART_CLEAR_AFTER);
  endtask

  // START is written once frame 16 has been emitted and the first pass has a
  // burst outstanding (STATUS 0x06), or once a failed burst has stopped the
  // pass. The restarted utterance is then run to its end on the
  // initialisation of that START.
  localparam int RESTART_OUTSTANDING = 0;   // right after a new address
  localparam int RESTART_OPEN        = 1;   // the same under W stalls, so that the burst is open
  localparam int RESTART_BETWEEN     = 2;   // with every response taken, so that the START is later
  localparam int RESTART_FAILED      = 3;   // the pass waits for CLEAR_ERR, the next burst stalls in W
  localparam int RESTART_CLEAR_WITH  = 4;   // both outstanding bursts fail, CLEAR_ERR and START in one write
  localparam int RESTART_CLEAR_AFTER = 5;   // both outstanding bursts fail, START and then CLEAR_ERR

  // ring position for the next case after a START, past the failed places
  bit          ring_resume_set = 0;
  logic [31:0] ring_resume     = '0;

  task automatic restart_in_pass(input string path, input int mode);
    logic [31:0]     status;
    logic [31:0]     value;
    logic [31:0]     unused;
    bit              error;
    longint unsigned limit;
    longint unsigned reference;
    longint          after_answer;
    longint          after_response;
    longint          after_later;
    int unsigned     saved_min;
    int unsigned     saved_max;
    string           what;
    bit              failed_burst;
    bit              failed_pair;
    logic [31:0]     lost_before;
    logic [31:0]     error_address;
    logic [31:0]     skip_offset;

    failed_burst = mode >= RESTART_FAILED;
    failed_pair = mode >= RESTART_CLEAR_WITH;
    case (mode)
      RESTART_OUTSTANDING: what = "START during a pass";
      RESTART_OPEN:        what = "START with a burst open";
      RESTART_BETWEEN:     what = "START between bursts";
      RESTART_FAILED:      what = "START after a failed burst";
      RESTART_CLEAR_WITH:  what = "CLEAR_ERR and START after two failed bursts";
      default:             what = "START and then CLEAR_ERR after two failed bursts";
    endcase
    load_case(path);
    saved_min = memory.b_delay_min;
    saved_max = memory.b_delay_max;
    memory.b_delay_min = 40;
    memory.b_delay_max = 0;
    memory.error_burst = failed_burst ? 2 : 0;
    memory.error_count = failed_pair ? 2 : 1;
    memory.w_stall_pct = (mode == RESTART_OPEN) ? 75 : 0;
    start_case();
    limit = cycle + 200_000;

    // trigger
    status = '0;
    if (failed_burst) begin
      while (!memory.spill_stopped && utterance_active && cycle < limit)
        @(posedge clk);
      do
        host.read(REG_STATUS, status);
      while (!status[STATUS_SPILL_ERR] && utterance_active && cycle < limit);
    end else begin
      wait_frame(17);
      do begin
        while (memory.outstanding == 0 && utterance_active && cycle < limit)
          @(posedge clk);
        host.read(REG_STATUS, status);
      end while (!(status == 32'h06 && memory.outstanding != 0) && utterance_active && cycle < limit);
    end
    check(utterance_active && cycle < limit,
          $sformatf("%s: %s: no point to restart was found, STATUS 0x%02h", path, what, status));
    note($sformatf("%s: STATUS 0x%02h at frame %0d with %0d bursts outstanding before the START", what, status,
                   current_frame, memory.outstanding));

    // The host stops graph fetch and the ring reader, then writes START alone
    hold_new_arcs = 1;
    while (arc_valid != '0 && cycle < limit)
      @(posedge clk);
    ring_reader_on = 0;
    wait (!ring_reader_busy);
    if (failed_burst || mode == RESTART_BETWEEN) begin
      while ((memory.response_queue.size() != 0 || axi_bvalid || axi_awvalid
              || (mode == RESTART_BETWEEN && !memory.idle())) && cycle < limit)
        @(posedge clk);
    end else begin
      int unsigned issued;
      issued = memory.bursts_issued;
      while (memory.bursts_issued == issued && cycle < limit)
        @(posedge clk);
    end

    // The failed places are the last two issued, and the host moves RING_RPTR past them.
    if (failed_pair) begin
      host.read(REG_SPILL_ERR_ADDR, error_address);
      skip_offset = (((error_address & 32'hFFFF_FE00) - ring_base) + 512) % ring_size;
      check(memory.errors_sent == 2 && error_address[0] && skip_offset == memory.next_offset,
            $sformatf("%s: %s: SPILL_ERR_ADDR 0x%08h after %0d failed bursts, the next ring offset 0x%0h",
                      path, what, error_address, memory.errors_sent, memory.next_offset));
      note($sformatf("%s: failed places up to SPILL_ERR_ADDR 0x%08h, the host moves RING_RPTR to 0x%0h", what,
                     error_address, skip_offset));
      host_rptr = skip_offset;
      memory.rptr = skip_offset;
      host.write(REG_RING_RPTR, skip_offset);
    end
    if (failed_burst)
      host.read(REG_LOST_LINKS, lost_before);

    dropped_words = 0;
    dropped_bursts = 0;
    dropped_beats = 0;
    padding_beats = 0;
    restart_ack_cycle = 0;
    restart_ready_cycle = 0;
    stability_excused = 1;
    restart_watch = 1;
    host.access(1'b1, REG_CTRL, (mode == RESTART_CLEAR_WITH) ? (CTRL_CLEAR_ERR | CTRL_START) : CTRL_START, unused,
                error);
    restart_answered = 1;
    utterance_active = 0;
    markers_pending = 0;
    foreach (lane_queue[i])
      lane_queue[i].delete();
    check(!error, $sformatf("%s: %s: the write was answered with cfg_err", path, what));

    // The initialisation ends no sooner than 288 cycles after the START reached the core, which
    // is at most a few cycles before the answer.
    repeat (200) @(posedge clk);
    host.read(REG_STATUS, status);
    check(restart_ready_cycle == 0 && status[STATUS_INIT],
          $sformatf("%s: %s: arc_ready 0x%02h and STATUS 0x%02h 200 cycles after the answer", path, what,
                    arc_ready, status));
    if (mode == RESTART_CLEAR_AFTER)
      host.write(REG_CTRL, CTRL_CLEAR_ERR);
    limit = cycle + 20_000;
    while (restart_ready_cycle == 0 && cycle < limit)
      @(posedge clk);
    if (restart_ready_cycle == 0) begin
      fail($sformatf("%s: %s: arc_ready never rose again", path, what));
      restart_answered = 0;
      restart_watch = 0;
      return;
    end

    // bound, from the answer or from the last response, whichever is later
    reference = (last_response_cycle > restart_ack_cycle) ? last_response_cycle : restart_ack_cycle;
    after_answer   = longint'(restart_ready_cycle) - longint'(restart_ack_cycle);
    after_response = longint'(restart_ready_cycle) - longint'(last_response_cycle);
    after_later    = longint'(restart_ready_cycle) - longint'(reference);
    note($sformatf("%s: arc_ready rose %0d cycles after the answer and %0d after the last write response", what,
                   after_answer, after_response));
    check(after_response >= INIT_CYCLES && after_later <= INIT_CYCLES + RESTART_CYCLES,
          $sformatf("%s: %s: arc_ready rose %0d cycles after the answer and %0d after the last response, expected %0d to %0d after the later",
                    path, what, after_answer, after_response, INIT_CYCLES, INIT_CYCLES + RESTART_CYCLES));
    check(dropped_words == 0, $sformatf("%s: %s: %0d token words after the answer", path, what, dropped_words));
    check(dropped_bursts == 0, $sformatf("%s: %s: %0d bursts issued after the answer", path, what,
                                         dropped_bursts));
    check(dropped_beats == 0, $sformatf("%s: %s: %0d beats with records after the answer", path, what,
                                        dropped_beats));
    note($sformatf("%s: %0d empty beats padded the open burst", what, padding_beats));
    if (mode == RESTART_OPEN)
      check(padding_beats != 0, $sformatf("%s: %s: no burst was open at the START", path, what));
    check(memory.idle() && memory.outstanding == 0,
          $sformatf("%s: %s: %0d bursts open when the initialisation ended", path, what, memory.outstanding));

    // registers before any arc of the restarted utterance
    host.read(REG_FRAME, value);
    check(value == 0, $sformatf("%s: %s: FRAME %0d after the restart", path, what, value));
    host.read(REG_FREE_LINKS, value);
    check(value == LINKS_TOTAL, $sformatf("%s: %s: FREE_LINKS %0d after the restart, expected %0d", path, what,
                                          value, LINKS_TOTAL));
    host.read(REG_STATUS, status);
    check(status[STATUS_BUSY] && !status[STATUS_PASS] && !status[STATUS_SPILL_ERR] && !status[STATUS_INIT],
          $sformatf("%s: %s: STATUS 0x%02h after the restart", path, what, status));

    // The failed links go with the initialisation, and the record of the failed places stays.
    if (failed_burst) begin
      host.read(REG_LOST_LINKS, value);
      check(value == lost_before, $sformatf("%s: %s: LOST_LINKS %0d after the restart, %0d before it", path, what,
                                            value, lost_before));
    end
    if (failed_pair) begin
      host.read(REG_SPILL_ERR_ADDR, value);
      check(value == error_address, $sformatf("%s: %s: SPILL_ERR_ADDR 0x%08h after the restart, 0x%08h before it",
                                              path, what, value, error_address));
      ring_resume_set = 1;
      ring_resume = skip_offset;
    end

    // the restarted utterance
    memory.error_burst = 0;
    memory.error_count = 1;
    memory.w_stall_pct = 0;
    memory.b_delay_min = saved_min;
    memory.b_delay_max = saved_max;
    start_case(0, 1);
    wait_case_end();
    check_case({path, " after ", what});
  endtask

  // Every lane offers its arcs from the cycle in which the readout of the
  // frame before ends, so the frame's inserts meet no retire request.
  task automatic test_burst();
    logic [31:0] free_links;
    logic [31:0] lost;
    int unsigned shortest;
    int          first_quiet;

    load_case(case_path);
    arcs_after_readout = 1;
    first_quiet = -1;
    for (int f = 1; f < 16 && first_quiet < 0; f++)
      if (case_params[9][f - 1] && !case_params[9][f])
        first_quiet = f;
    free_check_frame = first_quiet + 1;
    start_case();

    // link store after the first bursts, before any pass frees a link
    wait (release_pending || !utterance_active);
    if (release_pending) begin
      host.read(REG_FREE_LINKS, free_links);
      host.read(REG_LOST_LINKS, lost);
      check(lost == start_lost, $sformatf("burst: LOST_LINKS rose by %0d by frame %0d", lost - start_lost,
                                          first_quiet));
      check(free_links == LINKS_TOTAL - arcs_linked,
            $sformatf("burst: FREE_LINKS %0d after %0d links into frames 1 to %0d, expected %0d", free_links,
                      arcs_linked, first_quiet, LINKS_TOTAL - arcs_linked));
      note($sformatf("FREE_LINKS %0d after %0d links into frames 1 to %0d", free_links, arcs_linked, first_quiet));
      release_pending = 0;
      release_arcs = 1;
    end

    // a burst while the first pass runs
    for (int f = 16; f <= last_frame && f < 32; f++)
      if (case_params[9][f]) begin
        logic [31:0] status;
        wait (current_frame == f || !utterance_active);
        host.read(REG_STATUS, status);
        note($sformatf("STATUS 0x%02h while frame %0d is built", status, f));
        break;
      end
    wait_case_end();
    check_case("burst");

    shortest = '1;
    for (int f = 1; f <= last_frame && f < 32; f++)
      if (case_params[9][f]) begin
        check(burst_stretch[f] >= case_params[10],
              $sformatf("burst: every lane took an arc for at most %0d cycles in a row while frame %0d was built, expected %0d",
                        burst_stretch[f], f, case_params[10]));
        if (burst_stretch[f] < shortest)
          shortest = burst_stretch[f];
      end
    $display("FIGURE burst_insert_cycles %0d", shortest);
  endtask

  // The pass of the first window is kept running by holding axi_awready low,
  // so the directed frames of each case are built during a pass with live
  // compaction.
  task automatic test_holds();
    string list;
    if (!$value$plusargs("cases=%s", list))
      list = case_path;
    for (int first = 0, i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          hold_case(list.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  task automatic hold_case(input string path);
    logic [31:0] status;
    logic [63:0] masks;
    int unsigned probe_stalls;
    int          first;
    int          last;

    load_case(path);
    first = int'(case_params[11]);
    last  = int'(case_params[12]);
    masks = {case_params[14], case_params[13]};
    held_frame    = int'(case_params[16]);
    held_state    = case_params[17][19:0];
    held_stalls   = 0;
    held_lanes    = '0;
    held_releases = 0;
    held_longest  = 0;
    foreach (held_run[i])
      held_run[i] = 0;
    pair_frame = int'(case_params[20]);
    pair_lane.delete();
    pair_cycle.delete();
    same_cycle_pairs = 0;
    next_cycle_pairs = 0;
    swap_frame        = int'(case_params[19]);
    swap_samples      = 0;
    swap_held_samples = 0;
    swap_last_arc     = 0;
    swap_first_token  = 0;
    swap_watch        = swap_frame != 0;
    arcs_after_readout = 1;
    memory.aw_stall_pct = 100;
    start_case();

    wait (current_frame == first + 1 || !utterance_active);
    host.read(REG_STATUS, status);
    check(status[STATUS_PASS], $sformatf("%s: STATUS 0x%02h while frame %0d is built, PASS expected", path, status,
                                         current_frame));
    wait (current_frame > last || !utterance_active);
    memory.aw_stall_pct = 0;
    wait_case_end();
    check_case(path);

    // probe lanes
    if (masks != '0) begin
      probe_stalls = 0;
      for (int f = first; f <= last && f < first + 8; f++) begin
        logic [7:0] lanes;
        lanes = masks[8 * (f - first) +: 8];
        for (int i = 0; i < LANES; i++)
          if (lanes[i]) begin
            check(lane_stalls[f][i] == 0,
                  $sformatf("%s: lane %0d, whose slots no pipe holds, stalled %0d cycles while frame %0d was built",
                            path, i, lane_stalls[f][i], f));
            probe_stalls += lane_stalls[f][i];
          end
      end
      $display("FIGURE hold_probe_stall_cycles %0d", probe_stalls);
    end

    // arcs that wait on a held slot
    if (held_frame != 0) begin
      logic [LANES-1:0] wanted;
      wanted = case_params[18][LANES-1:0];
      note($sformatf("%s: held-slot arcs stalled: %0d lane-cycles in frame %0d on lanes %b, longest wait %0d cycles",
                     path, held_stalls, held_frame, held_lanes, held_longest));
      note($sformatf("%s: held-slot waits of %0d cycles or more ended by a release: %0d", path, HELD_RELEASE_RUN,
                     held_releases));
      check(held_stalls > 0 && (held_lanes & wanted) == wanted,
            $sformatf("%s: arcs to the held state stalled lanes %b for %0d lane-cycles, lanes %b must stall", path,
                      held_lanes, held_stalls, wanted));
      check(held_releases > 0, $sformatf("%s: no wait on the held slot lasted %0d cycles", path, HELD_RELEASE_RUN));
    end

    // pairs of arcs to one state
    if (pair_frame != 0) begin
      int unsigned stalls;
      stalls = 0;
      for (int i = 0; i < LANES; i++)
        stalls += lane_stalls[pair_frame][i];
      note($sformatf("%s: pairs of lanes that took arcs to one state in frame %0d: %0d in one cycle, %0d in adjacent cycles",
                     path, pair_frame, same_cycle_pairs, next_cycle_pairs));
      check(same_cycle_pairs > 0 && next_cycle_pairs > 0,
            $sformatf("%s: %0d pairs in one cycle and %0d in adjacent cycles, both must occur", path, same_cycle_pairs,
                      next_cycle_pairs));
      check(stalls == 0, $sformatf("%s: lanes stalled %0d cycles while frame %0d was built", path, stalls, pair_frame));
    end

    // swap held by a compaction
    if (swap_frame != 0) begin
      note($sformatf("%s: SWAP_HELD in %0d of %0d STATUS reads before frame %0d came out, first token %0d cycles after its last arc",
                     path, swap_held_samples, swap_samples, swap_frame, swap_first_token - swap_last_arc));
      check(swap_held_samples > 0, $sformatf("%s: STATUS.SWAP_HELD never seen at the swap to frame %0d", path,
                                             swap_frame));
    end

    // late-queued token over a row of the frame before
    if (case_params[21] != 0) begin
      int frame;
      int state;
      int slot;
      frame = int'(case_params[21]);
      state = int'(case_params[22]);
      slot  = -1;
      for (int i = 0; i < 1024; i++)
        if (slot_state[frame][i] == state)
          slot = i;
      if (slot < 0) begin
        fail($sformatf("%s: late-queued state %0d not emitted in frame %0d", path, state, frame));
      end else begin
        note($sformatf("%s: late-queued token in slot 0x%03h of frame %0d, state %0d there in frame %0d, %0d in frame %0d",
                       path, slot, frame, slot_state[frame - 1][slot], frame - 1, slot_state[frame + 1][slot], frame + 1));
        check(slot_state[frame - 1][slot] >= 0 && slot_state[frame - 1][slot] != state
              && slot_state[frame + 1][slot] != state,
              $sformatf("%s: slot 0x%03h of the late-queued token holds states %0d and %0d in frames %0d and %0d", path,
                        slot, slot_state[frame - 1][slot], slot_state[frame + 1][slot], frame - 1, frame + 1));
      end
    end
    held_frame = 0;
    pair_frame = 0;
    swap_frame = 0;
    swap_watch = 0;
  endtask

  // Register decode, two failed bursts that are outstanding together, then the failed places
  // that the host finds from the registers.
  task automatic test_errors();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] address;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] failed_links;
    logic [31:0] failed_first;
    logic [11:0] unused[4] = '{12'h050, 12'h054, 12'h400, 12'h800};
    bit          error;
    longint unsigned limit;

    // read-only registers refuse writes and keep their values
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      register_t entry;
      entry = register_entry(i);
      if (!entry.writable) begin
        host.access(1'b1, entry.address, ~entry.value, data, error);
        check(error, $sformatf("write to read-only register 0x%03h answered without cfg_err", entry.address));
        check_read(entry.address, entry.mask, entry.value, "read-only register after a refused write");
      end
    end

    // bits 1:0 of the address are ignored, and no address beyond the table answers
    for (int low = 1; low < 4; low++)
      check_read(REG_ID | 12'(low), '1, ID_VALUE, $sformatf("read of ID at 0x%03h", low));
    host.write(REG_FRAME_BEAM | 12'h3, 32'h0000_0177);
    check_read(REG_FRAME_BEAM, '1, 32'h0177, "write to FRAME_BEAM at 0x01F");
    foreach (unused[i]) begin
      host.access(1'b0, unused[i], '0, data, error);
      check(error, $sformatf("read of unused address 0x%03h answered without cfg_err", unused[i]));
      host.access(1'b1, unused[i], '1, data, error);
      check(error, $sformatf("write to unused address 0x%03h answered without cfg_err", unused[i]));
    end

    // two failed bursts
    load_case(case_path);
    if (!$value$plusargs("error_burst=%d", memory.error_burst))
      memory.error_burst = 2;
    memory.error_count = 2;
    start_case();
    limit = cycle + 400_000;
    while (memory.errors_sent < 2 && cycle < limit && !last_markers_taken)
      @(posedge clk);
    check(memory.errors_sent == 2, $sformatf("%0d error responses sent, two expected", memory.errors_sent));
    while (memory.outstanding != 0 && cycle < limit)
      @(posedge clk);
    failed_first = memory.first_error_address;
    do begin
      host.read(REG_STATUS, status);
    end while (!status[STATUS_SPILL_ERR] && cycle < limit);
    check(status[STATUS_SPILL_ERR], "STATUS.SPILL_ERR not set after two error responses");
    host.read(REG_SPILL_ERR_ADDR, address);
    check(address == (memory.error_address | 32'h1),
          $sformatf("SPILL_ERR_ADDR 0x%08h, the failed bursts were at 0x%08h and 0x%08h", address, failed_first,
                    memory.error_address));

    // no burst after the errors until CLEAR_ERR
    repeat (2000) @(posedge clk);
    check(memory.bursts_issued == memory.bursts_answered && memory.errors_sent == 2,
          $sformatf("%0d bursts issued after the error responses", memory.bursts_issued - memory.bursts_answered));
    host.read(REG_LOST_LINKS, lost_before);
    failed_links = memory.failed_link_records;
    memory.spill_stopped = 0;
    host.write(REG_CTRL, CTRL_CLEAR_ERR);
    repeat (200) @(posedge clk);
    host.read(REG_LOST_LINKS, lost_after);
    check(lost_after - lost_before == failed_links,
          $sformatf("LOST_LINKS rose by %0d at CLEAR_ERR, the failed bursts held %0d links", lost_after - lost_before,
                    failed_links));
    note($sformatf("failed bursts at 0x%08h and 0x%08h held %0d links, SPILL_ERR_ADDR 0x%08h", failed_first,
                   memory.error_address, failed_links, address));
    wait_case_end();
    check_case("errors", failed_links);

    // failed places found from the registers
    // A core reset before each scenario brings the ring offset back to 0, so that the fourth burst,
    // whose response is held until the fifth is written whole, is at 0x10600.
    load_case("tests/cases/overflow");
    ring_base = 32'h0001_0000;
    ring_size = 32'h0000_4000;
    memory.hold_burst = 4;
    memory.hold_cycles = 3000;
    for (int scenario = 0; scenario < 3; scenario++) begin
      string       what;
      string       found_text;
      string       failed_text;
      logic [31:0] found[$];
      logic [31:0] failed[$];
      logic [31:0] offset;
      int unsigned errors_expected;
      bit          same;

      what = scenario == 0 ? "fourth and fifth bursts failed" : scenario == 1 ? "fourth burst failed"
                                                                               : "fifth burst failed";
      memory.error_burst = scenario == 2 ? 5 : 4;
      memory.error_count = scenario == 0 ? 2 : 1;
      errors_expected = memory.error_count;
      core_reset();
      wait_init();
      start_case();
      limit = cycle + 400_000;
      while ((memory.errors_sent < errors_expected || memory.outstanding != 0) && cycle < limit)
        @(posedge clk);
      check(memory.errors_sent == errors_expected,
            $sformatf("%s: %0d error responses sent, %0d expected", what, memory.errors_sent, errors_expected));
      check(memory.hold_overtaken, $sformatf("%s: the fifth burst was not written whole while the fourth waited",
                                             what));
      do begin
        host.read(REG_STATUS, status);
      end while (!status[STATUS_SPILL_ERR] && cycle < limit);
      check(status[STATUS_SPILL_ERR], $sformatf("%s: STATUS.SPILL_ERR not set", what));

      // The host skips the recorded place and, with bit 0 set, the place before it.
      host.read(REG_SPILL_ERR_ADDR, address);
      found.delete();
      offset = {address[31:1], 1'b0} - ring_base;
      found.push_back(ring_base + offset);
      if (address[0])
        found.push_back(ring_base + (offset + ring_size - 512) % ring_size);
      found.sort();
      failed = memory.failed_addresses;
      failed.sort();
      same = found.size() == failed.size();
      found_text = "";
      foreach (found[i])
        found_text = {found_text, $sformatf(" 0x%08h", found[i])};
      failed_text = "";
      foreach (failed[i])
        failed_text = {failed_text, $sformatf(" 0x%08h", failed[i])};
      foreach (found[i])
        same &= i < failed.size() && found[i] == failed[i];
      check(same, $sformatf("%s: SPILL_ERR_ADDR 0x%08h gives the failed places%s, the failed bursts were at%s",
                            what, address, found_text, failed_text));

      failed_links = memory.failed_link_records;
      memory.spill_stopped = 0;
      host.write(REG_CTRL, CTRL_CLEAR_ERR);
      note($sformatf("%s: SPILL_ERR_ADDR 0x%08h, failed places%s", what, address, found_text));
      wait_case_end();
      check_case(what, failed_links);
    end
    memory.hold_burst = 0;
  endtask

  // Follow the host side of the handshake for one cfg_clk cycle.
  task automatic host_step(inout bit seen, inout bit seen_low, inout bit error);
    @(posedge cfg_clk);
    if (!seen && cfg_ack) begin
      seen  = 1;
      error = cfg_err;
      host.lower();
    end else if (seen && !cfg_ack) begin
      seen_low = 1;
    end
  endtask

  // A register write crossed by a reset that starts k cfg_clk cycles after
  // the request rises.
  task automatic reset_in_transfer(input int k, input bit core);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;
    int unsigned resets;
    bit seen;
    bit seen_low;
    bit error;
    value = 32'h0000_1000 + k;
    seen = 0;
    seen_low = 0;
    error = 0;
    host.read(REG_LANE_BEAM, previous);
    resets = core_resets_done;
    host.acquire();
    host.raise(1'b1, REG_LANE_BEAM, value);
    for (int i = 0; i < k; i++)
      host_step(seen, seen_low, error);
    fork
      if (core)
        core_reset();
      else
        cfg_reset();
    join_none

    if (core) begin
      for (int i = 0; i < 400 && !(seen && seen_low); i++)
        host_step(seen, seen_low, error);
      check(seen && seen_low, $sformatf("core reset %0d cycles into a write: the handshake did not end (ack seen %0b)",
                                        k, seen));
      wait (core_resets_done == resets + 1);
    end else begin
      for (int i = 0; i < 5; i++)
        host_step(seen, seen_low, error);
      check(!cfg_ack && !cfg_err, $sformatf("cfg_ack %0b cfg_err %0b during a configuration reset", cfg_ack,
                                            cfg_err));
      wait (cfg_rst_n === 1'b1);
      if (!seen) begin
        bit seen_after;
        host.wait_ack(10, seen_after, data, error);
        check(!seen_after, $sformatf("configuration reset %0d cycles into a write: the request held across it was answered",
                                     k));
        host.lower();
      end
      repeat (2) @(posedge cfg_clk);
    end
    host.release_port();

    if (core) begin
      wait_init();
      check_read(REG_LANE_BEAM, '1, 32'h0800, $sformatf("core reset %0d cycles into a write", k));
    end else begin
      host.read(REG_LANE_BEAM, data);
      check(data == previous || data == value,
            $sformatf("configuration reset %0d cycles into a write: LANE_BEAM 0x%0h, expected 0x%0h or 0x%0h", k,
                      data, previous, value));
      if (seen && !error)
        check(data == value, $sformatf("configuration reset %0d cycles into a write: an acknowledged write was lost",
                                       k));
    end
  endtask

  // An access in the first cfg_clk cycle after a reset ends.
  task automatic access_after_reset(input bit core, input logic [31:0] value);
    logic [31:0] data;
    int unsigned resets;
    bit seen;
    bit error;
    if (core) begin
      resets = core_resets_done;
      fork
        core_reset();
      join_none
      wait (core_resets_done == resets + 1);
      host.access(1'b1, REG_FRAME_BEAM, value, data, error);
      wait_init();
      check_read(REG_FRAME_BEAM, '1, error ? 32'h0200 : value,
                 $sformatf("write in the first cycle after a core reset, cfg_err %0b", error));
    end else begin
      host.acquire();
      fork
        cfg_reset();
      join_none
      wait (cfg_rst_n === 1'b0);
      wait (cfg_rst_n === 1'b1);

      // raised at the edge that ends the reset
      host.raise_now(1'b0, REG_ID, '0);
      host.wait_ack(host.timeout_cycles, seen, data, error);
      check(seen && !error && data == ID_VALUE,
            $sformatf("read of ID raised in the first cycle after a configuration reset: ack %0b data 0x%08h cfg_err %0b",
                      seen, data, error));
      host.lower();
      host.wait_ack_low(host.timeout_cycles, seen);
      host.release_port();
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit seen;
    int unsigned transfer_cycles;
    int unsigned resets;

    load_case(case_path);
    check_reset_values("after power-up");

    // register port errors
    host.access(1'b0, 12'hFFC, '0, data, error);
    check(error, "read of an unused address answered without cfg_err");
    host.access(1'b1, REG_ID, 32'h1234_5678, data, error);
    check(error, "write to ID answered without cfg_err");
    host.access(1'b1, REG_PASSES, 32'h1, data, error);
    check(error, "write to PASSES answered without cfg_err");
    check_read(REG_ID, '1, ID_VALUE, "ID after a refused write");
    check_read(REG_PASSES, '1, '0, "PASSES after a refused write");
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      register_t entry;
      entry = register_entry(i);
      if (entry.writable) begin
        host.write(entry.address, 32'hA5A5_5A5A);
        check_read(entry.address, entry.mask, 32'hA5A5_5A5A, "read back");
        host.write(entry.address, entry.value);
      end
    end

    // length of a transfer
    host.write(REG_LANE_BEAM, 32'h0800);
    transfer_cycles = host.last_ack_cycles + 3;
    note($sformatf("a register write takes %0d cfg_clk cycles to its acknowledge", host.last_ack_cycles));

    // resets in each cycle of a register transfer
    for (int k = 0; k <= transfer_cycles; k++)
      reset_in_transfer(k, 1);
    for (int k = 0; k <= transfer_cycles; k++)
      reset_in_transfer(k, 0);

    // accesses during each reset
    resets = core_resets_done;
    fork
      core_reset(160, 30, 1);
    join_none
    wait (rst_n === 1'b0);
    repeat (4) @(posedge cfg_clk);
    host.access(1'b1, REG_LANE_BEAM, 32'h0000_0123, data, error);
    check(error, "write during a core reset answered without cfg_err");
    host.access(1'b0, REG_ID, '0, data, error);
    check(error, "read during a core reset answered without cfg_err");
    wait (core_resets_done == resets + 1);
    wait_init();
    check_reset_values("after a core reset with accesses");

    host.write(REG_LANE_BEAM, 32'h0000_0456);
    fork
      cfg_reset(20, 8);
    join_none
    wait (cfg_rst_n === 1'b0);
    repeat (5) @(posedge cfg_clk);
    host.acquire();
    host.raise(1'b1, REG_LANE_BEAM, 32'h0000_0789);
    host.wait_ack(12, seen, data, error);
    check(!seen, "write during a configuration reset was answered");
    wait (cfg_rst_n === 1'b1);
    host.wait_ack(10, seen, data, error);
    check(!seen, "write held across a configuration reset was answered");
    host.lower();
    repeat (2) @(posedge cfg_clk);
    host.release_port();
    check_read(REG_LANE_BEAM, '1, 32'h0456, "write raised during a configuration reset");

    // accesses in the first cycle after each reset
    access_after_reset(1, 32'h0000_0033);
    access_after_reset(0, '0);

    // both resets together at their minimum lengths
    fork
      core_reset();
      cfg_reset();
    join
    wait_init();
    check_reset_values("after both resets");

    // core reset in mid-traffic, then decode again
    start_case();
    wait_frame(5);
    resets = core_resets_done;
    fork
      begin
        repeat (3) @(posedge clk);
        core_reset(32, 4, 1);
      end
    join_none
    host.access(1'b0, REG_STATUS, '0, data, error);
    wait (core_resets_done == resets + 1);
    tok_hold = 0;
    hold_new_arcs = 0;
    ring_reader_on = 0;
    wait_init();
    check_reset_values("after a core reset in mid-traffic");
    run_case("decode after a core reset");

    // configuration reset in mid-traffic: decoding goes on
    start_case();
    wait_frame(5);
    host.acquire();
    host.raise(1'b0, REG_FRAME, '0);
    repeat (2) @(posedge cfg_clk);
    cfg_reset();
    host.lower();
    repeat (2) @(posedge cfg_clk);
    host.release_port();
    wait_case_end();
    check_case("decode across a configuration reset");

    // both resets in mid-traffic
    start_case();
    wait_frame(4);
    fork
      core_reset(32, 4, 1);
      cfg_reset();
    join
    wait_init();
    check_reset_values("after both resets in mid-traffic");
    run_case("decode after both resets");
  endtask

  // END OF RUN
  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_path));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    note($sformatf("test %s, case %s, seed %0d, clk period %0.3f ns", test_name, case_path, seed, clk_period_ns));
    power_up();
    case (test_name)
      "workload":  test_workload();
      "conflicts": test_conflicts();
      "overflow":  test_overflow();
      "spill":     test_spill();
      "stalls":    test_stalls();
      "cases":     test_cases();
      "resets":    test_resets();
      "restart":   test_restart();
      "burst":     test_burst();
      "holds":     test_holds();
      "errors":    test_errors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
