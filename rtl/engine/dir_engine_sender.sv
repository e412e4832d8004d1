// Arbiter and read multiplexer of one proxy output channel: picks a requester by round robin while a credit is held,
// registers the winner's index and reads the winner's fields on the next cycle, for the channel's message register.
// The requester updates its state on the grant, so the fields are read from the state that the grant left.
module dir_engine_sender
  import dir_pkg::*;
#(
  parameter int REQUESTERS = 32,
  parameter int FIELD_BITS = 8,
  parameter int CREDITS    = 2
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic [REQUESTERS-1:0]                 request,
  input  logic [REQUESTERS-1:0][FIELD_BITS-1:0] fields,
  input  logic                                  credit,
  output logic [REQUESTERS-1:0]                 grant,
  output logic                                  sent,
  output logic [INDEX_BITS-1:0]                 sent_index,
  output logic [FIELD_BITS-1:0]                 selected
);

  logic                  available;
  logic                  send;
  logic [INDEX_BITS-1:0] grant_index;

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

  // fields of the winner
  always_comb begin
    selected = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      selected = selected | (fields[i] & {FIELD_BITS{sent_index == INDEX_BITS'(i)}});
    end
  end

endmodule
