// Count of table entries in use, registered
module dir_engine_occupancy
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [ENTRIES-1:0]    entry_valid,
  output logic [INDEX_BITS-1:0] occupancy
);

  logic [INDEX_BITS-1:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + INDEX_BITS'(entry_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= count;
    end
  end

endmodule
