// Token crossbar: out and return stations of every bank and the muxes around them.
module token_xbar
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // REQUESTS
  input  logic [LANES-1:0][9:0]  lane_req_slot,
  input  logic [LANES-1:0][63:0] lane_req_word,
  input  logic [BANKS-1:0][5:0]  stream_req_row,
  input  logic [PIPES-1:0][9:0]  pipe_req_slot,
  input  logic [PIPES-1:0][1:0]  pipe_req_kind,
  input  logic [PIPES-1:0][63:0] pipe_req_word,
  input  logic [BANKS-1:0]       bank_valid,
  input  logic [BANKS-1:0][3:0]  bank_id,

  // OUT STATIONS
  output logic [BANKS-1:0]       os_valid,
  output logic [BANKS-1:0][1:0]  os_kind,
  output logic [BANKS-1:0][3:0]  os_id,
  output logic [BANKS-1:0][5:0]  os_row,
  output logic [BANKS-1:0][63:0] os_word,

  // RESULT REGISTERS OF THE STATIONS
  input  logic [BANKS-1:0]       res_valid,
  input  logic [BANKS-1:0][3:0]  res_id,
  input  logic [BANKS-1:0][1:0]  res_status,
  input  logic [BANKS-1:0][5:0]  res_row,
  input  logic [BANKS-1:0][63:0] res_data,

  // RESPONSES FROM THE RETURN STATIONS
  output logic [LANES-1:0]       lane_rsp_valid,
  output logic [LANES-1:0][1:0]  lane_rsp_status,
  output logic [LANES-1:0][9:0]  lane_rsp_slot,
  output logic [LANES-1:0][63:0] lane_rsp_word,
  output logic [BANKS-1:0]       stream_rsp_valid,
  output logic [BANKS-1:0][63:0] stream_rsp_data,
  output logic [PIPES-1:0]       pipe_rsp_valid,
  output logic [PIPES-1:0][63:0] pipe_rsp_data
);

  // OUT STATION SELECT
  logic [BANKS-1:0][LANES-1:0] from_lane;
  logic [BANKS-1:0]            from_stream;
  logic [BANKS-1:0]            from_pipe;
  logic [BANKS-1:0][1:0]       select_kind;
  logic [BANKS-1:0][5:0]       select_row;
  logic [BANKS-1:0][63:0]      select_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      from_stream[b] = bank_id[b] == ID_STREAMER;
      from_pipe[b] = bank_id[b] == ID_PIPE;
      select_kind[b] = from_pipe[b] ? pipe_req_kind[b / 4] : (from_stream[b] ? KIND_RETIRE : KIND_INSERT);
      select_row[b] = ({6{from_stream[b]}} & stream_req_row[b]) | ({6{from_pipe[b]}} & pipe_req_slot[b / 4][5:0]);
      select_word[b] = {64{from_pipe[b]}} & pipe_req_word[b / 4];
      for (int i = 0; i < LANES; i++) begin
        from_lane[b][i] = bank_id[b] == 4'(i);
        select_row[b] = select_row[b] | ({6{from_lane[b][i]}} & lane_req_slot[i][5:0]);
        select_word[b] = select_word[b] | ({64{from_lane[b][i]}} & lane_req_word[i]);
      end
    end
  end

  // OUT STATIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      os_valid <= '0;
    end else begin
      os_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_valid[b]) begin
        os_kind[b] <= select_kind[b];
        os_id[b] <= bank_id[b];
        os_row[b] <= select_row[b];
        os_word[b] <= select_word[b];
      end
    end
  end

  // RETURN STATIONS
  logic [BANKS-1:0]       return_valid;
  logic [BANKS-1:0][3:0]  return_id;
  logic [BANKS-1:0][1:0]  return_status;
  logic [BANKS-1:0][5:0]  return_row;
  logic [BANKS-1:0][63:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (res_valid[b]) begin
        return_id[b] <= res_id[b];
        return_status[b] <= res_status[b];
        return_row[b] <= res_row[b];
        return_data[b] <= res_data[b];
      end
    end
  end

  // LANE RESPONSES
  logic [LANES-1:0][BANKS-1:0] to_lane;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_rsp_status[i] = 2'd0;
      lane_rsp_slot[i] = 10'd0;
      lane_rsp_word[i] = 64'd0;
      for (int b = 0; b < BANKS; b++) begin
        to_lane[i][b] = return_valid[b] & (return_id[b] == 4'(i));
        lane_rsp_status[i] = lane_rsp_status[i] | ({2{to_lane[i][b]}} & return_status[b]);
        lane_rsp_slot[i] = lane_rsp_slot[i] | ({10{to_lane[i][b]}} & {4'(b), return_row[b]});
        lane_rsp_word[i] = lane_rsp_word[i] | ({64{to_lane[i][b]}} & return_data[b]);
      end
      lane_rsp_valid[i] = to_lane[i] != '0;
    end
  end

  // STREAMER AND PIPE RESPONSES
  logic [BANKS-1:0] to_pipe;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stream_rsp_valid[b] = return_valid[b] & (return_id[b] == ID_STREAMER);
      stream_rsp_data[b] = return_data[b];
      to_pipe[b] = return_valid[b] & (return_id[b] == ID_PIPE);
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_rsp_valid[p] = to_pipe[4 * p +: 4] != 4'd0;
      pipe_rsp_data[p] = 64'd0;
      for (int k = 0; k < 4; k++) begin
        pipe_rsp_data[p] = pipe_rsp_data[p] | ({64{to_pipe[4 * p + k]}} & return_data[4 * p + k]);
      end
    end
  end

  // CHECKS
  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    one_lane_response: assert property (@(posedge clk) disable iff (rst) $onehot0(to_lane[i]));
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe_check
    one_pipe_response: assert property (@(posedge clk) disable iff (rst) $onehot0(to_pipe[4 * p +: 4]));
  end

endmodule
