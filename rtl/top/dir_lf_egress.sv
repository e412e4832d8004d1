// Local fabric egress port: one ordered class from the merge register and the proxy
//
// Every message waits its turn in arrival order and takes one of the partner's credits. Check bits are generated in
// front of the port register. The proxy's credit for a back-invalidate goes back when the message is sent.
module dir_lf_egress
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
  input  logic                 proxy_valid,
  input  logic [MSG_BITS-1:0]  proxy_msg,
  output logic                 proxy_credit,

  // configuration
  input  logic [5:0]           node_id,

  // pins
  output logic                 out_valid,
  output logic [CHAN_BITS-1:0] out_msg,
  input  logic                 out_credit
);

  logic                  local_rst_n;
  logic                  head_valid;
  logic [MSG_BITS-1:0]   head_msg;
  logic                  head_proxy;
  logic                  send;
  logic                  credit_in;
  logic [3:0]            partner_credits;
  logic [4:0]            partner_credits_next;
  logic [1:0]            initial_credits;
  logic [MSG_BITS-1:0]   out_payload;
  logic [CHECK_BITS-1:0] check;
  logic                  out_clk;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // egress queue
  dir_arrival_queue #(
    .WIDTH       (MSG_BITS),
    .DEPTH       (4),
    .FIRST_LIMIT (2)
  ) u_queue (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_mode    (test_mode),
    .first_valid  (merge_valid),
    .first_data   (merge_msg),
    .first_take   (merge_take),
    .second_valid (proxy_valid),
    .second_data  (proxy_msg),
    .head_valid   (head_valid),
    .head_data    (head_msg),
    .head_second  (head_proxy),
    .take         (send)
  );

  // partner credits, saturating at 15
  assign send = head_valid && partner_credits != 4'd0;
  assign partner_credits_next = {1'b0, partner_credits} + 5'(credit_in) - 5'(send);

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
      proxy_credit <= 1'b0;
    end else begin
      if (initial_credits != 2'd0) begin
        initial_credits <= initial_credits - 1'b1;
      end
      proxy_credit <= initial_credits != 2'd0 || (send && head_proxy);
    end
  end

  // port register
  // Every message to the local fabric names this node, because the banks and the proxy do not carry it.
  assign out_payload = {head_msg[MSG_BITS-1:NODE_LSB+6], node_id, head_msg[NODE_LSB-1:0]};

  dir_secded_enc #(
    .DATA_BITS (MSG_BITS)
  ) u_encode (
    .data  (out_payload),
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
    out_msg <= {check, out_payload};
  end

endmodule
