// Local output channel: back-invalidates to the local fabric and replays to the banks. An entry requests at most one
// of the two at a time. One round-robin arbiter picks an entry whose request has a credit (the lf_out credit, or its
// bank's replay credit), and the winner is registered as a one-hot select and an index for the read on the next
// cycle. The channel shares that read with the INV_ACK check, so it grants nothing in a cycle before the check reads.
module dir_engine_local
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic [ENTRIES-1:0]           inv_request,
  input  logic [ENTRIES-1:0]           replay_wanted,
  input  logic [ENTRIES-1:0][1:0]      entry_bank,
  input  logic                         hold,
  input  logic                         lf_credit,
  input  logic [3:0]                   replay_credit,
  output logic [ENTRIES-1:0]           inv_grant,
  output logic [ENTRIES-1:0]           replay_issue,
  output logic                         sent,
  output logic                         sent_replay,
  output logic [INDEX_BITS-1:0]        sent_index,
  output logic [ENTRIES-1:0]           sent_select
);

  logic                  lf_available;
  logic                  lf_take;
  logic [3:0]            replay_available;
  logic [3:0]            replay_take;
  logic [ENTRIES-1:0]    request;
  logic [ENTRIES-1:0]    grant;
  logic [INDEX_BITS-1:0] grant_index;

  // credits
  dir_engine_credit #(.DEPTH(2)) u_lf_credit (
    .clk       (clk),
    .reset_n   (reset_n),
    .credit    (lf_credit),
    .take      (lf_take),
    .available (lf_available)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    dir_engine_credit #(.DEPTH(QUEUE_DEPTH)) u_replay_credit (
      .clk       (clk),
      .reset_n   (reset_n),
      .credit    (replay_credit[b]),
      .take      (replay_take[b]),
      .available (replay_available[b])
    );
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request[i] = (inv_request[i] & lf_available) | (replay_wanted[i] & replay_available[entry_bank[i]]);
    end
  end

  // arbitration
  dir_engine_arbiter #(.WIDTH(ENTRIES)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .enable  (~hold),
    .grant   (grant)
  );

  assign inv_grant = grant & inv_request;
  assign replay_issue = grant & replay_wanted;

  always_comb begin
    lf_take = |inv_grant;
    replay_take = '0;
    grant_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      replay_take = replay_take | ({3'd0, replay_issue[i]} << entry_bank[i]);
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
      sent_select <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      sent_replay <= ~lf_take;
      sent_index <= grant_index;
    end
  end

endmodule
