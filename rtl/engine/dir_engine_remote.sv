// Remote output channel: link requests and the proxy's own SNP_ACKs, both to rl_out. An entry requests at most one of
// the two at a time, and the answers to late merges are the last requester. One round-robin arbiter picks a requester
// whose request has a credit, and the winner is registered as a one-hot select and an index for the read on the next
// cycle. The channel shares that read with the bank command's check, so it grants no entry in a cycle before the check
// reads.
module dir_engine_remote
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic [ENTRIES-1:0]           link_request,
  input  logic [ENTRIES-1:0]           ack_request,
  input  logic                         direct_request,
  input  logic                         hold,
  input  logic                         request_credit,
  input  logic                         ack_credit,
  output logic [ENTRIES-1:0]           link_grant,
  output logic [ENTRIES-1:0]           ack_grant,
  output logic                         sent,
  output logic                         sent_ack,
  output logic                         sent_direct,
  output logic [INDEX_BITS-1:0]        sent_index,
  output logic [ENTRIES-1:0]           sent_select
);

  logic                  request_available;
  logic                  ack_available;
  logic                  request_take;
  logic                  ack_take;
  logic [ENTRIES:0]      request;
  logic [ENTRIES:0]      grant;
  logic                  direct_grant;
  logic [INDEX_BITS-1:0] grant_index;

  // A credit comes back four cycles after its grant (winner register, port register, the egress port's credit
  // register and the credit input register), so four of each let a burst leave one message a cycle.
  localparam int CREDITS = 4;

  // credits
  dir_engine_credit #(.DEPTH(CREDITS)) u_request_credit (
    .clk       (clk),
    .reset_n   (reset_n),
    .credit    (request_credit),
    .take      (request_take),
    .available (request_available)
  );

  dir_engine_credit #(.DEPTH(CREDITS)) u_ack_credit (
    .clk       (clk),
    .reset_n   (reset_n),
    .credit    (ack_credit),
    .take      (ack_take),
    .available (ack_available)
  );

  // While a late answer waits it goes first, and no link request is granted, so that only the entries whose link
  // request is already out can still finish and let a merge come too late. A late answer reads no entry, so a check
  // does not hold it.
  assign request = direct_request ? {ack_available, {ENTRIES{1'b0}}} :
                                    {1'b0, (link_request & {ENTRIES{request_available}}) |
                                           (ack_request & {ENTRIES{ack_available}})};

  // arbitration
  dir_engine_arbiter #(.WIDTH(ENTRIES + 1)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .enable  (~hold | direct_request),
    .grant   (grant)
  );

  assign link_grant = grant[ENTRIES-1:0] & link_request;
  assign ack_grant = grant[ENTRIES-1:0] & ack_request;
  assign direct_grant = grant[ENTRIES];
  assign request_take = |link_grant;
  assign ack_take = |ack_grant | direct_grant;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      grant_index = grant_index | (INDEX_BITS'(i) & {INDEX_BITS{grant[i]}});
    end
  end

  // winner registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent <= 1'b0;
      sent_select <= '0;
    end else begin
      sent <= |grant;
      sent_select <= grant[ENTRIES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      sent_ack <= ~request_take;
      sent_direct <= direct_grant;
      sent_index <= grant_index;
    end
  end

endmodule
