// Free-list grants. Each bank owns the entries whose low two index bits are its number, so that its compare and
// write port reach only its own entries. Every cycle each bank that holds fewer than four granted indices gets the
// lowest free entry of its own subset.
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
  logic [3:0]                     wants;
  logic [3:0][SUBSET-1:0]         subset_free;
  logic [3:0][SUBSET-1:0]         subset_pick;
  logic [3:0]                     subset_any;
  logic [3:0][INDEX_BITS-1:0]     subset_index;
  logic [3:0]                     subset_grant;
  logic [3:0]                     bank_grant;
  logic [3:0][INDEX_BITS-1:0]     bank_index;
  logic [ENTRIES-1:0]             granted;

  // banks below four held indices
  for (genvar b = 0; b < 4; b++) begin : g_wants
    assign wants[b] = ~held[b][2];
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

    assign subset_grant[s] = subset_any[s] & wants[s];
  end

  assign bank_grant = subset_grant;
  assign bank_index = subset_index;

  // reservation until the allocation is written
  for (genvar i = 0; i < ENTRIES; i++) begin : g_granted
    assign granted[i] = subset_pick[i%4][i/4] & subset_grant[i%4];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= (reserved | granted) & ~entry_written;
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
