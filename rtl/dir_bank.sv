// Directory bank partition
module dir_bank
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // requests, one queue per source
  input  logic                       req_lf_valid,
  input  logic [MSG_BITS-1:0]        req_lf_msg,
  output logic                       req_lf_credit,
  input  logic                       req_rl_valid,
  input  logic [MSG_BITS-1:0]        req_rl_msg,
  output logic                       req_rl_credit,
  input  logic                       req_rp_valid,
  input  logic [MSG_BITS-1:0]        req_rp_msg,
  output logic                       req_rp_credit,

  // responses, one in-order queue for all sinks
  output logic                       rsp_valid,
  output logic [1:0]                 rsp_sink,
  output logic [CMD_BITS-1:0]        rsp_msg,
  input  logic                       rsp_lf_credit,
  input  logic                       rsp_rl_credit,
  input  logic                       rsp_prx_credit,

  // table port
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

  // configuration and status
  input  logic                       csr_inject_valid,
  input  logic                       csr_inject_double,
  output logic                       csr_lookup,
  output logic                       csr_retry,
  output logic                       csr_forward,
  output logic                       err_ce,
  output logic                       err_ue,
  output logic [7:0]                 err_set,

  // scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
