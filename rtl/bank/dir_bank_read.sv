// Read stage: the set from the SRAM pair and its syndrome, registered at B2
module dir_bank_read
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_mode,

  // B1 register
  input  logic                issue_valid,
  input  logic [2:0]          issue_source,
  input  logic [MSG_BITS-1:0] issue_msg,
  input  logic [127:0]        raw_set,

  // B2 register
  output logic                read_valid,
  output logic [2:0]          read_source,
  output logic [MSG_BITS-1:0] read_msg,
  output logic [119:0]        read_set,
  output logic [6:0]          read_syndrome,
  output logic                read_parity_error
);

  logic [7:0] expected_check;
  logic       data_clk;

  dir_secded_enc #(
    .DATA_BITS (120)
  ) u_check (
    .data  (raw_set[119:0]),
    .check (expected_check)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid  <= 1'b0;
      read_source <= 3'b000;
    end else begin
      read_valid  <= issue_valid;
      read_source <= issue_source;
    end
  end

  dir_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_msg          <= issue_msg;
    read_set          <= raw_set[119:0];
    read_syndrome     <= expected_check[6:0] ^ raw_set[126:120];
    read_parity_error <= ^raw_set;
  end

endmodule
