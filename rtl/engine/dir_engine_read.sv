// One read port into the entries: the fields of the entry that a one-hot select names, or zero when none is named.
// Each bank's entries are collected first, so that the first level of every field's tree stays among one bank's
// entries, and only four partial results per field cross the block.
module dir_engine_read #(
  parameter int ENTRIES = 32,
  parameter int WIDTH   = 8
) (
  input  logic [ENTRIES-1:0]            select,
  input  logic [ENTRIES-1:0][WIDTH-1:0] fields,
  output logic [WIDTH-1:0]              selected
);

  // A short port, such as a small queue's, is one tree.
  localparam int GROUPS = ENTRIES >= 8 ? 4 : 1;

  // Kept through synthesis, so that one bank's tree is not merged into another's
  (* keep *) logic [GROUPS-1:0][WIDTH-1:0] bank_selected;

  always_comb begin
    bank_selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bank_selected[i % GROUPS] = bank_selected[i % GROUPS] | (fields[i] & {WIDTH{select[i]}});
    end
  end

  always_comb begin
    selected = '0;
    for (int g = 0; g < GROUPS; g++) begin
      selected = selected | bank_selected[g];
    end
  end

endmodule
