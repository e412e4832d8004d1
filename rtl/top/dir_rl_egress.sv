// Remote link egress port: responses and requests in turn
//
// Snoop acks from the banks and the proxy wait in one queue in arrival order and take no credit. The proxy's link
// requests wait in a four-entry buffer and leave when the partner has a credit. When a response and a request can both
// leave, the class that did not send last goes, so a home that snoops every cycle cannot hold back our link requests.
// A request never passes a proxy snoop ack that reached the port before it, so that a merged ack still leaves ahead of
// its entry's link request. Check bits are generated in front of the port register.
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
  logic                  request_ready;
  logic                  request_turn;
  logic [2:0]            proxy_acks;
  logic                  send_request;
  logic                  send_response;
  logic                  send;
  logic [MSG_BITS-1:0]   send_msg;
  logic                  credit_in;
  logic [3:0]            partner_credits;
  logic [4:0]            partner_credits_next;
  logic [2:0]            initial_credits;
  logic [CHECK_BITS-1:0] check;
  logic                  out_clk;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // The proxy holds four credits for each of its two channels, as many as a credit's loop through the engine takes
  // cycles, so that a burst can leave one message a cycle.
  localparam int PROXY_CREDITS = 4;

  // response queue
  dir_arrival_queue #(
    .WIDTH       (MSG_BITS),
    .DEPTH       (8),
    .FIRST_LIMIT (8 - PROXY_CREDITS)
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
    .take         (send_response)
  );

  // request buffer
  dir_pass_queue #(
    .WIDTH (MSG_BITS),
    .DEPTH (PROXY_CREDITS)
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

  // class select, the last class sent yields
  assign request_ready = request_head_valid && partner_credits != 4'd0 && proxy_acks == 3'd0;
  assign send_request = request_ready && (!response_valid || request_turn);
  assign send_response = response_valid && !send_request;
  assign send = send_response || send_request;
  assign send_msg = send_request ? request_head_msg : response_msg;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      request_turn <= 1'b0;
    end else if (send_response) begin
      request_turn <= 1'b1;
    end else if (send_request) begin
      request_turn <= 1'b0;
    end
  end

  // proxy acks queued from earlier cycles
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      proxy_acks <= 3'd0;
    end else begin
      proxy_acks <= proxy_acks + 3'(ack_valid) - 3'(send_response && response_proxy);
    end
  end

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
      initial_credits <= 3'(PROXY_CREDITS);
      ack_credit <= 1'b0;
      request_credit <= 1'b0;
    end else begin
      if (initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 1'b1;
      end
      ack_credit <= initial_credits != 3'd0 || (send_response && response_proxy);
      request_credit <= initial_credits != 3'd0 || send_request;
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
