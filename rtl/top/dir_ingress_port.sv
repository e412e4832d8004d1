// Ingress port: port register, correction, slice check and class split
//
// The port register takes the channel straight from the pins. In the next cycle the message is corrected, checked
// against the slice and the port's opcodes, and split: a request goes on to the ingress buffer in that cycle, and a
// response is registered once on the spine for the proxy. A message with a double-bit error, an opcode foreign to the
// port or another slice's address is dropped. Its credit is returned unless it is one of the port's responses or has a
// double-bit error, whose class is unknown: a response took no credit, and the buffer has no room for a ninth request.
module dir_ingress_port
  import dir_pkg::*;
#(
  parameter bit REMOTE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // pins
  input  logic                 in_valid,
  input  logic [CHAN_BITS-1:0] in_msg,

  // configuration
  input  logic [3:0]           slice_id,

  // requests to the ingress buffer
  output logic                 request_valid,
  output logic [MSG_BITS-1:0]  request_msg,
  output logic                 drop_credit,

  // responses to the proxy
  output logic                 response_valid,
  output logic [MSG_BITS-1:0]  response_msg,

  // error events
  output logic                 event_corrected,
  output logic                 event_double,
  output logic                 event_misrouted
);

  logic                 local_rst_n;
  logic                 port_valid;
  logic [CHAN_BITS-1:0] port_msg;
  // Bit 7 of the expected check bits is not needed, because the parity is taken over the received bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK_BITS-1:0] expected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]           syndrome;
  logic                 parity_error;
  logic [MSG_BITS-1:0]  payload;
  logic                 corrected;
  logic                 uncorrectable;
  logic [3:0]           opcode;
  logic                 request_code;
  logic                 response_code;
  logic                 slice_match;
  logic                 checked;
  logic                 misrouted;
  logic                 response_load;
  logic                 response_clk;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // port register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_msg <= in_msg;
  end

  // correction
  dir_secded_enc #(
    .DATA_BITS (MSG_BITS)
  ) u_check (
    .data  (port_msg[MSG_BITS-1:0]),
    .check (expected)
  );

  assign syndrome = expected[6:0] ^ port_msg[MSG_BITS +: 7];
  assign parity_error = ^port_msg;

  dir_secded_dec #(
    .DATA_BITS (MSG_BITS)
  ) u_correct (
    .data         (port_msg[MSG_BITS-1:0]),
    .syndrome     (syndrome),
    .parity_error (parity_error),
    .corrected    (payload),
    .single_error (corrected),
    .double_error (uncorrectable)
  );

  // class split and slice check
  assign opcode = payload[OPCODE_LSB +: 4];
  assign slice_match = payload[ADDR_LSB + LINE_SLICE_LSB +: 4] == slice_id;

  if (REMOTE) begin : g_remote
    assign request_code = opcode == OP_SNP_INV || opcode == OP_SNP_SHD;
    assign response_code = opcode == OP_FILL_SHD || opcode == OP_FILL_EXC || opcode == OP_EVICT_ACK;
  end else begin : g_local
    assign request_code = opcode == OP_RD_SHD || opcode == OP_RD_OWN || opcode == OP_UPGRADE || opcode == OP_EVICT;
    assign response_code = opcode == OP_INV_ACK;
  end

  assign checked = port_valid && !uncorrectable;
  assign misrouted = checked && !((request_code || response_code) && slice_match);

  assign request_valid = checked && request_code && slice_match;
  assign request_msg = payload;
  assign drop_credit = misrouted && !response_code;

  // spine register for responses
  assign response_load = checked && response_code && slice_match;

  dir_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_msg <= payload;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_load;
    end
  end

  // error events
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      event_corrected <= 1'b0;
      event_double <= 1'b0;
      event_misrouted <= 1'b0;
    end else begin
      event_corrected <= port_valid && corrected;
      event_double <= port_valid && uncorrectable;
      event_misrouted <= misrouted;
    end
  end

endmodule
