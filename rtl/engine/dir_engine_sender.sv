// One proxy output channel: picks a requester by round robin while a credit is held, registers the winner's index,
// and registers its message on the next edge. The requester updates its state on the grant, so a payload must be
// formed from fields that the grant leaves as they were sent.
module dir_engine_sender
  import dir_pkg::*;
#(
  parameter int REQUESTERS = 32,
  parameter int CREDITS    = 2
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic [REQUESTERS-1:0]                request,
  input  logic [REQUESTERS-1:0][MSG_BITS-1:0]  payload,
  input  logic [MSG_BITS-1:0]                  common,
  input  logic                                 credit,
  output logic [REQUESTERS-1:0]                grant,
  output logic                                 sent,
  output logic [INDEX_BITS-1:0]                sent_index,
  output logic                                 valid,
  output logic [MSG_BITS-1:0]                  message
);

  logic                  available;
  logic                  send;
  logic [INDEX_BITS-1:0] grant_index;
  logic [MSG_BITS-1:0]   selected;

  // credit
  dir_engine_credit #(.DEPTH(CREDITS)) u_credit (
    .clk       (clk),
    .reset_n   (reset_n),
    .credit    (credit),
    .take      (send),
    .available (available)
  );

  // arbitration
  dir_engine_arbiter #(.WIDTH(REQUESTERS)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .enable  (available),
    .grant   (grant)
  );

  assign send = |grant;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      grant_index = grant_index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end
  end

  // winner register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent <= 1'b0;
    end else begin
      sent <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent_index <= grant_index;
    end
  end

  // message of the winner
  always_comb begin
    selected = common;
    for (int i = 0; i < REQUESTERS; i++) begin
      selected = selected | (payload[i] & {MSG_BITS{sent_index == INDEX_BITS'(i)}});
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      message <= '0;
    end else begin
      valid <= sent;
      if (sent) begin
        message <= selected;
      end
    end
  end

endmodule
