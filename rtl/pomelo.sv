// Pomelo-WFST lattice-generating decoder block.
module pomelo
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  // ARC PORT
  input  logic [LANES-1:0]      arc_valid,
  output logic [LANES-1:0]      arc_ready,
  input  logic [96*LANES-1:0]   arc_data,

  // TOKEN PORT
  output logic [1:0]            tok_valid,
  input  logic [1:0]            tok_ready,
  output logic [127:0]          tok_data,

  // LATTICE SPILL, AXI4 WRITE
  output logic [3:0]            axi_awid,
  output logic [31:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [255:0]          axi_wdata,
  output logic [31:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [3:0]            axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // REGISTER PORT
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  // TEST
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // RESETS
  logic rst;
  logic cfg_rst;
  logic core_in_reset;

  // REGISTER FILE
  logic        req_x;
  logic        we_x;
  logic [9:0]  addr_x;
  logic [31:0] wdata_x;
  logic        ack_x;
  logic [31:0] rdata_x;
  logic        err_x;
  logic [19:0] start_state;
  logic [25:0] hash_seed;
  logic [14:0] lane_beam;
  logic [15:0] frame_beam;
  logic [10:0] lattice_beam;
  logic [10:0] token_cap;
  logic [3:0]  cap_shift;
  logic [31:0] ring_base;
  logic [31:0] ring_size;
  logic [31:0] ring_rptr;
  logic        start;
  logic        finish;
  logic        clear_error;
  logic [12:0] free_links;

  // FRAME CONTROL
  logic                        init_busy;
  logic                        busy;
  logic                        done;
  logic                        finish_pending;
  logic                        swap_held;
  logic [15:0]                 frame;
  logic                        lanes_enable;
  logic                        frame_advance;
  logic [1:0]                  next_tag;
  logic [1:0]                  cur_tag;
  logic [15:0]                 cur_best;
  logic [4:0]                  cap_bin;
  logic                        swap_clear;
  logic [BANKS-1:0]            init_we;
  logic [6:0]                  init_row;
  logic [63:0]                 init_data;
  logic                        link_init;
  logic                        frame_beta_clear;
  logic                        readout_start;
  logic [15:0]                 readout_frame;
  logic                        readout_last;
  logic                        readout_done;
  logic                        pass_start;
  logic                        retire;
  logic [15:0]                 retire_frame;
  logic [15:0]                 retire_offset;
  logic                        retire_last;

  // LANES
  logic [LANES-1:0]            lane_marker_done;
  logic [LANES-1:0]            lane_req_valid;
  logic [LANES-1:0][9:0]       lane_req_slot;
  logic [LANES-1:0][63:0]      lane_req_word;
  logic [LANES-1:0]            lane_grant;
  logic [LANES-1:0]            lane_rsp_valid;
  logic [LANES-1:0][1:0]       lane_rsp_status;
  logic [LANES-1:0]            arc_accepted;
  logic [LANES-1:0]            arc_dropped;

  // HUB AND CROSSBAR
  logic [BANKS-1:0]            stream_req_valid;
  logic [BANKS-1:0][5:0]       stream_req_row;
  logic [BANKS-1:0]            stream_grant;
  logic [BANKS-1:0]            stream_rsp_valid;
  logic [3:0][63:0]            stream_rsp_data;
  logic [PIPES-1:0]            pipe_req_valid;
  logic [PIPES-1:0][9:0]       pipe_req_slot;
  logic [PIPES-1:0][1:0]       pipe_req_kind;
  logic [PIPES-1:0][63:0]      pipe_req_word;
  logic [PIPES-1:0]            pipe_grant;
  logic [PIPES-1:0]            pipe_rsp_valid;
  logic [PIPES-1:0][63:0]      pipe_rsp_data;
  logic [PIPES-1:0]            hold_req_valid;
  logic [PIPES-1:0][9:0]       hold_req_slot;
  logic [PIPES-1:0]            hold_grant;
  logic [PIPES-1:0]            hold_release;
  logic [PIPES-1:0]            hold_active;
  logic [PIPES-1:0]            list_scan;
  logic [PIPES-1:0]            compact_active;   // a hold, or a list scan that can end in one
  logic [BANKS-1:0]            bank_valid;
  logic [BANKS-1:0][3:0]       bank_id;
  logic [BANKS-1:0][LANES-1:0] bank_lane;

  // STATIONS
  logic [BANKS-1:0]            os_valid;
  logic [BANKS-1:0][1:0]       os_kind;
  logic [BANKS-1:0][3:0]       os_id;
  logic [BANKS-1:0][5:0]       os_row;
  logic [BANKS-1:0][63:0]      os_word;
  logic [BANKS-1:0]            res_valid;
  logic [BANKS-1:0][3:0]       res_id;
  logic [BANKS-1:0][1:0]       res_status;
  logic [BANKS-1:0][63:0]      res_data;
  logic [BANKS-1:0][15:0][6:0] hist;
  logic [BANKS-1:0][15:0]      best_cost;
  logic [BANKS-1:0]            station_lost_link;

  // CLUSTERS
  logic [CLUSTERS-1:0]         link_init_done;
  logic [CLUSTERS-1:0]         thread_room;
  logic [CLUSTERS-1:0]         thread_idle;
  logic [CLUSTERS-1:0][12:0]   chain_head;
  logic [CLUSTERS-1:0][12:0]   dead_head;
  logic [CLUSTERS-1:0][9:0]    free_count;
  logic [CLUSTERS-1:0]         spill_free_valid;
  logic [CLUSTERS-1:0][9:0]    spill_free_addr;
  logic [CLUSTERS-1:0]         spill_free_ready;
  logic                        cluster_enable;

  // PIPES AND THEIR CLUSTER PAIRS
  logic [PIPES-1:0][1:0]       pipe_link_valid;
  logic [PIPES-1:0][1:0]       pipe_link_write;
  logic [PIPES-1:0][1:0][9:0]  pipe_link_addr;
  logic [PIPES-1:0][1:0][63:0] pipe_link_word;
  logic [PIPES-1:0][1:0]       pipe_link_grant;
  logic [PIPES-1:0][1:0]       pipe_link_rvalid;
  logic [PIPES-1:0][1:0][63:0] pipe_link_rdata;
  logic [PIPES-1:0][1:0]       pipe_free_valid;
  logic [PIPES-1:0][1:0][9:0]  pipe_free_addr;
  logic [PIPES-1:0][1:0]       pipe_free_ready;
  logic [PIPES-1:0][1:0]       compact_valid;
  logic [PIPES-1:0][1:0][9:0]  compact_slot;
  logic [PIPES-1:0][1:0][9:0]  compact_list;
  logic [PIPES-1:0][1:0]       compact_pop;
  logic [PIPES-1:0]            rec_valid;
  logic [PIPES-1:0][63:0]      rec_data;
  logic [PIPES-1:0][12:0]      rec_ptr;
  logic [PIPES-1:0]            rec_ready;
  logic [PIPES-1:0]            g_read_valid;
  logic [PIPES-1:0][9:0]       g_read_slot;
  logic [PIPES-1:0][15:0]      g_read_frame;
  logic [PIPES-1:0]            g_read_grant;
  logic [PIPES-1:0]            g_read_rvalid;
  logic [PIPES-1:0][11:0]      g_read_value;
  logic [PIPES-1:0]            g_update_valid;
  logic [PIPES-1:0][9:0]       g_update_slot;
  logic [PIPES-1:0][15:0]      g_update_frame;
  logic [PIPES-1:0][11:0]      g_update_value;
  logic [PIPES-1:0]            g_update_ready;

  // PASS CONTROL, BETA STORE AND SPILL
  logic                        chain_take;
  logic                        dead_take;
  logic                        dir_full;
  logic                        dead_start;
  logic [PIPES-1:0][1:0][12:0] pipe_dead_head;
  logic                        frame_start;
  logic [1:0]                  frame_mode;
  logic                        frame_oldest;
  logic [15:0]                 frame_number;
  logic [15:0]                 frame_offset;
  logic [PIPES-1:0][1:0][12:0] pipe_chain_head;
  logic [PIPES-1:0]            pipe_frame_done;
  logic                        pass_beta_clear;
  logic                        beta_clearing;
  logic                        beta_idle;
  logic                        marker_valid;
  logic [15:0]                 marker_frame;
  logic [15:0]                 marker_offset;
  logic                        marker_ready;
  logic                        flush;
  logic                        spill_records_idle;
  logic                        spill_idle;
  logic                        pass_running;
  logic                        spill_quiet;
  logic                        spill_stop;
  logic                        pass_done;
  logic                        final_done;
  logic [31:0]                 ring_wptr;
  logic                        spill_error;
  logic [31:0]                 spill_error_addr;
  logic                        spill_lost_link;

  // RESET SYNCHRONISERS
  reset_sync u_rst_core (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  reset_sync u_rst_cfg (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .rst   (cfg_rst)
  );

  // The configuration side learns of a core reset through this register alone, so its
  // synchroniser sees one source and not the core reset tree.
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // REGISTER PORT
  cfg_port u_cfg (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .req_x           (req_x),
    .we_x            (we_x),
    .addr_x          (addr_x),
    .wdata_x         (wdata_x),
    .ack_x           (ack_x),
    .rdata_x         (rdata_x),
    .err_x           (err_x),
    .core_in_reset_x (core_in_reset)
  );

  // The free count of the link store is summed here and registered for the register file.
  always_ff @(posedge clk) begin
    free_links <= 13'(free_count[0]) + 13'(free_count[1]) + 13'(free_count[2]) + 13'(free_count[3])
                + 13'(free_count[4]) + 13'(free_count[5]) + 13'(free_count[6]) + 13'(free_count[7]);
  end

  cfg_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .req_x             (req_x),
    .we_x              (we_x),
    .addr_x            (addr_x),
    .wdata_x           (wdata_x),
    .ack_x             (ack_x),
    .rdata_x           (rdata_x),
    .err_x             (err_x),
    .start_state       (start_state),
    .hash_seed         (hash_seed),
    .lane_beam         (lane_beam),
    .frame_beam        (frame_beam),
    .lattice_beam      (lattice_beam),
    .token_cap         (token_cap),
    .cap_shift         (cap_shift),
    .ring_base         (ring_base),
    .ring_size         (ring_size),
    .ring_rptr         (ring_rptr),
    .start             (start),
    .finish            (finish),
    .clear_error       (clear_error),
    .init_busy         (init_busy),
    .busy              (busy),
    .pass_running      (pass_running),
    .spill_error       (spill_error),
    .done              (done),
    .finish_pending    (finish_pending),
    .swap_held         (swap_held),
    .frame             (frame),
    .ring_wptr         (ring_wptr),
    .spill_error_addr  (spill_error_addr),
    .free_links        (free_links),
    .arc_accepted      (arc_accepted),
    .arc_dropped       (arc_dropped),
    .station_lost_link (station_lost_link),
    .spill_lost_link   (spill_lost_link),
    .pass_done         (pass_done)
  );

  // The swap waits for a list scan as for a hold, because the list is threaded after it.
  assign compact_active = hold_active | list_scan;

  // FRAME CONTROL
  frame_ctrl #(
    .LANES (LANES)
  ) u_frame (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .finish           (finish),
    .spill_quiet      (spill_quiet),
    .start_state      (start_state),
    .hash_seed        (hash_seed),
    .token_cap        (token_cap),
    .cap_shift        (cap_shift),
    .init_busy        (init_busy),
    .busy             (busy),
    .done             (done),
    .finish_pending   (finish_pending),
    .swap_held        (swap_held),
    .frame            (frame),
    .lanes_enable     (lanes_enable),
    .frame_advance    (frame_advance),
    .lane_marker_done (lane_marker_done),
    .next_tag         (next_tag),
    .cur_tag          (cur_tag),
    .cur_best         (cur_best),
    .cap_bin          (cap_bin),
    .swap_clear       (swap_clear),
    .hist             (hist),
    .best_cost        (best_cost),
    .init_we          (init_we),
    .init_row         (init_row),
    .init_data        (init_data),
    .link_init        (link_init),
    .link_init_done   (link_init_done),
    .beta_clear       (frame_beta_clear),
    .beta_clearing    (beta_clearing),
    .thread_idle      (thread_idle),
    .hold_active      (compact_active),
    .readout_start    (readout_start),
    .readout_frame    (readout_frame),
    .readout_last     (readout_last),
    .readout_done     (readout_done),
    .pass_start       (pass_start),
    .retire           (retire),
    .retire_frame     (retire_frame),
    .retire_offset    (retire_offset),
    .retire_last      (retire_last),
    .dir_full         (dir_full),
    .final_done       (final_done)
  );

  // ARC LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane #(
      .LANE (i)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable        (lanes_enable),
      .frame_advance (frame_advance),
      .lane_beam     (lane_beam),
      .hash_seed     (hash_seed),
      .marker_done   (lane_marker_done[i]),
      .arc_valid     (arc_valid[i]),
      .arc_ready     (arc_ready[i]),
      .arc_data      (arc_data[96 * i +: 96]),
      .req_valid     (lane_req_valid[i]),
      .req_slot      (lane_req_slot[i]),
      .req_word      (lane_req_word[i]),
      .req_grant     (lane_grant[i]),
      .rsp_valid     (lane_rsp_valid[i]),
      .rsp_status    (lane_rsp_status[i]),
      .arc_accepted  (arc_accepted[i]),
      .arc_dropped   (arc_dropped[i])
    );
  end

  // LANE HUB
  lane_hub #(
    .LANES (LANES)
  ) u_hub (
    .clk              (clk),
    .rst              (rst),
    .lane_req_valid   (lane_req_valid),
    .lane_req_slot    (lane_req_slot),
    .lane_grant       (lane_grant),
    .stream_req_valid (stream_req_valid),
    .stream_grant     (stream_grant),
    .pipe_req_valid   (pipe_req_valid),
    .pipe_req_slot    (pipe_req_slot),
    .pipe_grant       (pipe_grant),
    .hold_req_valid   (hold_req_valid),
    .hold_req_slot    (hold_req_slot),
    .hold_grant       (hold_grant),
    .hold_release     (hold_release | {PIPES{init_busy}}),
    .hold_active      (hold_active),
    .bank_valid       (bank_valid),
    .bank_id          (bank_id),
    .bank_lane        (bank_lane)
  );

  // TOKEN CROSSBAR
  token_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk              (clk),
    .rst              (rst),
    .lane_req_valid   (lane_req_valid),
    .lane_req_slot    (lane_req_slot),
    .lane_req_word    (lane_req_word),
    .stream_req_row   (stream_req_row),
    .pipe_req_valid   (pipe_req_valid),
    .pipe_req_slot    (pipe_req_slot),
    .pipe_req_kind    (pipe_req_kind),
    .pipe_req_word    (pipe_req_word),
    .bank_valid       (bank_valid),
    .bank_id          (bank_id),
    .bank_lane        (bank_lane),
    .os_valid         (os_valid),
    .os_kind          (os_kind),
    .os_id            (os_id),
    .os_row           (os_row),
    .os_word          (os_word),
    .res_valid        (res_valid),
    .res_id           (res_id),
    .res_status       (res_status),
    .res_data         (res_data),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_status  (lane_rsp_status),
    .stream_rsp_valid (stream_rsp_valid),
    .stream_rsp_data  (stream_rsp_data),
    .pipe_rsp_valid   (pipe_rsp_valid),
    .pipe_rsp_data    (pipe_rsp_data)
  );

  // CLUSTERS
  // Every cluster can have work from the start of an initialisation to the end of the
  // final pass, and none outside it.
  assign cluster_enable = init_busy | busy;

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster
    cluster #(
      .CLUSTER (c)
    ) u_cluster (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .enable           (cluster_enable),
      .os_valid         (os_valid[2 * c +: 2]),
      .os_kind          (os_kind[2 * c +: 2]),
      .os_id            (os_id[2 * c +: 2]),
      .os_row           (os_row[2 * c +: 2]),
      .os_word          (os_word[2 * c +: 2]),
      .res_valid        (res_valid[2 * c +: 2]),
      .res_id           (res_id[2 * c +: 2]),
      .res_status       (res_status[2 * c +: 2]),
      .res_row          (),
      .res_data         (res_data[2 * c +: 2]),
      .next_tag         (next_tag),
      .cur_tag          (cur_tag),
      .cur_best         (cur_best),
      .frame_beam       (frame_beam),
      .cap_bin          (cap_bin),
      .cap_shift        (cap_shift),
      .pass_running     (pass_running),
      .swap_clear       (swap_clear),
      .init_start       (link_init),
      .init_done        (link_init_done[c]),
      .init_we          (init_we[2 * c +: 2]),
      .init_row         (init_row),
      .init_data        (init_data),
      .thread_room      (thread_room[c]),
      .thread_idle      (thread_idle[c]),
      .chain_head       (chain_head[c]),
      .chain_take       (chain_take),
      .dead_head        (dead_head[c]),
      .dead_take        (dead_take),
      .pipe_link_valid  (pipe_link_valid[c / 2][c % 2]),
      .pipe_link_write  (pipe_link_write[c / 2][c % 2]),
      .pipe_link_addr   (pipe_link_addr[c / 2][c % 2]),
      .pipe_link_word   (pipe_link_word[c / 2][c % 2]),
      .pipe_link_grant  (pipe_link_grant[c / 2][c % 2]),
      .pipe_link_rvalid (pipe_link_rvalid[c / 2][c % 2]),
      .pipe_link_rdata  (pipe_link_rdata[c / 2][c % 2]),
      .pipe_free_valid  (pipe_free_valid[c / 2][c % 2]),
      .pipe_free_addr   (pipe_free_addr[c / 2][c % 2]),
      .pipe_free_ready  (pipe_free_ready[c / 2][c % 2]),
      .compact_valid    (compact_valid[c / 2][c % 2]),
      .compact_slot     (compact_slot[c / 2][c % 2]),
      .compact_list     (compact_list[c / 2][c % 2]),
      .compact_pop      (compact_pop[c / 2][c % 2]),
      .spill_free_valid (spill_free_valid[c]),
      .spill_free_addr  (spill_free_addr[c]),
      .spill_free_ready (spill_free_ready[c]),
      .hist             (hist[2 * c +: 2]),
      .best_cost        (best_cost[2 * c +: 2]),
      .lost_link        (station_lost_link[2 * c +: 2]),
      .free_count       (free_count[c])
    );
  end

  // STREAMER
  // The streamer is held in reset while the table is initialised, so a START drops the
  // readout in progress and its queued tokens, and tok_valid stays low until frame 0.
  streamer u_streamer (
    .clk              (clk),
    .rst              (rst | init_busy),
    .scan_en          (scan_en),
    .readout_start    (readout_start),
    .readout_frame    (readout_frame),
    .readout_last     (readout_last),
    .readout_done     (readout_done),
    .stream_req_valid (stream_req_valid),
    .stream_req_row   (stream_req_row),
    .stream_grant     (stream_grant),
    .stream_rsp_valid (stream_rsp_valid),
    .stream_rsp_data  (stream_rsp_data),
    .thread_room      (thread_room),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_data         (tok_data)
  );

  // BACKWARD PIPES
  // The pipes are held in reset while the table is initialised, so a START drops the pass
  // in progress. Their holds are released at the hub and their late responses are ignored.
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    backward_pipe #(
      .PIPE (p)
    ) u_pipe (
      .clk            (clk),
      .rst            (rst | init_busy),
      .scan_en        (scan_en),
      .lattice_beam   (lattice_beam),
      .pass_running   (pass_running),
      .dead_start     (dead_start),
      .dead_head      (pipe_dead_head[p]),
      .frame_start    (frame_start),
      .frame_mode     (frame_mode),
      .frame_oldest   (frame_oldest),
      .frame_number   (frame_number),
      .frame_offset   (frame_offset),
      .chain_head     (pipe_chain_head[p]),
      .frame_done     (pipe_frame_done[p]),
      .busy           (),
      .rec_valid      (rec_valid[p]),
      .rec_data       (rec_data[p]),
      .rec_ptr        (rec_ptr[p]),
      .rec_ready      (rec_ready[p]),
      .g_read_valid   (g_read_valid[p]),
      .g_read_slot    (g_read_slot[p]),
      .g_read_frame   (g_read_frame[p]),
      .g_read_grant   (g_read_grant[p]),
      .g_read_rvalid  (g_read_rvalid[p]),
      .g_read_value   (g_read_value[p]),
      .g_update_valid (g_update_valid[p]),
      .g_update_slot  (g_update_slot[p]),
      .g_update_frame (g_update_frame[p]),
      .g_update_value (g_update_value[p]),
      .g_update_ready (g_update_ready[p]),
      .hold_req_valid (hold_req_valid[p]),
      .hold_req_slot  (hold_req_slot[p]),
      .hold_grant     (hold_grant[p]),
      .hold_release   (hold_release[p]),
      .list_scan      (list_scan[p]),
      .tok_req_valid  (pipe_req_valid[p]),
      .tok_req_slot   (pipe_req_slot[p]),
      .tok_req_kind   (pipe_req_kind[p]),
      .tok_req_word   (pipe_req_word[p]),
      .tok_grant      (pipe_grant[p]),
      .tok_rsp_valid  (pipe_rsp_valid[p]),
      .tok_rsp_data   (pipe_rsp_data[p]),
      .link_valid     (pipe_link_valid[p]),
      .link_write     (pipe_link_write[p]),
      .link_addr      (pipe_link_addr[p]),
      .link_word      (pipe_link_word[p]),
      .link_grant     (pipe_link_grant[p]),
      .link_rvalid    (pipe_link_rvalid[p]),
      .link_rdata     (pipe_link_rdata[p]),
      .free_valid     (pipe_free_valid[p]),
      .free_addr      (pipe_free_addr[p]),
      .free_ready     (pipe_free_ready[p]),
      .compact_valid  (compact_valid[p]),
      .compact_slot   (compact_slot[p]),
      .compact_list   (compact_list[p]),
      .compact_pop    (compact_pop[p])
    );
  end

  // PASS CONTROL
  pass_ctrl u_pass (
    .clk                (clk),
    .rst                (rst),
    .start              (pass_start),
    .retire             (retire),
    .retire_frame       (retire_frame),
    .retire_offset      (retire_offset),
    .retire_last        (retire_last),
    .chain_head         (chain_head),
    .dead_head          (dead_head),
    .chain_take         (chain_take),
    .dead_take          (dead_take),
    .dir_full           (dir_full),
    .dead_start         (dead_start),
    .pipe_dead_head     (pipe_dead_head),
    .frame_start        (frame_start),
    .frame_mode         (frame_mode),
    .frame_oldest       (frame_oldest),
    .frame_number       (frame_number),
    .frame_offset       (frame_offset),
    .pipe_chain_head    (pipe_chain_head),
    .pipe_frame_done    (pipe_frame_done),
    .beta_clear         (pass_beta_clear),
    .beta_clearing      (beta_clearing),
    .beta_idle          (beta_idle),
    .marker_valid       (marker_valid),
    .marker_frame       (marker_frame),
    .marker_offset      (marker_offset),
    .marker_ready       (marker_ready),
    .flush              (flush),
    .spill_records_idle (spill_records_idle),
    .spill_idle         (spill_idle),
    .pass_running       (pass_running),
    .pass_done          (pass_done),
    .final_done         (final_done)
  );

  // BETA STORE
  beta_store u_beta (
    .clk          (clk),
    .rst          (rst),
    .clear_start  (frame_beta_clear | pass_beta_clear),
    .clearing     (beta_clearing),
    .read_valid   (g_read_valid),
    .read_slot    (g_read_slot),
    .read_frame   (g_read_frame),
    .read_grant   (g_read_grant),
    .read_rvalid  (g_read_rvalid),
    .read_value   (g_read_value),
    .update_valid (g_update_valid),
    .update_slot  (g_update_slot),
    .update_frame (g_update_frame),
    .update_value (g_update_value),
    .update_ready (g_update_ready),
    .idle         (beta_idle)
  );

  // SPILL
  // From a START to the initialisation of the link store the spill issues no burst and frees
  // no link. It pads the open burst and takes the responses of the bursts already issued, and
  // the initialisation waits for that. The free lists are then rebuilt and the spill cleared.
  assign spill_stop = start | init_busy;

  spill u_spill (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_ptr       (rec_ptr),
    .rec_ready     (rec_ready),
    .marker_valid  (marker_valid),
    .marker_frame  (marker_frame),
    .marker_offset (marker_offset),
    .marker_ready  (marker_ready),
    .flush         (flush),
    .records_idle  (spill_records_idle),
    .idle          (spill_idle),
    .stop          (spill_stop),
    .clear         (link_init),
    .quiet         (spill_quiet),
    .ring_base     (ring_base),
    .ring_size     (ring_size),
    .ring_rptr     (ring_rptr),
    .ring_wptr     (ring_wptr),
    .error         (spill_error),
    .error_addr    (spill_error_addr),
    .clear_error   (clear_error | link_init),
    .lost_link     (spill_lost_link),
    .free_valid    (spill_free_valid),
    .free_addr     (spill_free_addr),
    .free_ready    (spill_free_ready),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

  // FIXED AXI FIELDS
  // Single-ID 16-beat INCR bursts of 32-byte beats, normal non-cacheable bufferable, every
  // byte written. The fields never change, so they are tied rather than registered.
  assign axi_awid = 4'd0;
  assign axi_awlen = 8'd15;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;
  assign axi_wstrb = '1;

  // SCAN
  // The chains are stitched after placement, which connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
