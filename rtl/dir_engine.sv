// Engine partition: transient-transaction table and remote-request proxy
module dir_engine
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // table ports, one per bank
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

  // bank commands, merged by the crossbar
  input  logic                         prx_cmd_valid,
  input  logic [CMD_BITS-1:0]          prx_cmd_msg,

  // responses from the ingress ports
  input  logic                         prx_lf_in_valid,
  input  logic [MSG_BITS-1:0]          prx_lf_in_msg,
  input  logic                         prx_rl_in_valid,
  input  logic [MSG_BITS-1:0]          prx_rl_in_msg,

  // egress ports
  output logic                         prx_lf_out_valid,
  output logic [MSG_BITS-1:0]          prx_lf_out_msg,
  input  logic                         prx_lf_out_credit,
  output logic                         prx_rl_req_valid,
  output logic [MSG_BITS-1:0]          prx_rl_req_msg,
  input  logic                         prx_rl_req_credit,
  output logic                         prx_rl_ack_valid,
  output logic [MSG_BITS-1:0]          prx_rl_ack_msg,
  input  logic                         prx_rl_ack_credit,

  // replays to the banks
  output logic                         prx_rp_valid,
  output logic [MSG_BITS-1:0]          prx_rp_msg,
  input  logic [3:0]                   prx_rp_credit,

  // configuration and status
  input  logic [5:0]                   csr_node_id,
  output logic [INDEX_BITS-1:0]        csr_occupancy,
  output logic                         err_unexpected,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

endmodule
