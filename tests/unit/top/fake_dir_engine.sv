// Engine model for the top unit bench: records its inputs and sends the bench's messages by credit
module dir_engine
  import dir_pkg::*;
  import top_unit_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 5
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
  input  logic [4*LINE_TAG_BITS-1:0]   tbl_alloc1_tag,
  input  logic [3:0]                   tbl_retire_valid,
  input  logic [4*INDEX_BITS-1:0]      tbl_retire_index,
  input  logic                         prx_cmd_valid,
  input  logic [2:0]                   prx_cmd_opcode,
  input  logic [5:0]                   prx_cmd_node,
  input  logic [1:0]                   prx_cmd_socket,
  input  logic [9:0]                   prx_cmd_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_cmd_line,
  input  logic [2:0]                   prx_cmd_aux,
  input  logic [INDEX_BITS-1:0]        prx_cmd_entry_a,
  input  logic [INDEX_BITS-1:0]        prx_cmd_entry_b,
  input  logic [3:0]                   prx_cmd_inv_mask,
  input  logic [3:0]                   prx_cmd_victim_mask,
  input  logic                         prx_lf_in_valid,
  input  logic [1:0]                   prx_lf_in_socket,
  input  logic [9:0]                   prx_lf_in_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_lf_in_line,
  input  logic                         prx_rl_in_valid,
  input  logic [1:0]                   prx_rl_in_opcode,
  input  logic [9:0]                   prx_rl_in_tag,
  input  logic [SLICE_LINE_BITS-1:0]   prx_rl_in_line,
  output logic                         prx_lf_out_valid,
  output logic [1:0]                   prx_lf_out_socket,
  output logic [INDEX_BITS-1:0]        prx_lf_out_index,
  output logic [SLICE_LINE_BITS-1:0]   prx_lf_out_line,
  input  logic                         prx_lf_out_credit,
  output logic                         prx_rl_req_valid,
  output logic                         prx_rl_req_evict,
  output logic [1:0]                   prx_rl_req_socket,
  output logic [INDEX_BITS-1:0]        prx_rl_req_index,
  output logic [SLICE_LINE_BITS-1:0]   prx_rl_req_line,
  output logic                         prx_rl_req_flag,
  input  logic                         prx_rl_req_credit,
  output logic                         prx_rl_ack_valid,
  output logic [5:0]                   prx_rl_ack_node,
  output logic [9:0]                   prx_rl_ack_tag,
  output logic [SLICE_LINE_BITS-1:0]   prx_rl_ack_line,
  input  logic                         prx_rl_ack_credit,
  output logic                         prx_rp_valid,
  output logic [2:0]                   prx_rp_opcode,
  output logic [5:0]                   prx_rp_node,
  output logic [1:0]                   prx_rp_socket,
  output logic [9:0]                   prx_rp_tag,
  output logic [SLICE_LINE_BITS-1:0]   prx_rp_line,
  output logic                         prx_rp_answer,
  output logic [INDEX_BITS-1:0]        prx_rp_index,
  input  logic [3:0]                   prx_rp_credit,
  output logic [INDEX_BITS-1:0]        csr_occupancy,
  output logic [1:0]                   err_unexpected,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  logic        local_rst_n;
  int          credits [3];
  int          replay_credits [4];
  logic [63:0] sent;

  assign tbl_match_hit = '0;
  assign tbl_match_index = '0;
  assign tbl_match_kind = '0;
  assign tbl_match_mark = '0;
  assign tbl_grant_valid = '0;
  assign tbl_grant_index = '0;
  assign csr_occupancy = engine_occupancy;
  assign err_unexpected = 2'd0;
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
    end else begin
      // Inputs are recorded in the command and message layouts, with the bits that do not reach the engine at 0.
      if (prx_cmd_valid) begin
        engine_commands.push_back('{cycle, {28'd0, prx_cmd_victim_mask, prx_cmd_inv_mask, prx_cmd_entry_b,
                                            prx_cmd_entry_a, 1'b0, prx_cmd_opcode, prx_cmd_node, prx_cmd_socket,
                                            prx_cmd_tag, prx_cmd_line, 8'd0, prx_cmd_aux}});
      end
      if (prx_lf_in_valid) begin
        engine_lf_in.push_back('{cycle, {48'd0, OP_INV_ACK, 6'd0, prx_lf_in_socket, prx_lf_in_tag, prx_lf_in_line,
                                         11'd0}});
      end
      if (prx_rl_in_valid) begin
        engine_rl_in.push_back('{cycle, {48'd0, 2'b10, prx_rl_in_opcode, 8'd0, prx_rl_in_tag, prx_rl_in_line,
                                         11'd0}});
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
        sent = engine_lf_out.pop_front();
        prx_lf_out_socket <= sent[SOCKET_LSB+:2];
        prx_lf_out_index <= sent[TAG_LSB+:INDEX_BITS];
        prx_lf_out_line <= sent[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS];
      end
      prx_rl_req_valid <= 1'b0;
      if (engine_rl_req.size() > 0 && credits[1] > 0) begin
        credits[1]--;
        prx_rl_req_valid <= 1'b1;
        sent = engine_rl_req.pop_front();
        prx_rl_req_evict <= sent[OPCODE_LSB];
        prx_rl_req_socket <= sent[SOCKET_LSB+:2];
        prx_rl_req_index <= sent[TAG_LSB+:INDEX_BITS];
        prx_rl_req_line <= sent[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS];
        prx_rl_req_flag <= sent[AUX_LSB];
      end
      prx_rl_ack_valid <= 1'b0;
      if (engine_rl_ack.size() > 0 && credits[2] > 0) begin
        credits[2]--;
        prx_rl_ack_valid <= 1'b1;
        sent = engine_rl_ack.pop_front();
        prx_rl_ack_node <= sent[NODE_LSB+:6];
        prx_rl_ack_tag <= sent[TAG_LSB+:10];
        prx_rl_ack_line <= sent[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS];
      end
      prx_rp_valid <= 1'b0;
      if (engine_replay.size() > 0 && replay_credits[engine_replay[0][12:11]] > 0) begin
        replay_credits[engine_replay[0][12:11]]--;
        prx_rp_valid <= 1'b1;
        sent = engine_replay.pop_front();
        prx_rp_opcode <= sent[OPCODE_LSB+:3];
        prx_rp_node <= sent[NODE_LSB+:6];
        prx_rp_socket <= sent[SOCKET_LSB+:2];
        prx_rp_tag <= sent[TAG_LSB+:10];
        prx_rp_line <= sent[ADDR_LSB+LINE_BANK_LSB+:SLICE_LINE_BITS];
        prx_rp_answer <= sent[AUX_LSB+6];
        prx_rp_index <= sent[AUX_LSB+:INDEX_BITS];
      end
    end
  end

endmodule
