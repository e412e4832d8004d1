// Ingress buffer: eight request entries with pass-through, and the credit return to the partner
//
// A request leaves the buffer when the crossbar takes it for its bank, and that frees the partner's credit. Freed and
// dropped credits are registered, counted and returned one a cycle. The count starts at the buffer's depth, so the
// partner gets its eight credits in the first cycles after reset.
module dir_ingress_buffer
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // from the ingress port
  input  logic                request_valid,
  input  logic [MSG_BITS-1:0] request_msg,
  input  logic                drop_credit,

  // to the crossbar
  output logic                head_valid,
  output logic [MSG_BITS-1:0] head_msg,
  input  logic                take,

  // to the partner
  output logic                partner_credit
);

  logic       local_rst_n;
  logic [3:0] owed_credits;
  logic       return_credit;
  logic       freed;
  logic       dropped;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // request entries
  dir_pass_queue #(
    .WIDTH (MSG_BITS),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .test_mode  (test_mode),
    .push_valid (request_valid),
    .push_data  (request_msg),
    .head_valid (head_valid),
    .head_data  (head_msg),
    .take       (take)
  );

  // Freed and dropped credits are registered first, to keep the counter off the correction path.
  assign return_credit = owed_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      freed <= 1'b0;
      dropped <= 1'b0;
      owed_credits <= 4'(QUEUE_DEPTH);
      partner_credit <= 1'b0;
    end else begin
      freed <= take;
      dropped <= drop_credit;
      owed_credits <= owed_credits + 4'(freed) + 4'(dropped) - 4'(return_credit);
      partner_credit <= return_credit;
    end
  end

endmodule
