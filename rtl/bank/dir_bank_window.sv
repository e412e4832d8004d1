// Local compare window. The engine's compare sees an allocation or retire only
// from two cycles after the update stage, so a lookup in the read stage is
// compared here with the table operations of the second to fourth lookups ahead
// (B4 and two delayed copies). The lookup right ahead is compared in the update
// stage, for which the same-line flag is prepared here.
module dir_bank_window
  import dir_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_mode,

  // lookup in the read stage and the one ahead of it
  input  logic [LOCAL_ADDR_BITS-1:0]        lookup_line,
  input  logic                              correct_valid,
  input  logic [LOCAL_ADDR_BITS-1:0]        correct_line,

  // table operations registered at B4
  input  logic [LOCAL_ADDR_BITS-1:0]        update_line,
  input  logic                              alloc0_valid,
  input  logic [INDEX_BITS-1:0]             alloc0_index,
  input  logic [1:0]                        alloc0_kind,
  input  logic                              alloc1_valid,
  input  logic [INDEX_BITS-1:0]             alloc1_index,
  input  logic [20:0]                       victim_tag,
  input  logic                              retire_valid,
  input  logic [INDEX_BITS-1:0]             retire_index,

  // towards B3
  output logic                              same_line_last,
  output logic                              window_hit,
  output logic [INDEX_BITS-1:0]             window_index,
  output logic [1:0]                        window_kind,
  output logic [2:0]                        window_retire_valid,
  output logic [2:0][INDEX_BITS-1:0]        window_retire_index
);

  typedef struct packed {
    logic [LOCAL_ADDR_BITS-1:0] line;
    logic [INDEX_BITS-1:0]      alloc0_index;
    logic [1:0]                 alloc0_kind;
    logic [INDEX_BITS-1:0]      alloc1_index;
    logic [20:0]                victim_tag;
    logic [INDEX_BITS-1:0]      retire_index;
  } operation_t;

  logic [2:0]             alloc0;
  logic [2:0]             alloc1;
  logic [2:0]             retire;
  operation_t [2:0]       operation;
  logic [2:1]             delay_clk;
  logic [2:0]             alloc0_match;
  logic [2:0]             alloc1_match;

  // second lookup ahead, straight from B4
  assign alloc0[0]    = alloc0_valid;
  assign alloc1[0]    = alloc1_valid;
  assign retire[0]    = retire_valid;
  assign operation[0].line         = update_line;
  assign operation[0].alloc0_index = alloc0_index;
  assign operation[0].alloc0_kind  = alloc0_kind;
  assign operation[0].alloc1_index = alloc1_index;
  assign operation[0].victim_tag   = victim_tag;
  assign operation[0].retire_index = retire_index;

  // third and fourth lookups ahead
  for (genvar d = 1; d < 3; d++) begin : g_delay
    logic alloc0_held;
    logic alloc1_held;
    logic retire_held;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        alloc0_held <= 1'b0;
        alloc1_held <= 1'b0;
        retire_held <= 1'b0;
      end else begin
        alloc0_held <= alloc0[d-1];
        alloc1_held <= alloc1[d-1];
        retire_held <= retire[d-1];
      end
    end

    assign alloc0[d] = alloc0_held;
    assign alloc1[d] = alloc1_held;
    assign retire[d] = retire_held;

    dir_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc0[d-1] || alloc1[d-1] || retire[d-1]),
      .test_enable (scan_mode),
      .gated_clk   (delay_clk[d])
    );

    operation_t held;

    always_ff @(posedge delay_clk[d]) begin
      held <= operation[d-1];
    end

    assign operation[d] = held;
  end

  // compares
  for (genvar d = 0; d < 3; d++) begin : g_compare
    assign alloc0_match[d] = alloc0[d] && operation[d].line == lookup_line;
    assign alloc1_match[d] = alloc1[d] && {operation[d].victim_tag, operation[d].line[7:0]} == lookup_line;
    assign window_retire_valid[d] = retire[d];
    assign window_retire_index[d] = operation[d].retire_index;
  end

  // youngest allocation first
  always_comb begin
    window_hit   = 1'b0;
    window_index = '0;
    window_kind  = KIND_READ;
    for (int d = 2; d >= 0; d--) begin
      if (alloc1_match[d]) begin
        window_hit   = 1'b1;
        window_index = operation[d].alloc1_index;
        window_kind  = KIND_EVICT;
      end
      if (alloc0_match[d]) begin
        window_hit   = 1'b1;
        window_index = operation[d].alloc0_index;
        window_kind  = operation[d].alloc0_kind;
      end
    end
  end

  assign same_line_last = correct_valid && correct_line == lookup_line;

endmodule
