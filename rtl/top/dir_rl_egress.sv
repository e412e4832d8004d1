// Remote link egress port: responses ahead of requests
//
// Snoop acks from the banks and the proxy wait in one queue in arrival order and take no credit. The proxy's link
// requests wait in a two-entry buffer and leave only when no response is waiting and the partner has a credit. Check
// bits are generated in front of the port register.
module dir_rl_egress
  import dir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // merge register
  input  logic                 merge_valid,
  input  logic [MSG_BITS-1:0]  merge_msg,
  output logic                 merge_take,

  // proxy
  input  logic                 ack_valid,
  input  logic [MSG_BITS-1:0]  ack_msg,
  output logic                 ack_credit,
  input  logic                 request_valid,
  input  logic [MSG_BITS-1:0]  request_msg,
  output logic                 request_credit,

  // pins
  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_msg,
  input  logic                 out_credit
);

  logic                  local_rst_n;
  logic                  response_valid;
  logic [MSG_BITS-1:0]   response_msg;
  logic                  response_proxy;
  logic                  request_head_valid;
  logic [MSG_BITS-1:0]   request_head_msg;
  logic                  send_request;
  logic                  send;
  logic [MSG_BITS-1:0]   send_msg;
  logic                  credit_in;
  logic [3:0]            partner_credits;
  logic [4:0]            partner_credits_next;
  logic [1:0]            initial_credits;
  logic [CHECK_BITS-1:0] check;
  logic                  out_clk;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // response queue
  dir_arrival_queue #(
    .WIDTH       (MSG_BITS),
    .DEPTH       (4),
    .FIRST_LIMIT (2)
  ) u_responses (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .first_valid  (merge_valid),
    .first_data   (merge_msg),
    .first_take   (merge_take),
    .second_valid (ack_valid),
    .second_data  (ack_msg),
    .head_valid   (response_valid),
    .head_data    (response_msg),
    .head_second  (response_proxy),
    .take         (response_valid)
  );

  // request buffer
  dir_pass_queue #(
    .WIDTH (MSG_BITS),
    .DEPTH (2)
  ) u_requests (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .test_mode  (test_mode),
    .push_valid (request_valid),
    .push_data  (request_msg),
    .head_valid (request_head_valid),
    .head_data  (request_head_msg),
    .take       (send_request)
  );

  // class select
  assign send_request = !response_valid && request_head_valid && partner_credits != 4'd0;
  assign send = response_valid || send_request;
  assign send_msg = response_valid ? response_msg : request_head_msg;

  // partner credits for requests, saturating at 15
  assign partner_credits_next = {1'b0, partner_credits} + 5'(credit_in) - 5'(send_request);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      credit_in <= 1'b0;
      partner_credits <= 4'd0;
    end else begin
      credit_in <= out_credit;
      partner_credits <= partner_credits_next[4] ? 4'd15 : partner_credits_next[3:0];
    end
  end

  // proxy credits
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      initial_credits <= 2'd2;
      ack_credit <= 1'b0;
      request_credit <= 1'b0;
    end else begin
      if (initial_credits != 2'd0) begin
        initial_credits <= initial_credits - 1'b1;
      end
      ack_credit <= initial_credits != 2'd0 || (response_valid && response_proxy);
      request_credit <= initial_credits != 2'd0 || send_request;
    end
  end

  // port register
  dir_secded_enc #(
    .DATA_BITS (MSG_BITS)
  ) u_encode (
    .data  (send_msg),
    .check (check)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  dir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_msg <= {check, send_msg};
  end

endmodule
