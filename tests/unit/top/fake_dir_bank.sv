// Bank model for the top unit bench: returns request credits and sends responses from the bench's lists
module dir_bank
  import dir_pkg::*;
  import top_unit_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       req_lf_valid,
  input  logic [MSG_BITS-1:0]        req_lf_msg,
  output logic                       req_lf_credit,
  input  logic                       req_rl_valid,
  input  logic [MSG_BITS-1:0]        req_rl_msg,
  output logic                       req_rl_credit,
  input  logic                       req_rp_valid,
  input  logic [MSG_BITS-1:0]        req_rp_msg,
  output logic                       req_rp_credit,
  output logic                       rsp_valid,
  output logic [1:0]                 rsp_sink,
  output logic [CMD_BITS-1:0]        rsp_msg,
  input  logic                       rsp_lf_credit,
  input  logic                       rsp_rl_credit,
  input  logic                       rsp_prx_credit,
  output logic                       tbl_lookup_valid,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_lookup_addr,
  input  logic                       tbl_match_hit,
  input  logic [INDEX_BITS-1:0]      tbl_match_index,
  input  logic [1:0]                 tbl_match_kind,
  input  logic                       tbl_match_mark,
  input  logic                       tbl_grant_valid,
  input  logic [INDEX_BITS-1:0]      tbl_grant_index,
  output logic                       tbl_alloc0_valid,
  output logic [INDEX_BITS-1:0]      tbl_alloc0_index,
  output logic [1:0]                 tbl_alloc0_kind,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_alloc0_addr,
  output logic                       tbl_alloc1_valid,
  output logic [INDEX_BITS-1:0]      tbl_alloc1_index,
  output logic [LOCAL_ADDR_BITS-1:0] tbl_alloc1_addr,
  output logic                       tbl_retire_valid,
  output logic [INDEX_BITS-1:0]      tbl_retire_index,
  input  logic                       csr_inject_valid,
  input  logic                       csr_inject_double,
  output logic                       csr_lookup,
  output logic                       csr_retry,
  output logic                       csr_forward,
  output logic                       err_ce,
  output logic                       err_ue,
  output logic [7:0]                 err_set,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  int   bank;

  // The bench drives each bank's scan inputs with its index, since the slice holds scan_en low.
  assign bank = int'(scan_in[1:0]);
  logic local_rst_n;
  int   owed [3];
  int   sink_credits [3];

  assign tbl_lookup_valid = 1'b0;
  assign tbl_lookup_addr = '0;
  assign tbl_alloc0_valid = 1'b0;
  assign tbl_alloc0_index = '0;
  assign tbl_alloc0_kind = '0;
  assign tbl_alloc0_addr = '0;
  assign tbl_alloc1_valid = 1'b0;
  assign tbl_alloc1_index = '0;
  assign tbl_alloc1_addr = '0;
  assign tbl_retire_valid = 1'b0;
  assign tbl_retire_index = '0;
  assign csr_lookup = req_lf_valid;
  assign csr_retry = 1'b0;
  assign csr_forward = 1'b0;
  assign err_ce = 1'b0;
  assign err_ue = 1'b0;
  assign err_set = '0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      owed = '{8, 8, 8};
      sink_credits = '{0, 0, 0};
      req_lf_credit <= 1'b0;
      req_rl_credit <= 1'b0;
      req_rp_credit <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_sink <= 2'd0;
      rsp_msg <= '0;
    end else begin
      // arrivals, each credit returned at once
      if (req_lf_valid) begin
        bank_arrivals[bank].push_back('{cycle, 2'd0, req_lf_msg});
        owed[0]++;
      end
      if (req_rl_valid) begin
        bank_arrivals[bank].push_back('{cycle, 2'd1, req_rl_msg});
        owed[1]++;
      end
      if (req_rp_valid) begin
        bank_arrivals[bank].push_back('{cycle, 2'd2, req_rp_msg});
        owed[2]++;
      end
      req_lf_credit <= owed[0] > 0;
      req_rl_credit <= owed[1] > 0;
      req_rp_credit <= owed[2] > 0;
      for (int s = 0; s < 3; s++) begin
        if (owed[s] > 0) begin
          owed[s]--;
        end
      end

      // responses by credit
      if (rsp_lf_credit) begin
        sink_credits[0]++;
        bank_rsp_credit_pulses[bank][0]++;
      end
      if (rsp_rl_credit) begin
        sink_credits[1]++;
        bank_rsp_credit_pulses[bank][1]++;
      end
      if (rsp_prx_credit) begin
        sink_credits[2]++;
        bank_rsp_credit_pulses[bank][2]++;
      end
      rsp_valid <= 1'b0;
      if (bank_responses[bank].size() > 0) begin
        if (sink_credits[bank_responses[bank][0].sink] > 0) begin
          sink_credits[bank_responses[bank][0].sink]--;
          rsp_valid <= 1'b1;
          rsp_sink <= bank_responses[bank][0].sink;
          rsp_msg <= bank_responses[bank][0].msg;
          void'(bank_responses[bank].pop_front());
        end
      end

      // error injection
      if (csr_inject_valid) begin
        if (csr_inject_double) begin
          inject_double[bank]++;
        end else begin
          inject_single[bank]++;
        end
      end
    end
  end

endmodule
