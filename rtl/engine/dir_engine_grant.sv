// Free-list grants. Every cycle each bank that holds fewer than four granted indices gets one free index. The entries
// are split into four subsets by the low two index bits, each bank searches one subset, and the pairing rotates every
// cycle, so four grants need only four short searches and every bank reaches every entry within four cycles.
module dir_engine_grant
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic [ENTRIES-1:0]         entry_valid,
  input  logic [ENTRIES-1:0]         entry_written,
  input  logic [3:0][1:0]            consumed,
  output logic [3:0]                 grant_valid,
  output logic [3:0][INDEX_BITS-1:0] grant_index
);

  localparam int SUBSET = (ENTRIES + 3) / 4;

  logic [ENTRIES-1:0]             reserved;
  logic [3:0][2:0]                held;
  logic [1:0]                     rotation;
  logic [3:0]                     empty;
  logic [3:0]                     wants;
  logic [3:0][SUBSET-1:0]         subset_free;
  logic [3:0][SUBSET-1:0]         subset_pick;
  logic [3:0]                     subset_any;
  logic [3:0][INDEX_BITS-1:0]     subset_index;
  logic [3:0]                     subset_grant;
  logic [3:0]                     bank_grant;
  logic [3:0][INDEX_BITS-1:0]     bank_index;
  logic [ENTRIES-1:0]             granted;

  // Banks below four held indices, but only those that hold none while any bank holds none. A bank whose reserved
  // index went to a snoop would otherwise lose every freed index to the other banks and leave its next snoop waiting.
  for (genvar b = 0; b < 4; b++) begin : g_wants
    assign empty[b] = held[b] == 3'd0;
    assign wants[b] = ~held[b][2] & (empty[b] | ~|empty);
  end

  // lowest free index of each subset
  for (genvar s = 0; s < 4; s++) begin : g_subset
    for (genvar j = 0; j < SUBSET; j++) begin : g_member
      if (4 * j + s < ENTRIES) begin : g_present
        assign subset_free[s][j] = ~entry_valid[4*j+s] & ~reserved[4*j+s];
      end else begin : g_absent
        assign subset_free[s][j] = 1'b0;
      end
    end

    dir_engine_first_one #(.WIDTH(SUBSET)) u_first (
      .request (subset_free[s]),
      .first   (subset_pick[s]),
      .below   (),
      .any     (subset_any[s])
    );

    always_comb begin
      subset_index[s] = INDEX_BITS'(s);
      for (int j = 0; j < SUBSET; j++) begin
        subset_index[s] = subset_index[s] | (INDEX_BITS'(4 * j) & {INDEX_BITS{subset_pick[s][j]}});
      end
    end

    // subset s serves bank s - rotation
    assign subset_grant[s] = subset_any[s] & wants[2'(s) - rotation];
  end

  // bank b searches subset b + rotation
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_grant[b] = subset_grant[2'(b) + rotation];
    assign bank_index[b] = subset_index[2'(b) + rotation];
  end

  // reservation until the allocation is written
  for (genvar i = 0; i < ENTRIES; i++) begin : g_granted
    assign granted[i] = subset_pick[i%4][i/4] & subset_grant[i%4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      rotation <= '0;
    end else begin
      reserved <= (reserved | granted) & ~entry_written;
      rotation <= rotation + 2'd1;
    end
  end

  // held count and grant registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      grant_valid <= '0;
      grant_index <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        held[b] <= held[b] + 3'(bank_grant[b]) - 3'(consumed[b]);
      end
      grant_valid <= bank_grant;
      grant_index <= bank_index;
    end
  end

endmodule
