// Table entries with a snoop deferred behind their fill. The fill's replay does
// not retire such an entry, and the snoop's replay clears the record.
module dir_bank_defer_record
  import dir_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  set_valid,
  input  logic [INDEX_BITS-1:0] set_index,
  input  logic                  clear_valid,
  input  logic [INDEX_BITS-1:0] clear_index,

  input  logic [INDEX_BITS-1:0] query_index,
  output logic                  deferred,
  output logic                  deferred_any
);

  logic [TABLE_DEPTH-1:0] pending;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (!reset_n) begin
        pending[i] <= 1'b0;
      end else if (set_valid && set_index == INDEX_BITS'(i)) begin
        pending[i] <= 1'b1;
      end else if (clear_valid && clear_index == INDEX_BITS'(i)) begin
        pending[i] <= 1'b0;
      end
    end
  end

  always_comb begin
    deferred = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      deferred = deferred | (pending[i] & (query_index == INDEX_BITS'(i)));
    end
  end

  assign deferred_any = |pending;

endmodule
