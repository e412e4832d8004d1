// One read port into the entries: the fields of the entry that a one-hot select names, or zero when none is named
module dir_engine_read #(
  parameter int ENTRIES = 32,
  parameter int WIDTH   = 8
) (
  input  logic [ENTRIES-1:0]            select,
  input  logic [ENTRIES-1:0][WIDTH-1:0] fields,
  output logic [WIDTH-1:0]              selected
);

  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected = selected | (fields[i] & {WIDTH{select[i]}});
    end
  end

endmodule
