// Arbiter and read multiplexer of the replay channel: picks one entry a cycle by round robin among those whose replay
// is due and whose bank holds a credit of its replay queue, registers the winner's index and reads its fields on the
// next cycle, for the replay message register. An entry with a deferred snoop makes its second replay due only after
// the grant of the first, so the fill's replay always goes first.
module dir_engine_replay
  import dir_pkg::*;
#(
  parameter int ENTRIES    = 32,
  parameter int FIELD_BITS = 8
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [ENTRIES-1:0]                 wanted,
  input  logic [ENTRIES-1:0][1:0]            entry_bank,
  input  logic [ENTRIES-1:0][FIELD_BITS-1:0] fields,
  input  logic [3:0]                         credit,
  output logic [ENTRIES-1:0]                 issue,
  output logic                               chosen,
  output logic [INDEX_BITS-1:0]              chosen_index,
  output logic [FIELD_BITS-1:0]              selected
);

  logic [3:0]            available;
  logic [3:0]            take;
  logic [ENTRIES-1:0]    request;
  logic [INDEX_BITS-1:0] issue_index;

  // credits of the banks' replay queues
  for (genvar b = 0; b < 4; b++) begin : g_bank
    dir_engine_credit #(.DEPTH(QUEUE_DEPTH)) u_credit (
      .clk       (clk),
      .reset_n   (reset_n),
      .credit    (credit[b]),
      .take      (take[b]),
      .available (available[b])
    );
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      request[i] = wanted[i] & available[entry_bank[i]];
    end
  end

  // arbitration
  dir_engine_arbiter #(.WIDTH(ENTRIES)) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .enable  (1'b1),
    .grant   (issue)
  );

  always_comb begin
    take = '0;
    issue_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      take = take | ({3'd0, issue[i]} << entry_bank[i]);
      issue_index = issue_index | (INDEX_BITS'(i) & {INDEX_BITS{issue[i]}});
    end
  end

  // winner register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chosen <= 1'b0;
    end else begin
      chosen <= |issue;
    end
  end

  always_ff @(posedge clk) begin
    if (|issue) begin
      chosen_index <= issue_index;
    end
  end

  // fields of the winner
  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected = selected | (fields[i] & {FIELD_BITS{chosen_index == INDEX_BITS'(i)}});
    end
  end

endmodule
