// Token crossbar: out and return stations between the requesters and every bank.
module token_xbar
  import pomelo_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // REQUESTS
  input  logic [LANES-1:0]       lane_req_valid,
  input  logic [LANES-1:0][9:0]  lane_req_slot,
  input  logic [LANES-1:0][63:0] lane_req_word,
  input  logic [BANKS-1:0][5:0]  stream_req_row,
  input  logic [PIPES-1:0]       pipe_req_valid,
  input  logic [PIPES-1:0][9:0]  pipe_req_slot,
  input  logic [PIPES-1:0][1:0]  pipe_req_kind,
  input  logic [PIPES-1:0][63:0] pipe_req_word,
  input  logic [BANKS-1:0]       bank_valid,
  input  logic [BANKS-1:0][3:0]  bank_id,
  input  logic [BANKS-1:0][LANES-1:0] bank_lane,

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
  input  logic [BANKS-1:0][63:0] res_data,

  // RETURN STATIONS
  output logic [LANES-1:0]       lane_rsp_valid,
  output logic [LANES-1:0][1:0]  lane_rsp_status,
  output logic [BANKS-1:0]       stream_rsp_valid,
  output logic [3:0][63:0]       stream_rsp_data,   // one per scan engine, banks 4e to 4e+3
  output logic [PIPES-1:0]       pipe_rsp_valid,
  output logic [PIPES-1:0][63:0] pipe_rsp_data
);

  // OUT STATION SELECT
  logic [BANKS-1:0]       from_stream;
  logic [BANKS-1:0]       from_pipe;
  logic [BANKS-1:0][1:0]  select_kind;
  logic [BANKS-1:0][5:0]  select_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      from_stream[b] = bank_id[b] == ID_STREAMER;
      from_pipe[b] = bank_id[b] == ID_PIPE;
      select_kind[b] = from_pipe[b] ? pipe_req_kind[b / 4] : (from_stream[b] ? KIND_RETIRE : KIND_INSERT);
      select_row[b] = ({6{from_stream[b]}} & stream_req_row[b]) | ({6{from_pipe[b]}} & pipe_req_slot[b / 4][5:0]);
      for (int i = 0; i < LANES; i++) begin
        select_row[b] = select_row[b] | ({6{bank_lane[b][i]}} & lane_req_slot[i][5:0]);
      end
    end
  end

  // OUT STATIONS
  // The fields that address the bank are kept per bank. The request word is kept per requester
  // and per pair of clusters (banks 4p to 4p+3, which share a channel), loaded whenever its
  // request is valid, and the bank's word is chosen by the registered requester id in cycle 2,
  // in time for the station's stage 2 register. A lane's word thus has a copy beside each pair
  // of clusters, so that no wire in cycle 2 spans the bank field. A pipe serves one pair only,
  // and its word carries only bits 25:0, the head and tail of a list write.
  localparam int PAIRS = BANKS / 4;
  logic [PAIRS-1:0][LANES-1:0][63:0] lane_word;
  logic [PIPES-1:0][25:0] pipe_word;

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
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int i = 0; i < LANES; i++) begin
        if (lane_req_valid[i]) begin
          lane_word[p][i] <= lane_req_word[i];
        end
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_req_valid[p]) begin
        pipe_word[p] <= pipe_req_word[p][25:0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      os_word[b] = {38'd0, {26{os_id[b] == ID_PIPE}} & pipe_word[b / 4]};
      for (int i = 0; i < LANES; i++) begin
        os_word[b] = os_word[b] | ({64{os_id[b] == 4'(i)}} & lane_word[b / 4][i]);
      end
    end
  end

  // RETURN STATIONS
  // One station per requester, loaded from the bank results at edge 4. A lane keeps its
  // own requests, so its station holds only the status.
  logic [BANKS-1:0][LANES-1:0] to_lane;
  logic [BANKS-1:0]            to_stream;
  logic [BANKS-1:0]            to_pipe;
  logic [LANES-1:0]            lane_result;
  logic [LANES-1:0][1:0]       lane_status;
  logic [3:0][63:0]            stream_result;
  logic [PIPES-1:0][63:0]      pipe_result;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANES; i++) begin
        to_lane[b][i] = res_valid[b] & (res_id[b] == 4'(i));
      end
      to_stream[b] = res_valid[b] & (res_id[b] == ID_STREAMER);
      to_pipe[b] = res_valid[b] & (res_id[b] == ID_PIPE);
    end
    for (int i = 0; i < LANES; i++) begin
      lane_result[i] = 1'b0;
      lane_status[i] = 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        lane_result[i] = lane_result[i] | to_lane[b][i];
        lane_status[i] = lane_status[i] | ({2{to_lane[b][i]}} & res_status[b]);
      end
    end
    for (int g = 0; g < 4; g++) begin
      stream_result[g] = 64'd0;
      pipe_result[g] = 64'd0;
      for (int k = 0; k < 4; k++) begin
        stream_result[g] = stream_result[g] | ({64{to_stream[4 * g + k]}} & res_data[4 * g + k]);
        pipe_result[g] = pipe_result[g] | ({64{to_pipe[4 * g + k]}} & res_data[4 * g + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rsp_valid <= '0;
      stream_rsp_valid <= '0;
      pipe_rsp_valid <= '0;
    end else begin
      lane_rsp_valid <= lane_result;
      stream_rsp_valid <= to_stream;
      for (int p = 0; p < PIPES; p++) begin
        pipe_rsp_valid[p] <= to_pipe[4 * p +: 4] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_result[i]) begin
        lane_rsp_status[i] <= lane_status[i];
      end
    end
    for (int g = 0; g < 4; g++) begin
      if (to_stream[4 * g +: 4] != 4'd0) begin
        stream_rsp_data[g] <= stream_result[g];
      end
      if (to_pipe[4 * g +: 4] != 4'd0) begin
        pipe_rsp_data[g] <= pipe_result[g];
      end
    end
  end

  // CHECKS
  for (genvar i = 0; i < LANES; i++) begin : g_lane_check
    logic [BANKS-1:0] lane_banks;
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign lane_banks[b] = to_lane[b][i];
    end
    one_lane_result: assert property (@(posedge clk) disable iff (rst) $onehot0(lane_banks));
  end

  for (genvar g = 0; g < 4; g++) begin : g_group_check
    one_stream_result: assert property (@(posedge clk) disable iff (rst) $onehot0(to_stream[4 * g +: 4]));
    one_pipe_result: assert property (@(posedge clk) disable iff (rst) $onehot0(to_pipe[4 * g +: 4]));
  end

endmodule
