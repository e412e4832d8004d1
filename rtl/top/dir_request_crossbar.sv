// Request crossbar for one source: a register and eight credits for each bank's queue of that source
module dir_request_crossbar
  import dir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // head of the ingress buffer
  input  logic                     head_valid,
  input  logic [MSG_BITS-1:0]      head_msg,
  output logic                     take,

  // banks
  output logic [3:0]               bank_valid,
  output logic [3:0][MSG_BITS-1:0] bank_msg,
  input  logic [3:0]               bank_credit
);

  logic       local_rst_n;
  logic [1:0] bank;
  logic [3:0] has_credit;
  logic [3:0] send;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // bank select
  assign bank = head_msg[ADDR_LSB + LINE_BANK_LSB +: 2];
  assign take = head_valid && has_credit[bank];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [3:0] credits;
    logic       bank_clk;
    logic [MSG_BITS-1:0] data;

    assign has_credit[b] = credits != 4'd0;
    assign send[b] = head_valid && bank == 2'(b) && has_credit[b];

    // credits of this bank's queue
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        credits <= 4'd0;
      end else if (bank_credit[b] && !send[b]) begin
        credits <= credits + 1'b1;
      end else if (send[b] && !bank_credit[b]) begin
        credits <= credits - 1'b1;
      end
    end

    // crossbar register
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= send[b];
      end
    end

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (send[b]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      data <= head_msg;
    end

    assign bank_msg[b] = data;
  end

endmodule
