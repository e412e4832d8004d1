// Coherence directory slice, top level
module dir_slice
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int SCAN_CHAINS = 25
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // local fabric
  input  logic                   lf_in_valid,
  input  logic [CHAN_BITS-1:0]   lf_in_msg,
  output logic                   lf_in_credit,
  output logic                   lf_out_valid,
  output logic [CHAN_BITS-1:0]   lf_out_msg,
  input  logic                   lf_out_credit,

  // remote link
  input  logic                   rl_in_valid,
  input  logic [CHAN_BITS-1:0]   rl_in_msg,
  output logic                   rl_in_credit,
  output logic                   rl_out_valid,
  output logic [CHAN_BITS-1:0]   rl_out_msg,
  input  logic                   rl_out_credit,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_irq,

  // test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
