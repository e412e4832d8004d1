// Engine model for the top unit bench: records its inputs and sends the bench's messages by credit
module dir_engine
  import dir_pkg::*;
  import top_unit_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   tbl_lookup_valid,
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_lookup_addr,
  output logic [3:0]                   tbl_match_hit,
  output logic [4*INDEX_BITS-1:0]      tbl_match_index,
  output logic [7:0]                   tbl_match_kind,
  output logic [3:0]                   tbl_match_mark,
  output logic [3:0]                   tbl_grant_valid,
  output logic [4*INDEX_BITS-1:0]      tbl_grant_index,
  input  logic [3:0]                   tbl_alloc0_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_alloc0_index,
  input  logic [7:0]                   tbl_alloc0_kind,
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr,
  input  logic [3:0]                   tbl_alloc1_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_alloc1_index,
  input  logic [4*LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr,
  input  logic [3:0]                   tbl_retire_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_retire_index,
  input  logic                         prx_cmd_valid,
  input  logic [CMD_BITS-1:0]          prx_cmd_msg,
  input  logic                         prx_lf_in_valid,
  input  logic [MSG_BITS-1:0]          prx_lf_in_msg,
  input  logic                         prx_rl_in_valid,
  input  logic [MSG_BITS-1:0]          prx_rl_in_msg,
  output logic                         prx_lf_out_valid,
  output logic [MSG_BITS-1:0]          prx_lf_out_msg,
  input  logic                         prx_lf_out_credit,
  output logic                         prx_rl_req_valid,
  output logic [MSG_BITS-1:0]          prx_rl_req_msg,
  input  logic                         prx_rl_req_credit,
  output logic                         prx_rl_ack_valid,
  output logic [MSG_BITS-1:0]          prx_rl_ack_msg,
  input  logic                         prx_rl_ack_credit,
  output logic                         prx_rp_valid,
  output logic [MSG_BITS-1:0]          prx_rp_msg,
  input  logic [3:0]                   prx_rp_credit,
  input  logic [5:0]                   csr_node_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   csr_slice_id,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [INDEX_BITS-1:0]        csr_occupancy,
  output logic                         err_unexpected,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  logic local_rst_n;
  int   credits [3];
  int   replay_credits [4];

  assign tbl_match_hit = '0;
  assign tbl_match_index = '0;
  assign tbl_match_kind = '0;
  assign tbl_match_mark = '0;
  assign tbl_grant_valid = '0;
  assign tbl_grant_index = '0;
  assign csr_occupancy = 6'(csr_node_id);
  assign err_unexpected = 1'b0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      credits = '{0, 0, 0};
      replay_credits = '{0, 0, 0, 0};
      prx_lf_out_valid <= 1'b0;
      prx_rl_req_valid <= 1'b0;
      prx_rl_ack_valid <= 1'b0;
      prx_rp_valid <= 1'b0;
      prx_lf_out_msg <= '0;
      prx_rl_req_msg <= '0;
      prx_rl_ack_msg <= '0;
      prx_rp_msg <= '0;
    end else begin
      if (prx_cmd_valid) begin
        engine_commands.push_back('{cycle, prx_cmd_msg});
      end
      if (prx_lf_in_valid) begin
        engine_lf_in.push_back('{cycle, {48'd0, prx_lf_in_msg}});
      end
      if (prx_rl_in_valid) begin
        engine_rl_in.push_back('{cycle, {48'd0, prx_rl_in_msg}});
      end

      if (prx_lf_out_credit) begin
        credits[0]++;
        engine_credit_pulses[0]++;
      end
      if (prx_rl_req_credit) begin
        credits[1]++;
        engine_credit_pulses[1]++;
      end
      if (prx_rl_ack_credit) begin
        credits[2]++;
        engine_credit_pulses[2]++;
      end
      for (int b = 0; b < 4; b++) begin
        if (prx_rp_credit[b]) begin
          replay_credits[b]++;
        end
      end

      prx_lf_out_valid <= 1'b0;
      if (engine_lf_out.size() > 0 && credits[0] > 0) begin
        credits[0]--;
        prx_lf_out_valid <= 1'b1;
        prx_lf_out_msg <= engine_lf_out.pop_front();
      end
      prx_rl_req_valid <= 1'b0;
      if (engine_rl_req.size() > 0 && credits[1] > 0) begin
        credits[1]--;
        prx_rl_req_valid <= 1'b1;
        prx_rl_req_msg <= engine_rl_req.pop_front();
      end
      prx_rl_ack_valid <= 1'b0;
      if (engine_rl_ack.size() > 0 && credits[2] > 0) begin
        credits[2]--;
        prx_rl_ack_valid <= 1'b1;
        prx_rl_ack_msg <= engine_rl_ack.pop_front();
      end
      prx_rp_valid <= 1'b0;
      if (engine_replay.size() > 0 && replay_credits[engine_replay[0][12:11]] > 0) begin
        replay_credits[engine_replay[0][12:11]]--;
        prx_rp_valid <= 1'b1;
        prx_rp_msg <= engine_replay.pop_front();
      end
    end
  end

endmodule
